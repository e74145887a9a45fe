==============================
Alloa-RTT design specification
==============================

Alloa-RTT tests rays against triangles for one shader core of a mobile GPU.
The traversal unit on the north edge sends triangles a leaf at a time and rays
in groups of up to sixteen. The top level keeps both in SRAM, broadcasts one
triangle per cycle to eight identical tester tiles, and collects the closest
hit of every ray in a hit table that drains south to the load-store unit.
Each tile holds one ray per tester, two testers per tile, so the unit runs
sixteen ray-triangle tests per cycle at 1.6 GHz (release 1.3; release
1.2 ran at 1.47 GHz, see "Speed grades").

A tester only filters. It works on coordinates truncated to 12 bits and
settles the pairs that certainly miss. Every other pair, a possible hit or an
ambiguous case, goes to the tile's replay queue and its exact unit, which
decides the hit and its distance in full-width integers and rounds the
distance once to FP32.

This document is the plan of record. Port and register tables are in
doc/interface.rst, and the review of the plan is in doc/design_review.rst.

Levels, clocks and sizes
========================

We harden two levels. ``rtt_tile`` is the tile, placed eight times as one
hardened block (``u_tile_0`` to ``u_tile_7``, west to east). ``alloa_rtt`` is
the top and holds the ten SRAMs, the broadcast, the hit table and the
AXI4-Lite slave.

========================  =====================================================
item                      value
========================  =====================================================
``clk``                   625 ps (1.6 GHz) at SS, 0.63 V, 100 C
``axi_clk``               1250 ps, ``clk`` divided by two outside the block;
                          every ``axi_clk`` rising edge coincides with a
                          ``clk`` rising edge
resets                    ``rst_n`` and ``axi_rst_n``, active low, synchronous
                          to their own clocks
modes                     ``func``, and ``shift`` with both clocks at 5 ns and
                          ``scan_en`` high
uncertainty               setup 20 ps, hold 8 ps, every clock and mode
``TESTERS_PER_TILE``      2 (accepted range 1 to 2), in ``alloa_pkg``
lanes                     ``8 * TESTERS_PER_TILE``; lane ``T*k + t`` is tester
                          ``t`` of tile ``k``. A ray whose lane is
                          ``8 * TESTERS_PER_TILE`` or more is forbidden.
========================  =====================================================

The two clocks are related, so paths between them are ordinary synchronous
paths and the block has no synchronizer.

Data formats
============

Triangle
--------

A triangle is 160 bits: three vertices of three signed 16-bit coordinates in
the leaf's frame, then a 16-bit ID.

===========  =======================================
bits         field
===========  =======================================
15:0         ``v0.x``
31:16        ``v0.y``
47:32        ``v0.z``
63:48        ``v1.x``
79:64        ``v1.y``
95:80        ``v1.z``
111:96       ``v2.x``
127:112      ``v2.y``
143:128      ``v2.z``
159:144      triangle ID (unsigned)
===========  =======================================

Coordinates are plain two's complement integers. The unit is whatever the
traversal unit chose for the leaf; only ratios matter to the result.

Ray
---

A ray is 138 bits, plus the last-ray mark on the port.

===========  ==============================================================
bits         field
===========  ==============================================================
7:0          ray ID ``{group[3:0], lane[3:0]}``
23:8         origin x, signed 16-bit, same unit as the vertices
39:24        origin y
55:40        origin z
57:56        dominant axis ``kz`` (0 x, 1 y, 2 z; 3 is taken as 2)
73:58        shear ``Sx``, signed Q1.14 (``Dx/Dz``)
89:74        shear ``Sy``, signed Q1.14 (``Dy/Dz``)
105:90       shear ``Sz``, signed Q1.14 (``1/Dz``)
137:106      maximum distance ``tmax``, FP32
138          last ray of its group (port only)
143:139      zero
===========  ==============================================================

The other two axes follow ``kz`` cyclically: ``kx = (kz+1) mod 3`` and
``ky = (kz+2) mod 3``. No winding swap is needed, because both orientations
are accepted (no back-face culling).

A Q1.14 value ``s`` stands for ``s / 2^14``, so every shear lies in
``[-2, 2)``. A ray whose dominant axis really dominates has ``|Sx|`` and
``|Sy|`` at most 1.

Hit result
----------

===========  ==============================================================
bits         field
===========  ==============================================================
31:0         distance, FP32 (zero for a miss)
47:32        triangle ID (zero for a miss)
55:48        ray ID
56           hit
63:57        zero
===========  ==============================================================

The exact test
==============

The exact unit defines the result. For one ray and one triangle, with all
arithmetic on exact integers:

1. Translate: ``A = v0 - O``, ``B = v1 - O``, ``C = v2 - O`` (17 bits each
   component, magnitude below ``2^16``).
2. Shear, with 14 fraction bits kept:

   * ``Ax = A[kx]*2^14 - Sx*A[kz]`` and ``Ay = A[ky]*2^14 - Sy*A[kz]``
     (33 bits, magnitude below ``1.5 * 2^31``), and ``Az = Sz*A[kz]``
     (32 bits); the same for B and C.

3. Edge functions (66 bits, 28 fraction bits):

   * ``U = Cx*By - Cy*Bx``
   * ``V = Ax*Cy - Ay*Cx``
   * ``W = Bx*Ay - By*Ax``

4. The pair can hit only if ``U``, ``V`` and ``W`` are all at least zero or
   all at most zero, and ``det = U + V + W`` (67 bits) is not zero.
5. Distance numerator (98 bits, 42 fraction bits):
   ``T = U*Az + V*Bz + W*Cz``. The pair misses when ``T`` is not zero and
   its sign differs from that of ``det`` (the hit lies behind the origin).
6. The distance is ``t = |T| / |det| * 2^-14``, rounded once to FP32,
   nearest even. The pair hits when the rounded ``t`` is at most ``tmax``.

The ranges need no special cases. As integers, ``|T|`` is below ``2^97``
and ``|det|`` below ``2^66``, and both are at least 1 when not zero, so a
nonzero ``t`` lies between ``2^-80`` and ``2^83``. It is always a normal FP32
number, never a denormal or an overflow. ``T = 0`` gives ``t = +0.0``. The
plan's first estimate of the widths (34, 69, 71 and 104 bits) was an upper
bound; the exact unit uses the widths above.

The comparison with ``tmax`` is made on the bit patterns. A ``tmax`` with its
sign bit set (including ``-0.0``) lets no triangle hit. Otherwise the pair
hits when ``bits(t) <= bits(tmax)`` as unsigned numbers, which is the numeric
order for non-negative floats; ``+inf`` and any NaN with a clear sign bit
therefore accept every distance.

Closest hit
-----------

A ray's closest hit is its least ``(distance, triangle ID)`` pair, compared as
``{bits(t), ID}`` unsigned. The order of replays therefore never changes a
result, and applying the same hit twice changes nothing.

Rounding
--------

The quotient needs 24 significant bits, a round bit and a sticky bit. We
normalize ``|T|`` and ``|det|`` by their leading ones, so the quotient of the
two mantissas lies in ``[1/2, 2)``, and form 26 quotient bits with a sticky
bit that is set when the quotient is inexact (a nonzero remainder, or
numerator bits below those that the division consumed). Nearest-even rounding then adds one at the round
position when the round bit is set and either the sticky bit or the last kept
bit is set; a carry out of the mantissa raises the exponent.

The 12-bit filter
=================

A tester works in units of 32 of the leaf's frame, so a translated coordinate
keeps its top 12 of 17 bits. Every step rounds toward minus infinity
(an arithmetic right shift), and each rounding error is bounded, so the
tester can tell a certain miss from an uncertain case. It never declares a
hit.

Steps, for one ray and one triangle:

