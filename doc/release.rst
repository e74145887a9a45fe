==================
Alloa-RTT releases
==================

Repairs after release 1.3 (not yet released)
=============================================

Three faults of release 1.3's top RTL are mended, and no feature is added.
The tile's RTL and layout are release 1.3's. The top was laid out once more
on the same floorplan (R45: DEF a3ec3a5e, GDS be490566) and both levels
signed off again at 625 ps (Runs, "Sign-off of the levels", "The repaired
top (R45)"; runs/resets-and-rate.rst).

What changed and why
--------------------

.. csv-table::
   :header: change, where, fault, test

   "``leaf_ready`` and ``ray_ready`` are also cleared by ``rst_n`` itself", "``rtl/alloa_leaf_input.sv``, ``rtl/alloa_ray_input.sv``, ``rtl/alloa_stream.sv``, ``rtl/alloa_rtt.sv``", "the port buffers enter a core reset one edge late, so both readies took a transfer at the second reset edge, and at the first edge after a one-cycle reset, and lost it", "the bench judges the readies and ``hit_valid`` from the second reset edge through L+4 and offers transfers across resets of one cycle and longer (``reset_core``, ``directed``)"
   "``a_write_age`` counts only reads since the latest reset", ``rtl/alloa_leaf_buffer.sv``, "after a reset that cut a streaming leaf, a new leaf's safe write failed the assertion", "``reset_core`` cuts a 300-triangle leaf and writes a new leaf behind the reset"
   "a part is a run of one group's entries, and a bank of 18 or more entries is ready without a leaf's end", ``rtl/alloa_leaf_buffer.sv``, "one-triangle leaves gave 14.58 tests per cycle and long leaves down to 15.49, below the 15.8 of full rate", "``directed`` measures both shapes against 15.8, as do the stream unit bench's ``throughput_single`` and ``throughput_long``"

The documents now state the resets, the leaf buffer, the register timing
and the clock skew budget as built.

What checked it
---------------

.. csv-table::
   :header: check, result

   "tile, whole run S101", "SIGNOFF PASS, 28 passed; 33.09 mW, setup +5.4 ps, hold +4.9 ps; mutants 29 of 30 and 18 of 20"
   "top, whole runs S102 and S103", "SIGNOFF PASS, 30 passed each; 367.4 mW (goal 377.7), setup +2.1 ps, hold +8.3 ps, 16.0 tests per cycle; mutants 27 of 30 and 17 of 20 in S102 (survivor 104, since caught), 27 of 30 and 18 of 20 in S103"
   "own checks", "``make check-base``, ``check-floorplan``, ``check-routed``, ``scan-shift``, ``reset-x``, ``flat-timing`` (+0.6 ps at SS, +6.5 ps at FF), ``clock-report`` and ``check-ir`` pass; ``make equivalence`` proves both routed netlists"
   "unit benches", "``make units`` passes; the stream and result-side parts of ``make unit-mutants`` catch all of theirs (8 and 19)"

What is open
------------

The top's margins are thin: setup +2.1 ps at SS and a VSS drop of 1.98%
against 2%. Its DRC rests on the whole runs' draw of 348 of 1,740 windows.
The rate of a unit with one tester per tile is not checked, since the bench
has no such configuration. No release has been cut.

Release 1.3
===========

Release 1.3 is the 1.6 GHz speed grade of the same block: ``clk`` at 625 ps
and ``axi_clk`` at 1,250 ps at SS, 0.63 V, 100 C, where release 1.2 ran at
680 and 1,360 ps. The function is release 1.2's, cycle for cycle at every
port. Its design and scripts are those of commit 2ac42bf, from which ``make
signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout with an empty build
folder (runs S59 and S60), followed by the release bars of the top (S61)
and of the tile (S62, after the records of commit 130bac9) and
the timing of both layouts at release 1.2's clocks (S63, S64), in the same
checkout (Runs, "Sign-off of the levels", "Release 1.3").

What changed and why
--------------------

Release 1.2's RTL and floorplan were first timed at 625 ps (runs/speed.rst,
R23 and R24). The tile's own logic closed with SLVT; what failed were the
broadcast and result wires across the strip, whose delay the tile's budgets
of 1.2 no longer described, a clock gate driven from a tile pin, and at the
top two enables that fan out after a long wire or a late port. Each fix went
in at its cause:

.. csv-table::
   :header: change, where, reason, gain

   "tile budgets from the measured wire: ``bc_*`` and ``rl_*`` 470 ps (least 30 ps), ``res_ready`` 400 ps, outputs 480 ps", "``sdc/rtt_tile*.sdc``, ``signoff/rtt_tile.toml``", "flat timing of R24: the broadcast reached tile 0 up to 477 ps after the mean clock arrival, the results needed 511 ps of the hub", "hold buffers on the tile's inputs 750 to 265"
   "the tile's ray load register loads every cycle, without its gate", ``rtl/rtt_ray_registers.sv``, "the gate's enable came from ``rl_valid`` at the pin (R25: -68.4 ps)", "tile +1.0 ps routed (R27)"
   "the top's result inputs load their head and tail whenever the entry is free", ``rtl/alloa_result_input.sv``, "``res_valid`` from the far tile fanned out to 64 bits", "arbiter and commit class -22.0 to +15.6 ps"
   "the hit output works out its next state for both values of ``hit_ready``", ``rtl/alloa_hit_output.sv``, "four levels of muxes after ``hit_ready``", "flat inputs -11.8 to +13.6 ps (R33)"
   "the AXI slave's ``clk`` registers in a band at the column's middle, the column itself two boxes beside it", ``flow/alloa_rtt_floorplan.tcl``, "detours of 2.5 times into the hub's crowded corner (R29); the sign-off's ``placement`` check fails overlapping regions", "AXI class -127 ps to closed; ``placement`` passes"
   "the final stage times on extracted wires with its constraints read again, and recovers Vt to the layout's own worst slack", ``flow/final.tcl``, "stale port budgets left 30.7% SLVT at the top (R28)", "top SLVT 30.7% to 9.3%"
   "registers behind an input path under 12 ps get RVT leaf buffers after the tree (useful skew), and port paths get a repair of their own to 35 ps", "``flow/clock_tree.tcl``, ``flow/common.tcl``, ``flow/global_route.tcl``", "flat timing reads the top's port paths worse than the layout's own timing (R35: -3.2 ps at ``hit_ready``)", "flat timing +5.2 ps setup, +6.5 ps hold (R43)"

No stage was added or moved, no exception was added, and the constraints
changed only in the clocks' periods and the tile's budgets. The tile's
outline, pins, pin order and power grid are release 1.2's; the top was laid
out anew inside the same outline and pins, with the macros, channels and grid
of 1.2 (``make check-floorplan``). Release 1.2 is rebuilt beside 1.3 from
this tree with ``flow/release_1_3.patch`` taken back, and still builds from
its own commit (9207efd).

What checked it
---------------

.. csv-table::
   :header: check, result

   "tile, whole run S59", "SIGNOFF PASS, 28 passed; period 0.625 ns, 33.03 mW (goal 33.9), setup +5.4 ps, hold +4.9 ps"
   "top, whole run S60", "SIGNOFF PASS, 30 passed; period 0.625 ns and ``axi_clk`` 1.25 ns, 368.2 mW (goal 377.7), setup +7.4 ps, hold +7.9 ps; ``frozen``, ``ir`` (1.85% and 1.71% at the tile node) and every other check pass"
   "release bars S61 (top), S62 (tile)", "top with DRC seed 4 (S61): SIGNOFF FAIL, 30 passed; failed: mutants, since the seed drew other mutants and 25 of 30 were caught (83.3%, bar 85%). Tile with DRC seed 5 (S62): SIGNOFF PASS, 29 passed; mutants 100%, 95% in control (survivor 102, since caught by the tile unit bench)."
   "release 1.2's clocks, S63 (tile), S64 (top)", "tile: setup +60.4 ps, hold +4.9 ps, slack and clocks pass (S63); top: +62.4 ps, +7.9 ps, pass (S64)"
   "``frozen`` against release 1.2's layouts", "tile and top: ports, pins, pin order and outline unchanged"
   "``make check-base``", "the rebuilt release 1.2 tile and top have their MD5 sums"
   "unit benches (``make units``, CI)", "tester, stream, tile, exact unit and results, with the gate checks: all pass"
   "``make unit-mutants``", "on commit 939745d: tester 18, exact unit 31, tile 37, stream 8 and result side 19 mutants, all caught, among them one for each survivor of S61 and S62 that has a test"
   "``make equivalence``", "both routed netlists equivalent to the RTL"
   "own checks of the S60 build", "check-base, floorplan (19 and 56 passed), routed slack and router DRC, the top's own drop (1.46% and 1.07%), flat timing (+5.2 ps at SS, +6.5 ps at FF), clock report (bridge +8.6 and +0.9 ps), scan shift, four-state reset, hand-off views and Vt mix: all pass"

