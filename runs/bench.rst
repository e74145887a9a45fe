==================================================
What the top bench missed in the release 1.3 draws
==================================================

At a release only the top bench, ``tb/alloa_tb.sv``, counts towards the
mutant bars, at both levels. The top's release bars of release 1.3 (S61,
seed 4) failed on its mutant draw with 25 of 30 caught, so the unit benches'
catches of that draw's survivors did not count. This record takes every
survivor of the 1.3 draws, says why the bench missed it, and groups them by
the kind of traffic or check that was missing. The fixes are new parts of one
new bench run, ``directed``; every other run and check is as it was.

How the survivors were studied
==============================

Each sign-off run leaves its mutated design in ``mutants/mutated.v``, with
every drawn mutant switched on by ``+signoff_mutant=N``. We compiled the
bench against those files exactly as the command does (its
``bench0/build.log.cmd``) and ran the bench's cases with and without each
mutant, with ``+verilator+seed+1 +verilator+rand+reset+1`` as in the
command's own runs. Internal signals were read only in scratch copies of the
bench with ``bind`` probes, to find where a mutant acts; the bench itself
still reads only the top ports. The draws are those of S59 (tile), S60
(top), S61 (top, seed 4) and S62 (tile, seed 5). The tile's mutants sit in
the tile's own RTL, so in the top bench all eight tiles carry them.

Survivors of the 1.3 draws
==========================

"Missed because" is one of three kinds: no case reaches the change (the
missing traffic is named), a case reaches it but no check reads the port
then, or no input shows it at any port (the argument is given).