1. ``a = (v - O) >>> 5`` for every component (12 bits), permuted by ``kz``.
2. Truncated shears ``s = S >>> 4`` (12 bits, Q1.10).
3. ``X = (a[kx]*2^10 - sx*a[kz]) >>> 10``, ``Y`` alike with ``sy``,
   ``Z = (sz*a[kz]) >>> 10``. ``X`` and ``Y`` lie in ``[-6144, 6144]``
   (14 bits) and ``Z`` in ``[-4096, 4096]`` (14 bits).
4. ``U``, ``V``, ``W`` as in the exact test, on these values (28 bits).
5. Bounds: ``EU = 6*(|Cx| + |By| + |Cy| + |Bx|) + 72``, ``EV`` and ``EW``
   alike with their own operands, and ``ED = EU + EV + EW``.
6. Edge miss: some edge function is certainly negative (``U < -EU``) and
   some is certainly positive (``V > EV``).
7. ``det = U + V + W``. Its sign is certain when ``|det| > ED``.
8. ``T = U*Za + V*Zb + W*Zc`` and
   ``ET = 5*(|U| + |V| + |W|) + (ED << k)``, where ``k`` is the least
   integer with ``max(|Za|, |Zb|, |Zc|) + 5 <= 2^k``.
9. With the sign of ``det`` certain, let ``Tlow = T*sign(det) - ET`` and
   ``Dhigh = |det| + ED``.
   The pair is culled behind the origin when ``T*sign(det) < -ET``, and
   beyond ``tmax`` when ``16*Tlow > tq*Dhigh``.
10. The verdict is a settled miss for an edge miss, either cull, a ray whose
    ``tmax`` has its sign bit set, an empty lane or a null entry. Otherwise
    the pair goes to the replay queue.

``tq`` is computed once per ray when it is loaded: ``tq = floor(tmax/2) + 1``
as a 16-bit unsigned number. When ``tmax`` is infinite, a NaN, or at least
131070, the far cull is off for that ray.

Why the bounds hold
-------------------

Let primes mark the exact values in the tester's units (real numbers, the
exact test divided by 32 and by ``2^14`` where it keeps fractions).

* Truncating a translated coordinate loses ``d`` in ``[0, 31/32]`` units.
* Truncating a shear loses ``e`` in ``[0, 2^-10)``.
* ``X' - X`` is ``d_x - S*d_z - e*a[kz]`` before the last shift, and the
  shift adds up to one more unit below. With ``|S| < 2`` and
  ``|a| <= 2048``, ``|X' - X| < 1 + 2 + 2 + 1 = 6``. For ``Z``, with no
  ``d_x`` term, ``|Z' - Z| < 5``.
* For a product, ``|x'y' - xy| <= 6|x| + 6|y| + 36``, so
  ``|U' - U| <= EU``, and the same for ``V`` and ``W``.
* For ``T``, ``|U'Z' - UZ| <= 5|U| + EU*(|Z| + 5)``; summed over the three
  terms and with ``|Z| + 5 <= 2^k``, ``|T' - T| <= ET``.
* The exact distance is ``t = 32*T'/det'``. ``tq >= tmax/2`` and
  ``2*tq >= tmax + ulp(tmax)/2``, so ``16*Tlow > tq*Dhigh`` gives
  ``t > tmax + ulp/2``, and ``t`` then rounds above ``tmax``. The cull never
  drops a pair that the exact unit would accept after rounding.

``model/alloa_model.py`` implements both tests; its self-check compares the
filter against the exact test on random and edge-case pairs and fails if the
filter ever settles a pair that the exact test accepts.

Pipeline
========

Cycles count from the leaf-buffer read. Each stage is one register.

=======  ==========  ========================================================
cycle    where       step
=======  ==========  ========================================================
0        hub         leaf-buffer read issued (one bank, three macros)
1        hub         SRAM data registered beside the macros
2        hub edge    broadcast register, one copy for each half of the strip
3        tile        tile input register (``bc_*`` pins valid in cycle 3)
4        tester      translate, permute, truncate to 12 bits
5-6      tester      shear: carry-save register in 5, final add in 6
7-8      tester      edge functions, split the same way
9        tester      sign tests with bounds, determinant
10-11    tester      ``T`` in carry-save form, added in 11
12       tester      culls
13       tester      spare register
14       tile        verdict: settled, queued for replay, or refused
15       tile        refusal register (``refuse_*`` pins valid in cycle 15)
16       hub         refusal registered at the hub
17       hub         earliest read of the rewound stream
=======  ==========  ========================================================

The verdict comes 14 cycles after the read, and nothing in a tester ever
stops, so a triangle is always settled within the 16-cycle bound.

The broadcast stream
====================

The hub reads the leaf buffer in order and gives every entry it broadcasts a
6-bit sequence number, ``seq``, that counts the stream modulo 64, and a 2-bit
``epoch``. A broadcast entry carries the triangle, ``seq``, ``epoch``, the ray
register that holds its group (``slot``), the group, a null flag and an end
flag.

Refusal and rewind
------------------

At the verdict a tile knows the exact occupancy of its replay queue. It
queues a triangle's replays (none, one or two) only if all fit, and it queues
a group end only if its end FIFO has room. Otherwise it refuses the entry:
it reports ``seq`` and ``epoch`` on its refusal pins and then drops every
entry of that epoch.

The hub acts on the first refusal of the current epoch. It moves its read
position back to the refused entry, advances ``epoch``, and pauses until
every tile reports room for ``TESTERS_PER_TILE`` replays and a group end.
Refusals that carry an older epoch are ignored; they refer to entries that
the rewound stream covers anyway. Two epoch bits are enough, because every
refusal of an epoch reaches the hub before the next epoch can be refused.

Each tile keeps ``next_seq``, the first entry it has not processed, and
decides at the verdict stage. It processes an entry only when its ``seq``
equals ``next_seq``, and, in the current epoch, only if it has not refused.
Every entry whose epoch differs from the tile's current one makes that epoch
current and clears the tile's refusal, whether or not the tile processes it.
A tile that refused thus resumes at the refused entry, and a tile that had
run ahead skips what it has already done.

The message model showed why the epoch must follow every entry and not only
the one at ``next_seq``. With ``PAUSE`` holding the reader right after each
refused entry, four rewinds in a row can bring the two epoch bits back to a
value at which a tile still has its old refusal set, and that tile then drops
the group's last entry and never returns the group's end. The rewound stream starts at the earliest
refused entry and runs without gaps, so it always meets every tile's
``next_seq``. Every tile therefore
processes every entry exactly once: no test, replay, counter increment or
group end is ever repeated.

The hub registers a refusal in cycle 16 and the read issued in that cycle
still goes out, so the first rewound read is in cycle 17 and the rewind
reaches back at most 17 entries. The hub keeps the leaf-buffer address and
part of its last 17 reads to restart from. It finds the refused entry by the
age of its read, which is always 16 cycles when the refusal is registered,
because nothing stalls between a read and the tiles' verdicts; an assertion
checks the entry's ``seq`` against the tile's ``refuse_seq``.

Replay rate
-----------

Each tile's replay queue holds eight replays and its end FIFO four group
ends. The exact unit takes 16 cycles for a replay and starts the next one in
the cycle after, when one waits, so a busy tile settles a replay every 16
cycles. A tile refuses an entry only with at least seven replays queued, and
the hub resumes once every tile has room for two, so a tile that keeps
refusing stays busy across its rewinds. In a burst that fills every tile's
queue, the broadcasts therefore span at most 16 cycles for each replay of the
busiest tile, and a tile that spends longer on its replays holds the whole
stream back. The bench's ``directed`` run checks this bound on ``CYCLES``.

Leaf buffer
-----------