Setup slack at SS is +5.4 ps at the tile and +7.4 ps at the top (1.2:
+17.2 and +14.5), and hold slack at FF +4.9 ps and +7.9 ps (1.2: +6.0 and
+3.5); flat timing is +5.2 ps setup and +6.5 ps hold (1.2: +9.3 and +4.3). Throughput is 15.964 tests
per cycle, 25.54 G tests per second (1.2: 23.48 G).

What is open
------------

- The top's release bars with DRC seed 4 (S61) fail ``mutants`` (25 of 30,
  bar 85%), as run; the top bench is locked, so that draw fails the same way
  again. Seven of its eight survivors now have unit-bench mutants that catch
  them, and one is of the kind of the specification's row 22 (README,
  "Closed and open"). The tile's release bars (S62) pass.
- DRC covers 1,055 of the top's 1,740 windows in seven draws, six of them
  further seeds (685 unchecked: 27 in the AXI column, 37 in the hub, 621
  over the tiles), and 152 of the tile's 160 in 14 draws (8 unchecked,
  listed in runs/signoff.rst).

A continuous-integration dry run of commit 939745d passed its 20 steps in
1,465 s (runs/ci.rst, C4).

Views
-----

The paths are those of release 1.2, built by ``make signoff`` or ``make
views``. For the integrator (``doc/integration.rst``, "Release 1.3"): the
clocks of both SDC modes, every Liberty view (timing and power), the
netlists, SPEF and GDS changed; the LEF of each level (the same files as 1.2's), the pins and the outlines did not.

.. csv-table::
   :header: view, release 1.3

   "tile GDS, netlist, SPEF, Liberty", "``build/handoff/rtt_tile/``: changed"
   "tile LEF", "``build/handoff/rtt_tile/rtt_tile.lef``: same file as 1.2"
   "tile SDC", "``rtt_tile_func.sdc``, ``rtt_tile_shift.sdc``: 625 ps, new port budgets"
   "top GDS, DEF, netlist, SPEF, Liberty", "``build/handoff/alloa_rtt/``: changed, laid out anew"
   "top LEF", "``build/handoff/alloa_rtt/alloa_rtt.lef``: same file as 1.2"
   "top SDC", "``alloa_rtt_func.sdc``, ``alloa_rtt_shift.sdc``: 625 and 1,250 ps, the same port budgets"
   "release 1.2, rebuilt", "``build/release_1_2/build/``, checked by ``make check-base``"

Release 1.2
===========

Release 1.2 is release 1.1 with its power recovered: the tile draws 29.63 mW
on the workload instead of 47.26, and the top 333.3 mW instead of 474.0
(targets 42.5 and 426.6). Its design and scripts are those of commit
2f5f5ba, from which ``make signoff`` ran on a clean checkout with an empty
build folder (runs S31 and S32; the layouts and release 1.1's rebuild were
made first by ``make -j2``), followed by the release bars of each level
(S33, S34) in the same checkout (Runs, "Sign-off of the levels", "Release
1.2").

What changed and why
--------------------

The power run of release 1.1 showed where the tile's power went (Power
analysis): registers that loaded on cycles where nothing read them. Three
RTL changes gate them, each measured on its own layout:

.. csv-table::
   :header: change, commit, tile mW after, saving

   "tester stages 9 to 11 shut for a pair that the edge signs settle (97% of pairs)", 417a100, 36.98, 10.28
   "the stream's triangles in a ring of ten, read only with a replay, instead of ten shifting stages", 979b798, 31.26, 5.73
   "the exact unit's multiply datapath clocked only in a replay's multiply turn", 7cded98, 29.61, 1.65

Each figure is the tile on its own layout (R11, R12, R14). Power recovery in
the tile's layout saved nothing (31.31 against 31.26 mW) and was left off.
The store's registers were later split into their own blocks for the
sign-off's RTL reader (commit bdfb328), and the release's tile reads 29.63
mW. The function is unchanged at every port, cycle for cycle.

The tile's outline, pins, pin order and power grid are release 1.1's, and
its LEF is the same file byte for byte. Its new clock tree reaches the
registers about 11 ps later, which the kept 1.1 top could not absorb (flat
timing failed by 4.6 ps), so the top's RTL, unchanged, was laid out anew on
the frozen floorplan with the new tile views (R19). The ECO stage is no
longer in the top's build; it is kept for release 1.1's rebuild and
``make eco-stage``. Repair after the top's tree could take the buffer off an
input port, which the sign-off's ``electrical`` check failed (S30); the
tree's and the global route's stages now give such a port a buffer again
(commit 2f5f5ba).

What checked it
---------------

.. csv-table::
   :header: check, result

   "tile, whole run S31", "SIGNOFF PASS, 28 passed; 29.63 mW, setup +17.2 ps, hold +6.0 ps"
   "top, whole run S32", "SIGNOFF PASS, 30 passed; 333.3 mW, setup +14.5 ps, hold +3.5 ps; ``frozen``, ``ir`` (1.66% and 1.53% at the tile node) and every other check pass"
   "release bars S33 (tile), S34 (top)", "tile: SIGNOFF PASS, 29 passed, record included (S33); top: SIGNOFF PASS, 31 passed, record included (S34)"
   "``frozen`` against release 1.1's layouts", "tile and top: ports, pins, pin order and outline unchanged"
   "``make check-base``", "the rebuilt release 1.0 base and release 1.1 tile and top have R9's and R10's MD5 sums"
   "unit benches (``make units``, CI)", "tester, stream, tile, exact unit with its new paced round, results: all pass"
   "``make unit-mutants``", "tester gates 6 of 6, exact unit gates 11 of 11, tile control 27 of 27 (four on the triangle ring)"
   "``make equivalence``", "both routed netlists equivalent to the RTL"
   "own checks of the S32 build", "check-base, floorplan (19 and 56 passed), routed slack and router DRC, the top's own drop (1.20% and 0.99%), flat timing, clock report, scan shift, four-state reset, hand-off views and Vt mix: all pass"

Setup slack at SS is +17.2 ps at the tile and +14.5 ps at the top (1.1: +14.1 and +18.8) and hold slack at FF +6.0 ps and +3.5 ps (1.1: +7.8 and +7.6); flat timing is
+9.3 ps setup and +4.3 ps hold (1.1: +3.1 and +8.0). Throughput is 15.964 tests per cycle (1.1: 15.964).

What is open
------------

Nothing is pending. The sign-off command's ``ir`` check still joins each
tile's whole current to one row of nodes, and passes now because the tile
draws less; ``make check-ir`` stays as an own check. Four of the tile's 160
DRC windows were in none of its 16 draws, and the top's 1,392 windows outside
S32's draw were not checked on release 1.2. The ECO stage repairs on the
router's extraction, 6 ps pessimistic for setup against the sign-off's on
the 1.1 layout (Runs, "ECO of release 1.1"). Hold at the top is +3.5 ps at
FF, under release 1.1's +7.6 ps.

Views
-----

The paths are those of release 1.1, built by ``make signoff`` or ``make
views``. For the integrator (``doc/integration.rst``, "Release 1.2"): the
tile's LEF, pins and outline and the top's pins and outline are unchanged;
every level's netlist, Liberty (timing and power), SPEF and GDS changed.

.. csv-table::
   :header: view, release 1.2

   "tile GDS, netlist, SPEF, Liberty", "``build/handoff/rtt_tile/``: changed"
   "tile LEF", "``build/handoff/rtt_tile/rtt_tile.lef``: same file as 1.1"
   "tile SDC", "``rtt_tile_func.sdc``, ``rtt_tile_shift.sdc``: same constraints, with another register as the budgets' reference pin"
   "top GDS, DEF, netlist, SPEF, Liberty", "``build/handoff/alloa_rtt/``: changed, laid out anew"
   "top LEF, SDC", "``build/handoff/alloa_rtt/alloa_rtt.lef``: same file as 1.1; ``alloa_rtt_func.sdc`` and ``alloa_rtt_shift.sdc``: same constraints, with another register as the budgets' reference pin"
   "release 1.1 and the 1.0 base, rebuilt", "``build/release_1_1/build/``, checked by ``make check-base``"

Release 1.1
===========

Release 1.1 is release 1.0 with the result arbiter's strict round robin. Its
design and scripts are those of commit 83d09a8, from which ``make signoff``
ran on a clean checkout with an empty build folder (runs S17 and S18), and
then the top's release bars (S19) in the same checkout (Runs, "Sign-off of
the levels", "Release 1.1"). Later commits add records and documents, and
the DRC window count of ``flow/drc_windows.py``; they change nothing that
``make signoff`` runs.

What changed and why
--------------------

The specification ("Hit table") states a strict round robin for the result
arbiter, and release 1.0's arbiter did not keep it: it served the tile after
the last winner, else the lowest-numbered waiting tile, so a tile could wait
while two lower-numbered tiles took turns. The check ``make -C
tests/unit/results strict`` failed on the 1.0 RTL, which is the reason for an
RTL change after the freeze. In 1.1 ``last_winner`` holds a thermometer code
of the last winner, so the mask of the tiles after it is that code shifted by
one, and the winner's path is the logic of 1.0 (specification, "The arbiter
of release 1.0"). A waiting head now waits at most seven turns.

The tile is not touched. The top was closed, so the change went in as a
functional ECO on release 1.0's routed top (``make eco``; Runs, "ECO of
release 1.1"): 24 patch cells and 25 repair buffers added, 10 dead gates
removed, no cell moved or resized, 105 nets routed again. Ports, pins, pin
order, outline, clock tree and placement are those of 1.0.

What checked it
---------------

.. csv-table::
   :header: check, result

   "unit bench ``strict``, in ``make units`` and CI", "passes; longest wait 7 turns; release 1.0's arbiter is its named mutant ``round_robin_1_0`` and fails it"
   "the arbiter's own assertion (no tile served twice while another head waits)", "never fires in the top bench's runs on the RTL (S18); fires on release 1.0's arbiter"
   "``make check-base``", "the base's DEF and GDS have release 1.0's MD5 sums"
   "release 1.0 from its own commit", "``make route-alloa_rtt`` in a clean checkout of bef3308 gave R9's MD5 sums for the top's DEF and GDS"
   "``make equivalence``", "the RTL against the new netlist, and that against the ECO'd routed netlist: both equivalent"
   "tile, whole run S17", "SIGNOFF PASS, on the same GDS as release 1.0"
   "top, whole run S18", "SIGNOFF OPEN on ``ir`` alone (the command's tile node, below); ``frozen``, ``equiv``, ``slack``, ``drc``, ``lvs``, ``bench``, ``gatesim``, ``mutants`` and the rest pass"
   "top, release bars S19", "fails on ``ir`` alone"
   "own checks in the S18 build", "floorplan, routed slack and router DRC, the top's own drop, flat timing, clock report, scan shift, four-state reset, hand-off views and Vt mix: all pass"

Setup slack at SS is +18.8 ps (1.0: +18.1) and hold slack at FF +7.6 ps
(1.0: +7.6); flat timing is +3.1 ps setup and +8.0 ps hold, as in 1.0. The
arbiter's own registers had +113.4 ps of setup slack in 1.0 and have +74.2
ps after the ECO. Throughput is 15.964 tests per cycle, as in 1.0.

What is open
------------

``alloa_rtt:ir`` stays open as in 1.0 (below), with the same figures: 2.64%
on VSS and 2.45% on VDD at the command's tile node. The 1.1 top's DRC draw
covers all 23 windows that the ECO's cells and wires touch; the other 1,392
windows were not checked on the 1.1 layout.

Views
-----

The paths are those of 1.0 (below), built by ``make signoff`` or ``make
views``. For the integrator (``doc/integration.rst``, "Release 1.1"): the
top's LEF, its SDC of both modes, its pins and outline are unchanged from
1.0; its netlist, Liberty, SPEF and GDS changed. Every tile view is
unchanged.

.. csv-table::
   :header: view, release 1.1
   
   "top GDS, DEF, netlist, SPEF", "``build/handoff/alloa_rtt/``: changed by the ECO"
   "top Liberty", "``build/handoff/alloa_rtt/alloa_rtt_{SS,TT,FF}.lib``: changed (the arbiter's new logic)"
   "top LEF, SDC", "``build/handoff/alloa_rtt/alloa_rtt.lef``, ``alloa_rtt_func.sdc``, ``alloa_rtt_shift.sdc``: same as 1.0"
   "the base, release 1.0's top", "``build/alloa_rtt_base/``, checked by ``make check-base``"
   "tile views", "``build/handoff/rtt_tile/``: same as 1.0"
   sums, "``build/handoff/LEVEL/MANIFEST``"

Release 1.0
===========

Release 1.0 is commit bef3308. Its design and scripts are those of commit
66e673d, from which ``make signoff`` ran on a clean checkout (runs S12 and
S13, Runs, "Sign-off of the levels"). The commits after it up to bef3308
add records, documents and ``flow/drc_windows.py``, which places the DRC
windows of a run on the die, and change nothing that ``make signoff`` runs.

What is signed off
------------------

The tile ``rtt_tile`` signs off: SIGNOFF PASS in its whole run S12, and under
the release bars in S11.

The top ``alloa_rtt`` is not signed off. Its whole run S13 ends SIGNOFF OPEN
with one check open, and under the release bars (S10) that check fails the
run, since an open item fails there. Every other check of the top passes in
both runs, and so do the top's own scripts: scan shift through all 37 chains,
the four-state reset run, flat timing at both corners, clock skew and the
bridge balance, routed slack and router DRC, the floorplan and Vt mix, and
the top's own drop.

What is open
------------

.. csv-table::
   :header: item, figure, why

   "``alloa_rtt:ir``, the command's drop at each tile", "2.64% on VSS, 2.45% on VDD (limit 2%)", "The command joins a tile's whole current to one row of nodes on the tile's 0.12 um pins, and about 11 mV of the 18.5 mV lies along that pin. ``make check-ir`` stands in: 1.49% at worst where the top lands on the tiles' pins, 1.88% with the tile's own drop, of 3%."
   "``alloa_rtt.round_robin``, the result arbiter's order", "``make -C tests/unit/results strict`` fails", "The frozen arbiter serves the tile after the last winner, else the lowest-numbered waiting tile. Results do not depend on the order."

The SRAMs have typical views only, so every timing and power figure through
them is an estimate. The drop is judged with every pin strap as an ideal
supply. The DRC deck ran on three draws of a fifth of the top's windows
(S13, S14, S15), 674 distinct windows of 1,740, all clean; the rest were not
checked.

Hand-off
--------

.. csv-table::
   :header: item, path

   routed databases, "``build/rtt_tile/10_final.odb``, ``build/alloa_rtt/10_final.odb``"
   "GDS, LEF", "``build/handoff/LEVEL/LEVEL.gds``, ``LEVEL.lef``"
   "Liberty at SS, TT and FF", "``build/handoff/LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``"
   netlists, "``build/handoff/LEVEL/LEVEL.v``, ``LEVEL_power.v`` (with supply pins)"
   "SPEF at SS, TT and FF", "``build/handoff/LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef``, one extraction, since the kit has one RC model"
   SDC of each mode, "``build/handoff/LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``"
   sums, ``build/handoff/LEVEL/MANIFEST``
   Vt mix, "``build/vt_mix.rst``, committed as ``runs/vt-mix.rst``"
   integration notes, ``doc/integration.rst``

``make signoff`` builds all of these from a clean checkout. The Vt mix is
5.0% SLVT and 71.1% RVT in the tile, and 6.4% SLVT and 64.8% RVT in the 1.0
top after recovery (6.5% and 64.8% in 1.1).