.. list-table::
   :header-rows: 1
   :widths: 6 26 30 38

   * - no.
     - change
     - first shown at a port
     - missed because
   * - t8
     - the divider's leading-sign count reads 94 where it should read 95
       (``rtt_exact_divide.sv``)
     - never
     - no input shows it. The count is 95 only for operands 2, 3, -3 and
       -4, and both of the divider's operands are multiples of 2^14
       (specification, "Why the edge functions have no low bits"). Checked
       again against the RTL: nothing wraps in the sheared words, the edge
       registers are read only after their load in the same turn, and the
       count feeds the shift only while the operand holds det or ``|T|``.
   * - t99
     - ``refuse_valid`` of a tile without its reset
     - never at the top
     - no input shows it. A tile is in reset at edge j when ``rst_n`` was low
       at edge j-2, the hub's stream unit at edge m when it was low at any
       of m-1 to m-3, and the hub samples the odd value at edge j+1, always
       inside its own reset (``rtl/alloa_reset.sv``). A scratch sweep of
       resets across refusals reached the condition twice, with identical
       ports. The tile unit bench catches it (``refusal_without_reset``).
   * - t102
     - the replay queue's ``space_next`` taken as 1 whenever the verdict
       does not push (S62)
     - ``REWINDS`` in run ``replay`` (918 against 359), and the first
       ``leaf_ready`` difference there at cycle 95
     - a case reaches it, but no check read ``REWINDS`` from above. The
       tile reports room it lacks, so the hub resumes at once and the same
       entry is refused again.
   * - t105
     - the exact unit's accumulator gate open on every running cycle
     - never
     - no input shows it. Every accumulator sum starts from the first
       product of its step, and every later step and read follows a running
       cycle in which the real gate is open too, so the extra loads are never
       read. All outputs of the eleven runs were equal in every cycle.
   * - 1
     - ``edge_v[8]`` stuck at 0 in tile 4 (S60)
     - never
     - no input shows it: V is a multiple of 2^14, so bit 8 is always zero
       (same argument as t8).
   * - 18
     - tile 3's ``winner[3]`` always ANDed into bit 28 of the arbiter's
       winner data (S60)
     - a distance with its exponent raised by 32 at the hit port
     - a case reaches it, but the altered commit was never a ray's closest
       hit. Bit 28 is exponent bit 5, set only for distances below 2 or of
       2^33 and more. A tile's result pins keep its last replay's distance,
       so after a near replay in tile 3 every commit of another tile gets
       the bit. The cases' near distances (random 3, backpressure 1,
       reset_core 1 in tile 3) were each followed by closer hits only.
   * - 20
     - the part gate of bank 0, part 3 on the inverted clock (S60)
     - never in a simulation without delays
     - no input shows it: the record loads the same value half a cycle
       early, and the part is written only while bank 1 is read (494 writes
       counted over the runs). Specification row 20 holds.
   * - 22
     - the hit table's ``read_valid`` stuck at 1 (S60)
     - only ``hit_data`` while ``hit_valid`` is low
     - no transfer shows it. Commit and retire take read data only in the
       cycle after their own read, when the mutant reads the same word. The
       hit output's idle head does show the extra reads, but the interface
       leaves data undefined while valid is low, and the real design shows
       the macro's undefined output there.
   * - 91
     - tile 0's product gate stuck open (S60)
     - a wrong distance or a lost hit, after tile 0's exact unit stalls in
       phase 3 during a multiply turn
     - no case reaches it: in the eleven runs no exact unit output waited
       more than one cycle at the hub.
   * - 92
     - ``|pop`` inverted ahead of the arbiter's ``last_winner`` (S60)
     - the cycles of results (smoke: group 1's results two cycles later)
     - a case reaches it, but only the commit order changes, and the
       interface leaves the cycle of a result free. Results and their order
       were the same in all eleven runs. The result unit bench catches it
       (``last_winner_held``).
   * - 102
     - a rewound null entry read from its bank (S60)
     - ``leaf_ready``, one cycle later per such re-read, when the null's
       bank is being filled and a write waits
     - a case reaches it only in the read bank, where nothing changes, and
       ``leaf_ready``'s cycle is free. A scratch case that reaches it moved
       leaf transfers by one to three cycles and nothing else.
   * - 4
     - the divider's ``residual_sum[7]`` stuck at 1, tile 5 (S61)
     - a distance one unit in the last place high, or a hit lost where
       ``tmax`` equals the distance
     - no case reaches it. The stuck bit makes a zero residual look nonzero,
       which changes only a tie that should round down to even. Ties come
       from exact quotients, that is triangles of constant depth, and none
       of the eleven cases put one where tile 5's lanes (10, 11) hit it.
   * - 9
     - bit 3 of the retire queue's shift into entry 10 inverted (S61)
     - a group's results never leave (watchdog)
     - no case reaches it: entry 11 holds a group only with 12 or more
       groups ended and waiting, and the cases never held more than 5.
   * - 12
     - tile 3's ``load_tester`` inverted (S61)
     - only cycles of results and ``hit_data`` while ``hit_valid`` is low
     - a case reaches it, but no check may read it. The two testers are the
       same module, so swapping them changes only which of a pair's replays
       goes first, and the results and their order stay. The tile unit bench
       catches it (``load_tester_inverted``).
   * - 24
     - bank 1's hit table read enable stuck at 1 (S61)
     - only ``hit_data`` while ``hit_valid`` is low
     - as 22
   * - 25
     - bank 0's part 4 record loses its null flag (S61)
     - a hit for a group that reached no leaf
     - no case reaches it: of the 32 part records, 16 never held a null
       transfer in the eleven runs, bank 0's part 4 among them. A null's
       word is not written, so the broken record makes the tiles test the
       word's old triangle.
   * - 93
     - the divide gate's term stuck at 1 in tile 2 (S61)
     - never
     - no input shows it. The divider's registers are read only by the
       result register in phase 2, and the real gate is open on every running
       cycle from their phase-4 load to then, so the extra loads are
       overwritten before anything reads them.
   * - 104
     - tile 3's exact unit stalls whenever its output is full (S61)
     - ``REWINDS`` and ``CYCLES`` (models: 202 rewinds against 172), the first
       ``leaf_ready`` difference in run ``models`` at cycle 136
     - a case reaches it, but no check bounds the replay rate. The unit
       takes 17 cycles a replay where the design takes 16.
   * - 109
     - the null flag of the reader window's entry 16 stuck at 0 (S61)
     - a hit for a null group
     - no case reaches it: entry 16 is read only by a rewind that reaches
       back 17 entries onto a refused null entry. The cases refused null
       entries nine times, with rewinds to window entries 0, 1 and 8.

Classes and fixes
=================

Each part below is a function in ``tests/gen_cases.py``, and the run
``directed`` plays them in this order. Expected results come from the
reference model as in every other case.

.. list-table::
   :header-rows: 1
   :widths: 22 10 40 28

   * - class
     - survivors
     - part and its traffic
     - check that fails
   * - exact quotients that round on a tie, per lane
     - 4
     - ``part_rounding_ties``: eight groups of 16 lanes, each lane with its
       own shear and depth against one triangle of constant depth, so that
       its quotient is an integer that ties to even up or down, carries, or
       is exact; in odd groups ``tmax`` equals the distance
     - hit port (distance), then ``HITS``
   * - rewinds that the hub's pause should prevent
     - t102
     - ``part_room_after_refusal``: 24 entries that only tile 0, 3 or 6
       replays. The hub resumes only once every tile has room, so each
       rewind stands for another entry of the burst, and ``REWINDS`` is at
       most 24
     - ``REWINDS`` read at most 24 (new read check ``READ_AT_MOST``)
   * - the exact unit's rate
     - 104
     - ``part_replay_rate``: 960 entries, each replayed by both lanes of one
       tile in turn, 240 replays a tile. ``CYCLES`` is at most 16 cycles for
       each replay of the busiest tile (specification, "Replay rate"); the
       design reads 3,730 against 3,840
     - ``CYCLES`` read at most 16 times the busiest tile's replays
   * - depth of the retire queue
     - 9
     - ``part_retire_queue_full``: all 16 groups end while ``hit_ready`` is
       low, so 15 wait behind the stalled retire, then ``hit_ready`` rises
     - watchdog, then the end-of-case check
   * - distances below 2
     - 18
     - ``part_near_distance``: for each tile, a hit at distance 1.0 on one
       of its lanes and then a single hit on every lane of the other tiles,
       with no further replay in the near tile
     - hit port (distance)
   * - results held at the hub until an exact unit stalls
     - 91
     - ``part_result_backlog``: from a reset, 64 single-triangle groups whose
       triangle every ray replays and hits
     - hit port, then ``HITS``
   * - null transfers in every part record
     - 25
     - ``part_null_records``: from a reset, 16 hits written at addresses 0 to
       15 of both banks, then under ``PAUSE`` 16 null groups into every part
       of bank 0 and then of bank 1, each over a word that last held a hit
       for the null group's rays
     - hit port, then ``TESTS``, ``REPLAYS`` and ``HITS``
   * - a rewind over the full window onto a null entry
     - 109
     - ``part_null_rewind_far``: from a reset, both banks written with
       triangles that tile 2's rays hit; tile 2's end FIFO filled behind
       eight replays and three null ends; ``PAUSE`` holds the reader until
       the null group and a 20-entry group behind it are both loaded, so the
       refusal of the null entry comes with 16 reads behind it
     - hit port; ``REWINDS`` read as 1 and ``BROADCASTS`` as the entries plus
       17
   * - ``tmax`` just short of a hit, at the ray port's input buffer
     - seed 1: 21
     - ``part_tmax_margin``: lanes whose ``tmax`` has bit 6 clear and lies
       at most 64 units in the last place below their triangle's distance,
       single lanes from an idle port and then full groups
     - hit port (a miss turned into a hit)
   * - ``STATUS`` while a group receives its rays
     - seed 1: 26
     - ``part_status_receiving``: groups of 2, 5 and 16 lanes whose last ray
       waits 400 cycles; bit 2 (every group free) must read 0 meanwhile
     - ``STATUS``
   * - a group's last entry at a full bank, in each part
     - seed 1: 108
     - ``part_spanning_part``: under ``PAUSE`` the bank-end construction of
       run ``review`` with the spanning part at part 12, in both banks
     - hit port, ``BROADCASTS``
   * - replays after a gap in the stream
     - seed 14: t10
     - ``part_space_after_gap``: for gaps of 12 to 35 cycles, two entries and
       then a third that one tile's pair replays; no tile ever holds the
       seven replays that a refusal needs, so ``REWINDS`` must stay 0
     - ``REWINDS`` read as 0
   * - filter bounds that rest on a high bit of ``|U| + |V|``
     - seed 8: 0
     - ``part_filter_magnitude_sum``: four wide, shallow triangles against
       rays with both shears near 2 and a small ``Sz``, so that the tester's
       bound is mostly ``5 * (|U| + |V|)`` with bit 23 set and its ``T``
       close to it; each hit once with ``tmax`` at its distance and once
       without a far cull
     - hit port (a hit culled as behind the origin)
   * - the readies in the fourth cycle after a core reset
     - seed 8: 19
     - ``part_reset_release``: core resets of 1, 4, 5 and 9 cycles with
       traffic waiting; the bench now checks that ``leaf_ready``,
       ``ray_ready`` and ``hit_valid`` stay low in all four cycles after
       ``rst_n`` rises, where it checked three
     - the bench's reset check, in every run that resets the core
   * - an AXI reset of one cycle inside a read
     - seed 8: 93
     - ``part_axi_reset_in_read``: a ``STATUS`` read, 0 to 11 cycles, then a
       one-cycle AXI reset; the bench now lets a case ask for a reset of one
       cycle, where it stretched every AXI reset to three
     - the bench's check "read response without an accepted read"
   * - no port shows it
     - t8, t99, t105, 1, 20, 22, 24, 93; seed 1: 18; seed 8: 11, 28, 98;
       seed 14: t19
     - none; the arguments above. The unit benches' checks catch t99, t105
       and 93.
     -
   * - timing only, which the interface leaves free
     - 12, 92, 102; seed 1: 20, 90
     - none. The unit benches catch 12 and 92.
     -

The part for 91 is fragile: the same traffic from other seeds stalled the
exact units of other tiles but not tile 0's, so its catch rests on the part's
own seed and on the reset at its start. The part for 109 rests on the
loader's and the end FIFO's timing (the waits around ``PAUSE`` have 14 to 28
cycles of slack). If the RTL moved either, the part's own ``REWINDS`` and
``BROADCASTS`` checks fail, so the loss would show.

Draws not made before
=====================

To see what other draws would leave, the mutant check alone was run on three
seeds that no release had drawn, with the eleven runs of release 1.3
(``signoff run ... --only mutants --seed N``, folders ``alloa_rtt.mut_1``,
``alloa_rtt.mut_8`` and ``rtt_tile.mut_14``). Their survivors were then run
against ``directed`` in the same way as above.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - draw
     - eleven runs
     - survivors
     - with ``directed``
   * - top, seed 1
     - PASS, 26 of 30, 17 of 20
     - 18 (the hit output's ``read_next`` constant, in a term that is used
       only when ``back_count`` is nonzero without a valid head, which never
       happens: equivalent), 20 (``select_null`` for window entry 14: timing
       of ``leaf_ready`` only, as row 102), 21 (``tmax`` bit 6 at the ray
       port), 26 (``receiving`` without its reset), 90 (the read port's turn
       between commits and retire reads: the cycles of results only), 97
       (``pending_in_bank`` for one window entry: no port difference seen in
       seven runs, not settled), 108 (part 12's group-end record written
       without a write)
     - 21, 26 and 108 caught: 29 of 30 and 18 of 20 in this draw. 97
       is counted as a survivor
   * - top, seed 8
     - FAIL, 24 of 30, 18 of 20
     - 0 (a tester's magnitude sum, tile 3), 4 (the divider's final carry,
       tile 4), 11 (bank 1's read enable, as row 22), 18 (bit 122 of the
       replay queue's ray copy, tile 5, a ``tmax`` bit), 19 (the reset's tile
       shadow stuck at 1), 28 (a divider gate of tile 7 on the inverted
       clock, as row 20), 93 (the AXI slave's ``axi_wait`` without its
       reset), 98 (tile 7's ``new_epoch`` condition stuck at 1)
     - 0, 4, 18, 19 and 93 caught: 28 of 30 and 19 of 20 in this draw. 98
       shows at no port: the tile differs only at an entry of the refused
       epoch whose ``seq`` equals its ``next_seq``, and the 16 reads behind a
       refused entry carry the 16 sequence numbers after it
   * - tile, seed 14
     - PASS, 28 of 30, 19 of 20
     - t10 (the replay queue's ``count_kept[2]`` stuck at 1: a queue of
       three reports no space for two after a cycle without a push, so an
       entry is refused), t19 (a half adder's input in the limit product's
       compressor, which reads bit 26 of ``det_high_9``; that value is below
       2^26 for any 16-bit coordinates: equivalent), t101 (``new_epoch``
       stuck at 0 in the epoch update, shown only after the epoch bits wrap
       across rewinds held by ``PAUSE``; the tile unit bench's
       ``epoch_wrap`` catches it, no top case was tried)
     - t10 caught: 29 of 30 and 19 of 20 in this draw

The catches in the two tables above come from the study's own runs of the
mutated designs, not from the sign-off command; its verdicts on the draws
are in "Release bars" below.

Size and time of the bench
==========================

``directed`` holds 2,957 rays, 2,904 leaf transfers and 204 groups in eight
phases, and runs 26,421 cycles. It starts three parts from a core reset, so
that the bank addresses, the arbiter's turn and the group numbers are known.
On this machine, at a load of about 14, the eleven runs of release 1.3 took
16.2 to 20.8 s one after another and ``directed`` 2.2 to 3.4 s more (three
repeats), against the command's 40 s for all runs. The command's own figure
``rtl_simulation_s`` is given with each run below.

Line and branch coverage stay at 99.785% (1,391 of 1,394) and 99.603% (502 of
504) at the top, the same points missed as in S60 (a check run with
``--only lock,design,bench,coverage`` on the bench with its first six parts).

Netlists
========

The bench still reads only the top ports. The new checks are reads of AXI
registers, results at the hit port, the readies after a reset and the AXI
responses, so they run unchanged on the synthesized and routed netlists, and
the gate-level runs of the release bars (``gatesim``) include ``directed``.
Assertions inside the RTL, such as the arbiter's round robin, are dropped by
synthesis and judge only the RTL runs.