The leaf buffer has two banks of 256 entries, each two ``fakeram_256x64``
and one ``fakeram7_256x32``. One bank fills from the leaf port while the
other is read. Like the ray port, the leaf port has a two-entry buffer ahead
of the banks. A null transfer takes an entry like a triangle (its data is not
written). Each bank keeps a list of up to 16 parts. A part is a run of
entries of one group, with the group, its last entry, and flags for the
group's end and null. The leaves of a group come one after another, so a leaf
that does not end its group goes on in the same part, and a null entry is a
part of its own. A group that crosses from one bank into the other becomes
two parts, and only the second carries the group's end flag. The writer stops
when the filling bank is full or its part list is (16 parts, and the entry at
the head of the port buffer cannot join the last one), and the leaf port is
held once its buffer is full.

The banks swap when the read bank has been read to its end and the filling
bank

* is full or its part list is,
* holds 18 or more entries, whether or not it holds the end of a leaf, or
* holds the end of a leaf and has nothing waiting behind it at the leaf port.

The reader then starts on the new bank with no bubble, and the writer turns
to the old one. The 18-entry condition keeps a busy port from swapping in
small banks, because the entries of a small bank would still be too recent to
overwrite when the writer came back to it, and the stalled writer would leave
the next bank smaller still.

An entry is written only when no rewind can reach it: its last read is at
least 18 cycles old, and no entry of its bank waits for a re-read. A rewind
into a bank therefore blocks its refill until the re-reads are done. The rule
is kept per entry, so the writer follows the reader through the old bank
18 cycles behind it. Kept per bank, it would stall the writer for 17 cycles
at every swap.

Stalls stand ahead of every SRAM read, and read data is registered in the
cycle it appears, so a pause never holds a macro's output.

Ray buffer and ray registers
----------------------------

Rays are written to the ray buffer (one ``fakeram_256x128`` and one
``fakeram7_256x32``, address = ray ID) as they arrive. A group is complete
when its ray marked last has been written. A lane-valid bit per slot records
which lanes of a group hold a ray.

Each tester has two ray registers. The hub loads the next group's rays over
the ray-load bus into the free register of every tester, one lane per cycle,
as soon as the group is complete and its first entry is in the leaf buffer.
A group is loaded once per use: a per-group loaded bit, cleared when the
group is freed, keeps a group that is sent again too early from being loaded
with its old rays.
Ray loads have priority over ray writes at the single-port ray buffer. A
register is free again once the last entry of its group is past the rewind
horizon (17 cycles after that entry's read, with no refusal). Replays that
are still queued then no longer need it, because every replay entry carries
its own copy of the ray; the message model shows that a replay which read
its tester's register instead would meet the next group's rays. The reader
starts a group only when its rays are in every tester; an empty lane loads
as not live, and its tester settles every triangle as a miss.

Group ends and retire
---------------------

The last entry of a group's last leaf carries the end flag. Each tile puts a
group end into its end FIFO behind the replays queued so far, and releases
it to the result pins once all of those replays are done and their results
have left. An end costs no exact-unit time and no queue entry. A group that
reached no leaf ends with a ``leaf_null`` transfer, which costs one
broadcast slot.

When the hub has collected the end of the oldest open group from all eight
tiles, and no result of that group remains in the commit pipeline, the group
retires: its live lanes are read from the hit table one per cycle and sent
south, every ray with exactly one result. The group is free again once its
last result has been delivered.

Hit table
---------

Tile results are registered at the hub and arbitrated into one commit
stream. The hit table is two ``fakeregfile_128x64`` two-port macros, banked
by the top bit of the ray ID. An entry holds the distance in bits 31:0 and
the triangle ID in bits 47:32. A valid bit per slot, cleared when a ray is
written, marks an entry that has never been written, so no SRAM write is
spent on clearing.

A commit reads its entry in cycle 0, registers the read data in cycle 1, and
compares and writes in cycle 2, keeping the lesser ``(distance, ID)``. The
read misses the writes of its own cycle and the next, so the compare takes
the newest value for the slot from the writes of the two cycles before it,
whether or not a retire read came in between, and back-to-back commits to
one ray proceed at one per cycle. A commit in its write cycle still counts as
in the commit pipeline when a group's retire is decided.

Each tile's results and group ends wait in a two-entry buffer at the hub, and
the arbiter takes at most one buffer head per cycle, in strict round robin.
The winner is the lowest-numbered tile above the tile served last whose head
is valid, and if there is none, the lowest-numbered tile whose head is valid.
After a reset tile 7 counts as the tile served last. No tile is therefore
served twice while another head waits, and a head that becomes valid is
taken after at most seven turns of other tiles. For example, with tile 2
served last, tile 3 empty and tiles 0, 1 and 5 waiting, the next turns go to
tiles 5, 0 and 1, in that order. If tile 5 has a new head by then, it is
served again only after tiles 0 and 1.

A group end takes its turn like a result, but it needs no table read and is
taken in the cycle it wins. A result needs the read port in the next cycle,
and so does the retire read of a hit, while the retire read of a miss needs
none. When a result and the retire read of a hit ask in the same cycle, the
port goes to the one that used it less recently, and to the result after a
reset. A result that loses the port stays at its buffer head and the choice
is made again in the next cycle from the same last winner, so the retire
reads delay the order but never change the rule.

Rules for the traversal unit
============================

The traversal unit must keep three rules. The bench checks all three, and the
message model holds them as invariants.

1. Every ray of a group is sent before the group's first leaf.
2. All leaves of a group are sent one after another, up to the leaf with
   ``leaf_end``, before any leaf of another group.
3. No ray of a group is sent again until every result of that group has been
   delivered.

Breaking the first or second rule can deadlock the ports (the message model
shows it for the second). The hub enforces the third. A ray for a group that is still open waits at the head of the ray
port's two-entry buffer and is not written until the group is free, and
``ray_ready`` falls once the buffer is full. Because ``ray_ready`` comes from
a register and cannot depend on the ray being offered, up to two such rays
are taken into the buffer before the port stops.

Resets
======

``rst_n`` resets the core: the leaf and ray buffers empty, every group is
free, every tile and its queue are cleared and the counters return to zero.
The AXI4-Lite slave and its ``CONTROL`` register are untouched. A core reset
of one ``clk`` cycle is enough. ``leaf_ready``, ``ray_ready`` and
``hit_valid`` are low from the second ``clk`` edge that samples ``rst_n`` low
until the reset has reached every tile. With L the last ``clk`` edge that
samples ``rst_n`` low, the first leaf or ray transfer can take place at edge
L+5. The readies come from registers, so they can still be high at the first
edge. A leaf or ray transfer at the first edge that samples ``rst_n`` low is
taken, then cleared by the reset with everything taken before it. Reads of
the counters during a core reset return zero.

``axi_rst_n`` resets the AXI4-Lite slave and ``CONTROL``. The core keeps
running. The AXI ready outputs come from registers and are low from the
second ``axi_clk`` edge of the reset on, so an access offered in the first
``axi_clk`` cycle after the reset ends is accepted one cycle later. A reset
of one ``axi_clk`` cycle is enough, and one that cuts a read in flight leaves
no response behind.

Registers
=========

The AXI4-Lite slave runs on ``axi_clk`` and holds ``CONTROL``. The counters
run on ``clk``. Control bits cross to ``clk`` as levels or as a clear pulse
that is harmless when seen twice. For a read of ``STATUS`` or a counter the
slave registers a one-hot select on ``axi_clk`` and copies it to a ``clk``
register beside it. The counters register the selected word on ``clk``, the
slave copies that word to a ``clk`` register of its own, and it answers two
``axi_clk`` cycles after the address. The clocks are related, so the bridge
is plain registers. Both crossings stay inside the AXI column, and only
``clk`` paths span the 340 um to the hub. A crossing between the two trees
shares no clock path, so it pays the full 5% derate on both insertion
delays (about 60 ps at the slow corner), which a path across the strip
cannot afford. The register map
is in doc/interface.rst.

Floorplan
=========

The unit is a strip between the traversal unit (north) and the load-store
unit (south). From west to east it holds a narrow column with the AXI4-Lite
slave, tiles T0 to T3, the hub with the ten SRAMs, and tiles T4 to T7, which
are mirrored (MY) so that every tile's pins face the hub.

Tile outline
------------

The tile's core is sized from its synthesized area so that it is at 68% once
routed. We count every flop at the area of its scan twin (9,057 um2 for the
frozen tile), add 7% for the clock tree, hold buffers and repair after
routing, and divide by 0.68, which gives 14,282 um2. With a height of 2.6
times the width the core is 74.09 x 192.78 um and the die, with 1.08 um
margins, 76.25 x 194.94 um. The taller tile keeps the far tiles close to the
hub while the strip stays above 4:1. Routed, the tile stands at 69%.

All 401 tile pins are on the east edge on M4, from north to south: broadcast,
ray load, clock, reset and scan inputs, then the results. The clock pin
sits 44.46 um above the tile's south edge, about a quarter of the way up,
between the ray load and reset pins (the tile's LEF, layout of S2).

Strip
-----

==============================  =======================================
item                            size
==============================  =======================================
AXI column                      16.2 um wide
tile                            76.25 x 194.94 um (die)
channels (nine)                 10.8 um, repeaters only
hub                             135.44 um wide
strip core                      858.87 x 194.94 um
strip die                       861.03 x 198.18 um, 4.34 to 1
==============================  =======================================

In the hub, the six leaf-buffer SRAMs stand in facing pairs along the north
edge, nearest the leaf and ray pins, and the ray buffer and the hit table
stand along the south edge, nearest the hit pins. Every SRAM has its pins on
one edge, and every pair faces a channel of logic between its two macros.
The counters' read word sits in a region at the hub's west side, and the
slave with its ``clk`` registers in its own column at the west end, so that
its 680 ps of input and output delay meets registers at the pins. The
slave's ``clk`` registers that feed the hub (the select, ``pause`` and
``clear``) keep to the column's middle, level with the read-out box, so that
their wires cross the strip at mid-height and not along the crowded south
edge (runs/speed.rst).

The die has 1.08 um margins, except on the south, where it has 2.16 um: the
least common multiple of the row height (0.27 um) and the M4 pitch
(0.048 um). Every macro's y is a multiple of 2.16 um from there, so the M4
pins of the tiles and SRAMs stand on the top's M4 tracks, where the router
can reach them.

Tile port budgets
-----------------

The broadcast and ray-load registers stand at the hub's edge, and the
farthest tile pins are about 271 um away. In release 1.2 we estimated 200 to
250 ps from the clock edge to the far tile's pins over M6 with repeaters in
the channels, and gave the tile 400 ps on its inputs and 450 ps on its
outputs. Flat timing of release 1.2 at 625 ps measured more: the broadcast
reaches tile 0's pins up to 477 ps after the mean clock arrival, and the
results of tile 7 need up to 511 ps of the hub, because the hub's broadcast
registers sit behind their clock gates and the result inputs lie at the
hub's middle (runs/speed.rst, R24). The budgets of release 1.3 follow that
wire. The tile keeps what is left of the 625 ps less 20 ps of uncertainty:
135 ps from a ``bc_*`` or ``rl_*`` pin to its register, and 125 ps from its
output registers to the pins.

====================================================  ================  =========
tile ports                                            input             output
====================================================  ================  =========
``bc_*``, ``rl_*``                                    470 ps, least 30
``res_ready``                                         400 ps
``rst_n``, ``scan_en``, ``scan_in``                   340 ps
``refuse_*``, ``room``, ``res_*``, ``stat_*``                           480 ps
``scan_out``                                                            340 ps
====================================================  ================  =========

Every budget counts from the mean clock arrival, as every block budget does,
and the least delay of every other port is 0. The least delay of 30 ps on
the broadcast is what the hub gives its nearest tile at the fast corner, 13
to 36 ps in release 1.2, and the top's hold repair pads the shorter
paths to it. Without it, the tile held 750 hold buffers on these
inputs (86 ps at SS on the worst of them). Both modes use the same budgets.
Flat timing confirms them (``make flat-timing``).

Speed grades
------------

The same RTL, floorplan and pins serve two clocks. Release 1.3 is laid out
and signed off at 1.6 GHz. The layouts are also timed with release 1.2's
clocks by the sign-off command, with ``CLOCK_PERIOD=680`` in the environment,
which the constraints of both levels read (runs/signoff.rst).

=========================  ======================  ======================
item                       1.6 GHz (release 1.3)   1.47 GHz (release 1.2)
=========================  ======================  ======================
``clk``                    625 ps                  680 ps
``axi_clk``                1,250 ps                1,360 ps
north ports                270 ps                  270 ps
south ports                310 ps                  310 ps
AXI4-Lite ports            680 ps on ``axi_clk``   680 ps on ``axi_clk``
tile ``bc_*``, ``rl_*``    470 ps, least 30 ps     400 ps, least 0
tile ``res_ready``         400 ps                  340 ps
tile outputs               480 ps                  450 ps
scan shift                 5 ns                    5 ns
=========================  ======================  ======================

The neighbours' budgets at the top keep their absolute values, since their
own paths do not get shorter with this block's clock. Every cycle count
stays: no stage was added or moved, so the pipeline table holds at both
grades. At 1.6 GHz the block runs 16.0 tests per cycle, 25.6 G tests per
second (23.5 G at 1.47 GHz).

Model checking
==============

The stream rules and the hit-table pipeline were model-checked in Murphi
(``make model``, outside CI) while their RTL was written. Each model runs at
the smallest size at which requests collide, and ``murphi/run.sh`` also runs
a set of deliberately broken variants, each of which must fail with its own
message.

The message model (``murphi/stream.m``) has two tiles of one tester, a
replay queue and an end FIFO of one entry each, two banks of a few entries,
sequence numbers and epochs as specified, two ray registers per tester, and
a traversal unit that sends any traffic that keeps the three rules. It checks
that every triangle of a group is tested exactly once against every live
lane, that a group retires only after its replays have drained and every
tile's end has come back exactly once, that no entry is overwritten while a
rewind can reach it, that results reach the right ray, and that the unit
never deadlocks. It leaves out the second tester (so "all of a triangle's
replays fit" is not exercised), part-list capacity, counters and resets,
replays that miss, the ray-load timing, and a ``hit_ready`` that goes low;
the tile pipeline is cut to two stages ahead of the verdict.

The pipeline model (``murphi/hit_table.m``) runs the commit pipeline cycle
by cycle on one macro of three slots in two groups, with two distance
values, the read port shared with retire reads, and valid bits cleared by ray
writes. It checks that every slot ends with the least of its commits, that a
retire reads that value, and that back-to-back commits to one ray proceed at
one per cycle.

======================  ==========  =======
case                    states      seconds
======================  ==========  =======
message model           800,462     164
same, deep group of 6   889,535     26
refill at 17 cycles     603,142     24
pipeline model          2,770,860   91
======================  ==========  =======

What the models decided:

* The epoch rule as first written could hang the unit (see "Refusal and
  rewind"). The rule now follows every entry's epoch.
* A ray register may be reloaded past the rewind horizon only because replay
  entries carry their own ray.
* 17 cycles is the least safe refill age with a registered read position; 16
  fails. The specification keeps 18.
* Breaking rule 2 deadlocks the ports; a breach of rule 3 only stalls the ray
  port while the hub holds the ray.
* Forwarding counts the writes of the two cycles before the compare, not the
  two commits before it: with a retire read between two commits to one slot,
  the earlier write is two cycles back.

The bench's ``models`` run drives such cases from the ports: a tile's lanes
aimed at stacked triangles make it replay, since every true hit replays, and
a tile with no live lane never does. It holds rewinds across a group change
and across a bank swap and a refusal of a group's last entry. The top's ports
cannot time a refusal without a model of every tile's queue, so the two
counterexamples that changed the design are directed cases of the tile unit
bench (``tests/unit/tile/run.sh``), which drives the tile's pins cycle by
cycle and holds and releases its results. The case ``epoch_wrap`` follows the
epoch trace. One tile refuses a group's last entry in epoch 0, a second tile
refuses the four entries before it in turn, one in each epoch, and the
streams of epochs 1 to 3 are held before the last entry, so the first tile
meets that entry again only in epoch 0. The case ``register_reuse`` loads a
ray register with the group after next while replays of its old group still
wait in the replay queue, and checks that each replay reaches the exact unit
with its own ray. Both run with the stand-in units in ``make units``. With
the epoch rule as first written, ``epoch_wrap`` fails and the random seeds
pass. A replay that reads its ray register fails ``register_reuse`` and the
random seeds alike. Both faulty copies are made by
``tests/unit/tile/mutants.py`` (``epoch_at_next_seq`` and
``replay_reads_register``).

Verification
============

The top bench, ``tb/alloa_tb.sv``, drives the top's ports from case files
that ``tests/gen_cases.py`` writes with the reference model, and reads
nothing inside the design. It checks every result against the model, the
three rules on its own traffic, the registers, and the ports around each
reset. Each run plays one case:

================  ==============================================================
run               traffic
================  ==============================================================
``smoke``         a few groups with hits and misses, a null-ended group, a 12-ray
                  group
``random``        random rays, leaves of 1 to 40 triangles, random gaps and
                  ``hit_ready``
``workload``      sustained traffic for the throughput figure and the power
                  activity
``replay``        replay bursts that fill the tiles' queues, refusals and rewinds
``backpressure``  long spells of ``hit_ready`` low with traffic behind
``reset_core``    core resets in mid-traffic and across full-rate traffic, and
                  resets that cut a 300-triangle leaf
``reset_axi``     AXI resets in mid-traffic and mid-transaction
``axi``           registers, strobes, errors, simultaneous access, ``CLEAR`` and
                  ``PAUSE``
``review``        the design-review sequences
``models``        rewinds across group changes and bank swaps, refusal of a
                  group's last entry
``bounds``        filter bounds in every lane, small-determinant hits, rewinds
                  over null and last entries
``directed``      a part for each kind of traffic that the mutant draws showed
                  missing, and the rate checks below
================  ==============================================================

Core resets
-----------

Let E be the first ``clk`` edge that samples ``rst_n`` low and L the last.
Only edge E may still show ``leaf_ready``, ``ray_ready`` and ``hit_valid``
from before the reset, at power-up as at every other reset, and the bench
fails if any of them is high at an edge from E+1 through L+4. The drivers
keep offering through every core reset. A ray or leaf taken at edge E is
dropped with everything taken before it, the first ray after the reset is
offered from edge E on, and a ray or leaf cut by the reset stays offered
until L+4 and is then withdrawn, because its group went with the reset. The
bench drives core resets of 1 to 40 cycles.

``reset_core`` cuts the ray stream or a 48-triangle leaf with resets of 1, 1,
2, 3, 4 and 6 cycles, and fails if none of these resets meets a transfer at
edge E. It also resets the core for one to four cycles 511 to 514 cycles
after the first entry of a one-ray group's 300-triangle leaf, each time with
a two-triangle leaf behind the reset at once. The new leaf then goes to bank
1, which the reader may have read just before the reset. Only the leaf
buffer's write-age assertion judges that write, and every run of the bench
keeps the RTL's assertions.

Throughput
----------

``workload`` gives the throughput figure. ``directed`` also measures the rate
on 20 to 24 groups of 16 live rays and 128 to 256 triangles that all miss,
with every port at full rate and ``hit_ready`` high, once in leaves of one
triangle and once in leaves of 1 to 256 triangles. It writes ``CLEAR`` before
the groups, divides ``TESTS`` by ``CYCLES`` after them, and fails below 15.8
tests per cycle. The bench has no configuration with one tester per tile, so
the 7.9 tests per cycle of such a unit is not checked.

Surviving mutants
=================

The sign-off runs S2 (tile) and S5 (top) left three survivors at the tile and
seven at the top. Each has now either a test that fails on it or a reason why
no test at the ports can tell it from the design. A broken copy of ``rtl/`` is
made by the scripts named below, and every test in the tables was seen to fail
on its copy and to pass on the real RTL.

The tile's mutants are drawn in the tile's own RTL, so in the top bench all
eight tiles carry the drawn change. The top bench cannot see a
tile's pins, and two of the changes below are visible only there or inside
one unit, so their tests are unit-bench cases that ``make units`` runs.

Tile
----

====  ==================================  ==========================================================
no.   change                              test or reason
====  ==================================  ==========================================================
2     exact unit's ``wake`` stuck at 1    Killed by the top bench, run ``bounds``: the exact unit's
      (``rtl/rtt_exact.sv``)              take-timing group is repeated at eight offsets from a turn
                                          of the phase ring (``tests/gen_bounds.py``). A ring that
                                          never parks takes the first replay up to 15 cycles late,
                                          so at four of the eight offsets a queue overflows and the
                                          case's no-rewind check fails. The exact unit bench also
                                          fails on it, since the unit's clock ticks while idle
                                          (``tests/unit/exact/run.sh``). Broken copy:
                                          ``exact_never_parks`` in ``tests/bench_mutants.py``.
9     leading-sign count 95 read as 94    Stays: no input reaches it. The constant is used only when
      (``rtl/rtt_exact_divide.sv``)       the divider's operand is 2, 3, -3 or -4, and both
                                          operands, det and ``|T|``, are multiples of 2^14 (see
                                          below). The exact unit bench now checks the low 14 bits of
                                          both operands on every replay.
100   tile's ``refuse_valid`` without     Killed by the tile unit bench, case ``reset_refusal``
      its reset                           (``tests/unit/tile/tile_bench.sv``): tile A fills its
      (``rtl/rtt_tile_stream.sv``)        queue and the reset arrives at the edge that would
                                          register its refusal. Every run of that bench now checks
                                          that ``refuse_valid``, ``room``, ``res_valid``,
                                          ``stat_tests`` and ``stat_replay`` hold their reset values
                                          after each reset edge. Broken copy:
                                          ``refusal_without_reset`` in
                                          ``tests/unit/tile/mutants.py``. The top bench cannot reach
                                          it: the hub's refusal register enters the core reset a
                                          cycle before the tiles and leaves it a cycle after them,
                                          so a refusal registered at a tile's reset edge is gone
                                          before the hub takes it.
====  ==================================  ==========================================================

Top
---

====  ==================================  ==========================================================
no.   change                              test or reason
====  ==================================  ==========================================================
5     commit pipeline's ``w1_valid``      Killed by the top bench, run ``review``, part "a ray ID
      high with no write behind it        hit again in the group's next use": a group with one lane
      (``rtl/alloa_commit.sv``)           and one hit is followed by the next use of the same group
                                          and lane, whose hit is farther, or tied with a larger ID,
                                          with no commit between them. The broken pipeline forwards
                                          the old group's hit as the newest value of the slot.
                                          Broken copy: ``commit_stale_forward``.
20    part gate of bank 0, part 3, on     Stays: no simulation without delays can tell it. The
      the inverted clock                  inverted clock latches the same enable and loads the
      (``rtl/rtt_clock_gate.sv``)         record with the same data half a cycle early. Only a
                                          register that reads the record in the cycle of its write
                                          could see that, and the reader reads only the read bank's
                                          records and part 0 of the fill bank, while part gates open
                                          only in the fill bank (``write_bank`` is ``~read_bank``).
                                          All eleven runs pass on a copy with that one clock
                                          inverted. It is a timing fault, which static timing
                                          covers.
91    arbiter's ``last_winner`` updated   Killed by the result unit bench
      only when nothing is popped         (``tests/unit/results/tb_results.sv``), which now checks
      (``rtl/alloa_result_arbiter.sv``)   that the tile after the one served last is served next
                                          whenever its head waits. Broken copy:
                                          ``last_winner_held`` in
                                          ``tests/unit/results/mutants.sh``. At the top the order of
                                          commits changes only their timing, and the results do not
                                          depend on it.
103   bank 1, part 1 takes its group-end  Killed by the top bench, run ``review``, part "a group's
      flag while the write waits          last entry waits at a full bank": under ``PAUSE`` one bank
      (``rtl/alloa_leaf_buffer.sv``)      fills with whole leaves and the start of the group's last
                                          leaf, whose last entry waits at the port. The part that
                                          spans the bank end is part 0, 1 or 15, each twice so that
                                          both banks fill. The broken record ends the group one
                                          entry early. Broken copy: ``part_end_unwritten``.
1     ``edge_v[8]`` stuck at 0 in tile 4  Stays: V is a multiple of 2^14, so bit 8 is always zero
      (``rtl/rtt_exact.sv``)              (see below). The exact unit bench now checks the low 14
                                          bits of U, V and W on every replay.
22    hit table read enable stuck at 1    Stays: it changes only the macro's read enable in cycles
      (``rtl/alloa_results.sv``)          whose read data nothing takes. Commit and retire take read
                                          data only in the cycle after their own read, where the
                                          copy reads the same word. The bench's register-file model
                                          returns unknown data after a cycle without a read, which
                                          Verilator fills with zeros or ones, and every run passes
                                          from both fills, so no consumer samples it later.
101   rewound null entry read from its    Stays: the null entry's data is never written and never
      bank (``select_null`` term stuck    used, because a tile ignores ``bc_tri`` on a null entry
      at 0,                               and the tags come from the window. The extra read can hold
      ``rtl/alloa_leaf_reader.sv``)       one leaf write back by one cycle through ``write_hazard``.
                                          The ports show that only as the timing of ``leaf_ready``,
                                          for which the specification sets no cycle.
====  ==================================  ==========================================================

Release 1.3
-----------

The draws are numbered anew with each RTL, so the numbers move between
releases. The whole runs of release 1.3 (S59, S60) left these, each of them
one of the rows above or caught by a unit bench that ``make unit-mutants``
runs:

=====  =====================================================  ==========================================================
no.    change                                                 test or reason
=====  =====================================================  ==========================================================
t8     leading-sign count constant (``rtt_exact_divide.sv``)  stays, as row 9: no input reaches it
t99    ``refuse_valid`` without its reset                     row 100: ``refusal_without_reset``, tile unit bench
t105   the accumulator gate open on every running cycle       the exact unit bench's gate checks:
                                                              ``sum_on_run`` in ``tests/unit/exact/mutants.py``
1      ``edge_v[8]`` stuck at 0                               stays, as row 1: the bit is always zero
18     tile 3's bit 28 always passed into the winner's data   the result unit bench, which gives every tile its own
                                                              results: ``winner_bit_stuck`` in
                                                              ``tests/unit/results/mutants.sh``. Bit 28 is an exponent
                                                              bit of the distance; that the bench's hits all share it
                                                              would explain why the top bench passes (not checked).
20     part gate on the inverted clock                        stays, as row 20: a timing fault
22     hit table read enable stuck at 1                       stays, as row 22
91     the exact unit's product gate stuck open               the exact unit bench's gate checks:
                                                              ``product_stuck_open``
92     ``|pop`` inverted ahead of ``last_winner``             row 91: ``last_winner_held``, result unit bench
102    rewound null entry read from its bank                  stays, as row 101
=====  =====================================================  ==========================================================

The top's release bars with DRC seed 4 (S61) draw other mutants as well, and
left eight survivors (25 of 30 caught, below the bar of 85%). The run stays
failed as it was run. Each broken copy below was run alone after it, and its
unit bench failed on it and passes on the real RTL:

=====  =====================================================  ==========================================================
no.    change                                                 test or reason
=====  =====================================================  ==========================================================
4      the divider's ``residual_sum[7]`` stuck at 1, tile 5   the exact unit bench: a distance rounded one unit in the
                                                              last place high (``residual_bit7_stuck`` in
                                                              ``tests/unit/exact/mutants.py``). Why the top bench
                                                              passes was not checked.
9      bit 3 of ``done_group`` inverted in the retire unit    the result unit bench: ``done_group_bit3`` in
                                                              ``tests/unit/results/mutants.sh``
12     tile 3's ``load_tester`` inverted                      the tile unit bench: ``load_tester_inverted`` in
                                                              ``tests/unit/tile/mutants.py``
24     bank 1's hit table read enable stuck at 1              stays, as row 22
25     bank 0's part 4 record loses its null flag             the stream bench's tag check at the pins, run
                                                              ``null_parts``, which writes every part record null:
                                                              ``part4_null_lost`` in ``tests/unit/stream/mutants.py``
93     the divide gate's term stuck at 1                      the exact unit bench's gate checks: ``divide_on_run``
104    the stall taken from ``out_valid`` alone               the exact unit bench: ``stall_on_out_valid``
109    the null flag of the reader window's entry 16          the stream bench's run ``null_rewind``:
       stuck at 0 (bit 353 of ``window``)                     ``window16_null_lost``. Entry 16 is the refused entry
                                                              of a rewind that reaches back the full 17 entries, and
                                                              only then is its null flag read from there. That needs
                                                              a refused null entry followed by 16 entries without a
                                                              gap; the test holds each null transfer back and pauses
                                                              the reader behind it, and needs at least one such
                                                              rewind. Without the test, no stream run reached it.
=====  =====================================================  ==========================================================

The tile's release bars with DRC seed 5 (S62) passed, with one control
survivor, t102: the replay queue's ``space_next`` taken as 1 whenever the
verdict does not push (``space_kept[2]`` stuck at 1). The tile unit bench's
check that ``room`` is exactly the free space for two replays and an end
catches it: ``space_next_kept_stuck`` in ``tests/unit/tile/mutants.py``.

The bench's directed run
------------------------

The top bench answers the release draws itself, since it is all that
counts at a release. The bench's twelfth run, ``directed``, holds a
part for each kind of traffic that the draws showed missing, and catches the
top's 4, 9, 18, 25, 91, 104 and 109 and the tile's t102 of the 1.3 draws, and
21, 26 and 108 (seed 1), 4 and 18 (seed 8) and t10 (tile, seed 14) of three
further draws (runs/bench.rst). These stay, and are not counted as caught:

=========================  =====================================================  ==========================================================
no.                        change                                                 reason
=========================  =====================================================  ==========================================================
t8, 1                      the leading-sign count constant, ``edge_v[8]``         no input reaches them: the operands are multiples of 2^14
                                                                                  (below)
t19 (seed 14)              a half adder's input in a tester's limit product       the bit it reads, bit 26 of ``det_high_9``, is never set:
                                                                                  ``|det|`` is at most 6,145 squared and the bound's term is
                                                                                  below 2^19 for any 16-bit coordinates
18 (seed 1)                the hit output's ``read_next`` constant                the term is selected only with entries behind the head and
                                                                                  no head, which never happens
t99                        ``refuse_valid`` without its reset                     the hub is in reset whenever it could sample the value (row
                                                                                  100)
t105, 93                   the accumulator and divide gates open while running    every extra load is overwritten before it is read
20, 28 (seed 8)            a clock gate on the inverted clock                     a timing fault, which no simulation without delays shows
22, 24, 11 (seed 8)        a hit table read enable stuck at 1                     the extra reads show only on ``hit_data`` while
                                                                                  ``hit_valid`` is low, which the interface leaves undefined
12, 92, 90 (seed 1)        tile 3's testers swapped, the arbiter's order, the     only the cycles of results change, which the interface
                           read port's turn                                       leaves free
102, 20 (seed 1)           a rewound null entry read from its bank                only the cycle of ``leaf_ready`` changes
97 (seed 1)                ``pending_in_bank`` for one window entry               not settled: no run showed a difference and no traffic that
                                                                                  reaches it was found
t101 (seed 14)             the epoch follows only processed entries               needs three rewinds held by ``PAUSE`` at points the ports do
                                                                                  not show; the tile unit bench's ``epoch_wrap`` catches it
=========================  =====================================================  ==========================================================

The repaired top
----------------

The tile's whole run S101 drew as S59 and left t8, t99 and t105 as above.
The top's S102 left 1, 20, 22, 92 and 102 of the rows above, and 104:
bank 1's second part record takes the group-end flag of an entry that waits
at the head (the record's write condition stuck at 1). With a part per
group, an entry waits on a full bank or a full part list only under traffic
that no run drove. The directed run's last two parts drive both, and with
104 the run fails, since lane 0 loses its hit. S103, with those parts, left
1, 20, 22, 92 and 102, each a row above.

Why the edge functions have no low bits
---------------------------------------

A sheared vertex is ``x = (X - Ox) * 2^14 - Sx * Z`` and
``y = (Y - Oy) * 2^14 - Sy * Z``, with ``Z`` its translated depth. In
``V = Ax * Cy - Ay * Cx`` the two products ``Sx * Sy * Az * Cz`` cancel, and
every other term carries 2^14. U and W are the same, and so are
``det = U + V + W``, ``T' = U * Az + V * Bz + W * Cz`` and ``T = Sz * T'``.
The identity holds modulo 2^66 and 2^98 as well, so it holds in the unit's
registers whenever the unit computes U, V and W at all. The divider's
leading-sign count therefore always stops at bit 13 or above, or finds no sign
change, and mutants 1 and 9 are equivalent to the design.

The arbiter of release 1.0
--------------------------

Release 1.0 did not keep the strict round robin that "Hit table" describes.
Its ``after_last`` mask, the tiles above the last winner, was built by a loop
from the top bit down, and each step read a bit that the loop had not yet
written. The mask then held only the tile right after the last winner, so
when that tile had nothing, the lowest-numbered waiting tile won, and a tile
could wait while two lower-numbered tiles took turns. In the result unit
bench (seed 1, 200.94 ns) tile 2 was served last, tile 3 had nothing, and
tile 0 was served although tiles 4 to 7 had waited since its previous turn.
The results were still correct, because they do not depend on the order of
commits, and the wait ended once the lower tiles ran out of results for the
group.

Release 1.1 fixes the arbiter in the RTL. ``last_winner`` now holds the
last winner as a thermometer code, bit i set when its number is i or lower,
and the mask is that code shifted up by one. The prefix OR that makes the
code sits ahead of the register, so the winner's own path is the logic of
1.0, and the seven registers keep their names and reset value. The change
went into the routed top as an ECO (Runs, "ECO of release 1.1").

The strict check of the result unit bench (``+strict_round_robin``) is now
part of ``make units``. The arbiter also asserts the rule itself: from the
cycle a tile's head is valid until it is popped, no other tile is served
twice. The order shows at no port, and the top bench may not reach inside the
design, so the assertion sits in the RTL, and every bench that holds the
arbiter checks it, the top bench included. Synthesis drops it and the flags
that only it reads. Both checks fail on a copy whose arbiter keeps only the
last winner itself, as the 1.0 arbiter did: ``round_robin_1_0`` in
``tests/unit/results/mutants.sh`` fails the strict check, and in
``tests/bench_mutants.py`` the assertion fails the top bench's ``smoke`` and
``workload`` cases.

Runs
----

The function checks of both levels were run again on the new cases, with
the same draw of mutants (``signoff run ... --only
lock,design,bench,coverage,mutants``, folders ``mut_tile_new`` and
``mut_top_new``).

============================  ==============  ==============
figure                        S2 / S5         S8 / S9
============================  ==============  ==============
tile mutants caught           28 of 30        29 of 30
tile control mutants caught   19 of 20        19 of 20
top mutants caught            26 of 30        27 of 30
top control mutants caught    17 of 20        18 of 20
tile lines and branches       100%, 100%      100%, 100%
top lines and branches        99.8%, 99.6%    99.8%, 99.6%
bench tests per cycle         15.964          15.964
============================  ==============  ==============

Two control mutants of the top were proved equivalent in both runs. All
eleven bench runs pass at both levels. The run ``review`` grew from 10,517 to
15,355 cycles and ``bounds`` from 11,547 to 15,675; the bench took 16.2 s
(tile run) and 17.5 s (top run) of simulation in all.

The survivors left are 9 and 100 at the tile and 1, 20, 22, 91 and 101 at the
top. The sign-off check still counts 100 and 91, whose tests are unit-bench
cases that it does not run, and the other five stay for the reasons above.

Clocks, power and test
======================

Clock trees
-----------

Each level builds its tree from LVT buffers (``BUFx4`` to ``BUFx16f``) on M5
trunks, with sink clusters of at most 24 and a skew bound of 30 ps, the
distance that the port registers may stand from the mean arrival. In the
routed tile of release 1.2 the registers see 219.7 to 245.9 ps of insertion
delay at the slow corner, 231.3 ps on average (R20, ``make clock-report``).
The figure follows the sinks' placement, so a new tile layout can move it by
some 20 ps, and the top's tree, which balances it from the tile's views, is
built again with each new tile (Power analysis, "Clock latency and the
top").

The top's tree takes each tile's insertion delay from its timing view, so it
reaches the tiles' clock pins about 220 ps before the top's own registers:
at the slow corner on R9 the pins see 286 to 302 ps and the top's registers
491 to 529 ps (``make clock-report``), and the mean over all registers, the
tiles' among them, is 527 ps (``make flat-timing``). The SRAMs' clock pins
see at most 518 ps.

``axi_clk`` reaches only the AXI column. A tree built on its own would clock
it about 500 ps before ``clk``, and the bridge registers on the two clocks
sit side by side. After the trees are built, the flow therefore adds
buffers at the root of ``axi_clk``, next to its pin, until its mean arrival
reaches that of the ``clk`` registers of the slave (20 buffers on R9).
Placement estimates read the routed ``clk`` tree about 60 ps slower than
extraction does, so once routed the flow takes out the buffers nearest the
pin that extraction shows in excess (2 of the 20 on R9,
``build/alloa_rtt/logs/7_cts.log`` and ``9_route.log``) and routes their
nets again. On R9 the two clocks then meet at the bridge within 14.9 ps at
the slow corner and 6.3 ps at the fast one (``make clock-report``), against
the 30 ps that the flow's check allows.

Since release 1.3 the top also spends a little useful skew at its ports.
After the tree, each leaf buffer that clocks a register behind an input
path with under 12 ps of slack goes from LVT to RVT, which shares its
footprint and clocks those registers about 16 ps later at the slow corner;
the repairs that follow see the paths that they launch. On R43 that moved
33 leaves, the hit output's ``head`` among them, which takes ``hit_ready``
from the south pins. The skew stays within the clock check's bound of 10%
of the period and the port registers within 30 ps of the mean arrival
(runs/speed.rst, "The top after the region fix").

Power grid
----------

The static drop of 3% on each rail is shared as 1% inside a tile and 2% in
the top's grid, since the two add. The tile has M1 and M2 rails and M5
straps 0.12 um wide at a pitch of 5.4 um, which are also its supply pins,
so M6 and M7 stay free for the top's wires over the tiles.

The top has the same rails, and M5 straps 0.216 um wide at 5.4 um in the
hub and the AXI column. M5 stands at 0.46 ohm a square in the kit, so the
wider straps halve the drop along them. Each SRAM gets M5 straps of its own
at a pitch of 1.35 um, which cross its M4 pin strips four times as often as
the core's. Above them run an M8 mesh 0.544 um wide at 5.4 um and an M9
mesh 1.6 um wide at 10.8 um, which carries the block's supply pins. The
via stacks from M8 down to M5 have M6 pads as tall as M8 is wide, and M6
may be at most 0.64 um wide, so M8 is kept narrow and made dense instead.
At these pitches every SRAM has an M9 strap of each net within 5.4 um, and
an SRAM's current runs at most that far on M8 (Runs, "Top power grid").
No bump map is given, so the drop is judged with every M9 strap as a
supply.

Threshold flavours
------------------

Synthesis maps to RVT and LVT, and layout repair may take SLVT. The two
levels recover threshold flavours differently.

The tile's repairs run without power recovery, and its timing leaves little
to give back: repair takes SLVT for 5.2% of the cells (5.0% in release 1.1),
and no stage swaps flavours after routing. Power recovery in its repair was
tried in release 1.2 and saved nothing on the workload.

The top's repairs after the tree aim at 12 ps of setup slack: timed flat,
with the tiles' netlists, the mean clock arrival that the port budgets count
from takes in the tiles' registers and moves about 10 ps later. Its repair
spends SLVT freely on the long wires to the tiles, so at the end of its
flow, on the routed database with extracted wires, the top swaps SLVT cells
to LVT in batches of 250, from the most setup slack down, and takes a batch
back as soon as the worst slack falls under 12 ps. Clock gates keep their
flavour. The two flavours share footprint and pins, so the routes stand,
and a slower cell only adds to hold slack.

The counts below are from ``make vt-mix`` (``runs/vt-mix.rst``), which
counts every standard cell but taps and fill, on the tile's layout of S2
and the top's of R9.

.. csv-table::
   :header: level, state, cells, SLVT, LVT, RVT, worst setup and hold

   tile, routed (no recovery), "60,029", 5.0%, 23.9%, 71.1%, "+9.7 ps, +8.0 ps"
   top, routed, "36,878", 24.1%, 11.1%, 64.8%, not reported
   top, after recovery, "36,878", 6.4%, 28.7%, 64.8%, "+19.8 ps, +9.2 ps"

The limits are at most 25% SLVT and at least 35% RVT. Recovery at the top
swapped 6,500 of 8,815 SLVT cells and took the top from one point under the
SLVT cap to a quarter of it. Slack is the flow's, with the slow and fast
corners loaded together.

Clock gates
-----------

Clock gates sit behind one wrapper on the kit's ICG cell, with the test
enable on ``scan_en``. They gate the tester stages on an empty slot or a
settled pair, the stream's triangle store, the exact unit's turns, the
replay queue entries, the ray registers' slots, and at the top the
broadcast, the leaf and ray paths and the counters. The gates of release 1.2
are listed under "Power". The ray load register at the tile's pins has no
gate since release 1.3, for the same reason as the input register at the
freeze: its enable came from ``rl_valid`` at the pin.

Every flop that has a reset uses a synchronous one, because the kit's scan
flops have no asynchronous reset. The tile has four scan chains and the top
four of its own on ``clk`` and one on ``axi_clk``. Every tile chain runs to
its own top ports: ``scan_in[4:0]`` and ``scan_out[4:0]`` are the top's own
chains (4 on ``axi_clk``), and ``scan_in[5+4*k+c]`` is chain ``c`` of tile
``k``.

Power
-----

Power is measured by the sign-off command on the bench's run ``workload``
at TT. In release 1.1 the eight tiles drew four fifths of the top's 474 mW,
and in each tile registers that nothing read drew most of what the work did
not need (Power analysis). Release 1.2 gates them:

.. csv-table::
   :header: registers, loaded when, enable

   "tester stage 9 (``edge_9``, ``depth_digits_9``, ``det_high_9``, ``tq_digits_9`` and the rest)", "a valid pair that the cycle-8 edge signs do not settle", "``valid[8] & ~settle_8``"
   "tester stage 10 (``numerator_rows_10``, ``limit_rows_10`` and the rest)", "the pair in stage 9 is valid and not settled", "``valid[9] & ~settled_9``"
   "tester stage 11 (``numerator_11``, ``limit_11``, ``numerator_bound_11`` and the rest)", "the pair in stage 10 is valid and not settled", "``valid[10] & ~settled_10``"
   "tester ``settled_9`` to ``settled_11``", "every cycle", "free clock"
   "stream triangle store, entry ``k`` of ten (160 bits)", "an entry that some tester works on, at place ``k`` of the ring", "``input_carry & store_place[k]``"
   "exact unit operands (``x0_operand`` to ``operand_high``)", "every phase of a replay's multiply turn", "``run & mul_valid``"
   "exact unit products (``m0_sum`` to ``m_high``)", "phases 1 to 15 of the multiply turn, and phase 0 of the next turn", "``run & (mul_valid & ~phase[0] | div_valid & phase[0])``"
   "exact unit shear base (``shear_base_x``, ``shear_base_y``)", "phases 1 to 3 of the multiply turn", "``run & mul_valid & (phase[1] | phase[2] | phase[3])``"
   "exact unit accumulator (``acc_sum``, ``acc_carry``)", "phases 5 to 15 of the multiply turn, and phases 0 and 1 of the next", "``run & (mul_valid & ~phase[4:0] | div_valid & (phase[0] | phase[1]))``"

The verdict reads the triangle store at ``store_place``, which holds the
entry of ten cycles before, and only with a replay (``|replay``); otherwise
the replay queue's triangle input is zero. Every function stays as it was,
cycle for cycle, at every port of both levels. The tile then draws 29.6 mW
on the workload instead of 47.3 mW. At 625 ps (release 1.3) the same
workload draws 33.03 mW in the tile and 368.2 mW in the top (S59, S60),
within the goals of 33.9 and 377.7 mW that scale release 1.2's figures
with the frequency.

RTL freeze
==========

The RTL was frozen as of commit 4d6cc5d. Its two changes were called for by
the first routed runs: the tile's input register lost its clock gate, whose
port-driven enable missed the budget, and the AXI bridge copies its select and
the counters' word through ``clk`` registers in the AXI column (Runs, "Clock
trees and routing"). A later RTL change needs its reason from a report, a
review finding or a failing test.

Release 1.1 made one such change, for the failing strict round-robin check:
the result arbiter of commits d82dd71 and 730fd16 ("The arbiter of release
1.0"). It touches the top alone and went into the routed top as an ECO, so
the outline, pins and tiles below are those of the freeze.

Release 1.2 changed the tile's RTL for power, with the power run of
release 1.1 as the reason (Power analysis, sections "Tester", "Stream" and
"Exact unit"): the tester's stages 9 to 11, the stream's triangle store and
the exact unit's multiply datapath (commits 417a100, 979b798 and 7cded98).
The top's RTL, the tile's outline, pins and pin order and the top's
floorplan stay as they were.

Release 1.3 changed three modules for the 1.6 GHz grade, with the timing
reports of release 1.2's RTL at 625 ps as the reason (runs/speed.rst): the
tile's ray load register lost its port-driven gate, the top's result inputs
load an entry whenever it is free, and the hit output works out its next
state for both values of ``hit_ready``. None adds or moves a register, and
every port keeps its behaviour cycle for cycle. The outline, pins and pin
order stay.

The frozen outline is the one that the tile's utilization gives:

==============================  ======================================
item                            size
==============================  ======================================
tile die                        76.248 x 194.940 um
strip die                       861.030 x 198.180 um
strip area                      170,639 um2
strip aspect                    4.34 to 1
==============================  ======================================
