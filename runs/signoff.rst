======================
Sign-off of the levels
======================

Each level was run whole by the sign-off command, in modes ``func`` and
``shift`` at the slow (SS), typical (TT) and fast (FF) corners, on the
routed databases of commit d220b8c. The tile runs first, since the top
needs its pass on the same GDS. ``runs/signoff.csv`` holds the figures that
the record check compares later runs with.

Tile (run S2)
=============

``make signoff-rtt_tile`` with ``--record``, 1,668 s and 7.0 GB:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 414 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  routing      5 of 5 items passed, 797 s
   PASS  rtl          6 of 6 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1141 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 13546 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 1207 s
   PASS  power        3 of 3 items passed, 1541 s
   PASS  clocks       10 of 10 items passed, 1645 s
   PASS  ir           2 of 2 items passed, 1653 s
           note: static, with ideal supplies: VDD over its 42 pin shapes on M5; VSS over its 42 pin shapes on M5
   SIGNOFF PASS rtt_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. csv-table::
   :header: figure, value

   setup slack, "+14.1 ps (func, SS), from the tester's edge to its magnitude sum"
   hold slack, "+7.8 ps (func, FF)"
   shift mode, "setup +4.32 ns, hold +7.8 ps"
   clock latency and skew, "234 ps at SS, 20.2 ps; port registers within 6.4 ps of the mean"
   clock slew at TT, 26.7 ps (limit 60)
   utilization, 68.6% of the core
   power on the workload, "47.3 mW, of which 7.2 mW clock and 0.06 mW leakage"
   IR drop, "0.40% on VSS, 0.39% on VDD (limit 1%)"
   mutants, "28 of 30, 19 of 20 in control"
   coverage, "100% of lines and branches"

Two earlier whole runs (S1) failed gatesim and rtl. From all ones, the hub's
assertions fired in the first cycle, before the synchronous reset had
reached the units; the bench now holds assertions off for the first eight
cycles. The rtl check found no partner for the tester's arrays of several
dimensions (2,110 registers), because synthesis named their bits by element
and the check's reader by first index and bit. Synthesis now takes the
reader's names (commit 7840fd4).

The DRC deck of the kit ran on 36 windows of 160, as the command chooses;
the other windows were not checked. ASAP7 has no antenna rules, so that
check does not apply, and the IR drop is fed at the tile's M5 pins as ideal
supplies.

Top
===

The top reads each tile by its routed views and needs the tile's PASS on
the same GDS, which the levels check found (S2).

First runs (S3, S4)
-------------------

S3 (layout of commit d220b8c) failed five checks. ``structure`` listed the
hit record's bits 63:57, which the format fixes at zero, the ray record's
bits 143:139 and the AXI address bits 1:0, which nothing reads. ``crossings``
took the tiles' scan inputs for asynchronous, since the SDC cuts their setup
paths in functional mode. ``electrical`` found two AXI data inputs without a
port buffer. ``rtl`` could not pair rows 0 and 1 of the retire queue, which
synthesis joins under one name. ``ir`` read 4.35% on VDD at the hit table.
The first four are configuration entries with their reasons in
``signoff/alloa_rtt.toml`` and a port buffer step in the flow; the drop led
to the grid changes of R6 and R7 (routing.rst). S4 (R6) passed all of them
but ``ir``. Both runs were stopped in ``drc`` to rebuild the layout.

Whole run on R7 (S5)
--------------------

``make signoff-alloa_rtt`` with ``--record`` on the layout of commit
4d77827, 4,251 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 359 s
   PASS  rtl          6 of 6 items passed, 376 s
   PASS  gatesim      22 of 22 items passed, 515 s
   PASS  routing      5 of 5 items passed, 972 s
   PASS  power        4 of 4 items passed, 1074 s
   FAIL  ir           0 of 2 items passed, 1498 s
           fail drop/VDD: 4.2821 % (at most 2), 30 mV at u_tile_7 (823.224, 99.63)
           fail drop/VSS: 4.4939 % (at most 2), 31.5 mV at u_tile_2 (238.656, 99.63)
   PASS  lvs          7 of 7 items passed, 1865 s
   PASS  mutants      2 of 2 items passed, 1932 s
   PASS  clocks       16 of 16 items passed, 2527 s
   FAIL  drc          3 of 4 items passed, 4251 s
           fail rule/M6.W.2: 1454 of 'Max. vertical width of M6 : 640nm' at (460.38, 61.56) in alloa_rtt, ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL alloa_rtt (not signed off): 27 passed; failed: ir, drc

.. csv-table::
   :header: figure, value

   setup slack, "+15.4 ps (func, SS)"
   hold slack, "+8.0 ps (func, FF)"
   shift mode, "setup +3.54 ns, hold +8.0 ps"
   clock latency and skew, "515 ps at SS, 27.0 ps; port registers within 9.1 ps of the mean"
   clock slew at TT, 32.6 ps (limit 60)
   throughput, 15.964 tests per cycle (goal at least 15.8)
   power on the workload, "474.4 mW, of which 449.6 mW in the eight tiles and the SRAMs"
   mutants, "26 of 30, 17 of 20 in control"
   coverage, "99.8% of lines, 99.6% of branches"
   cells, "37,832 placed at the top, 436,352 over both levels"

The drop that ``ir`` reports sits on one node at each tile's centre, where
the check puts the tile's whole 47.26 mW. That node read 30.0 mV through
three different top grids and 0 mV with the tiles' power at zero, so it
measures the tile's pin model rather than the top's grid; it stands in
``signoff/pending`` as a fault of the command. ``flow/check_ir.py`` reads
the same run's node voltages without the tiles' nodes: 1.55% on VDD and
1.73% on VSS, both at the hit table.

The M6 markers are the pads of the via stacks from the M8 mesh down to the
M5 straps. A pad is as tall as M8 is wide, 0.8 um, and M6 may be at most
0.64 um wide. M8 is now 0.544 um wide (R8), and S6 below runs ``drc`` and
``ir`` again on that layout.

Drop and DRC on R8 (S6)
-----------------------

``signoff run --only drc,ir`` on the layout of commit 6f5d47f, with M8 at
0.544 um. The tiles' nodes read 33.4 mV on VDD and 34.4 mV on VSS (4.78% and
4.91%). Without them (``flow/check_ir.py``) the top reads 2.10% on VDD and
2.38% on VSS, both at the hit table: the narrower M8 straps, which carry the
SRAMs' current to M9, raised the drop from 1.55% and 1.73% on S5 above the
top's 2%. Both stand in ``signoff/pending``.

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1336 s
           fail drop/VDD: 4.7774 % (at most 2), 33.4 mV at u_tile_7 (823.224, 99.63)
           fail drop/VSS: 4.9144 % (at most 2), 34.4 mV at u_tile_2 (238.656, 99.63)
   PASS  drc          3 of 3 items passed, 3192 s
   SIGNOFF PARTIAL alloa_rtt (not signed off): 1 passed; open: ir

The DRC deck found no marker outside the rules that stock blocks break, on
348 of the die's 1,740 windows; the other windows were not checked.

Drop and DRC on R9 (S7)
-----------------------

``signoff run --only ir,drc`` on the layout of commit ae72083, with M9 at
10.8 um and M8 at 5.4 um. ``drc`` passes on 348 of the 1,740 windows, and
``ir`` reads 2.64% on VSS and 2.45% on VDD at the tiles' node, which stays
open as a fault of the command. The cause, the fix and ``make check-ir`` on
this run are in the record of the top's power grid (power-grid.rst).

Release bars on R9 (S10)
------------------------

``signoff run signoff/alloa_rtt.toml --release`` on R9, from a checkout of
commit 2ab1e12 with the test cases of commit c8ea9b9, 4,566 s and 13.7 GB on a machine
shared with the tile's release run and two DRC draws:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 454 s
   PASS  bench        15 of 15 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 904 s
   PASS  gatesim      22 of 22 items passed, 931 s
   PASS  power        4 of 4 items passed, 1040 s
   FAIL  ir           0 of 2 items passed, 1389 s
           fail drop/VDD: 2.4461 % (at most 2), 17.1 mV at u_tile_7 (823.224, 99.63) [open: tool: ...]
           fail drop/VSS: 2.6407 % (at most 2), 18.5 mV at u_tile_2 (238.656, 99.63) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 1605 s
   PASS  mutants      2 of 2 items passed, 1834 s
   PASS  clocks       16 of 16 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 4556 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL alloa_rtt (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

Under the release bars an open item fails, so the one open check, ``ir``,
fails the run. Nothing else failed.

.. csv-table::
   :header: figure, value

   setup slack, "+18.1 ps (func, SS), from the AXI slave's clear copy to a hit counter"
   hold slack, "+7.6 ps (func, FF), from ``s_axi_wdata[30]`` to the scratch register"
   shift mode, "setup +3.50 ns, hold +7.6 ps"
   clock latency and skew, "541 ps at SS, 35.1 ps; port registers within 12.3 ps of the mean"
   clock slew at TT, 37.3 ps (limit 60)
   throughput, 15.964 tests per cycle (goal at least 15.8)
   power on the workload, "474.0 mW at TT, of which 449.6 mW in the eight tiles and the SRAMs"
   mutants, "27 of 30, 18 of 20 in control"
   coverage, "99.8% of lines, 99.6% of branches"
   cells, "36,878 placed at the top, 436,352 over both levels"

Release bars on the tile (S11)
------------------------------

``signoff run signoff/rtt_tile.toml --release`` on the tile's layout of S2,
from the same checkout as S10, 2,376 s and 7.0 GB, partly beside S10:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 517 s
   PASS  drc          3 of 3 items passed, 1416 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
   PASS  gatesim      22 of 22 items passed, 1738 s
   PASS  mutants      2 of 2 items passed, 1838 s
   PASS  power        3 of 3 items passed, 2134 s
   PASS  ir           2 of 2 items passed, 2244 s
   PASS  clocks       10 of 10 items passed, 2364 s
   SIGNOFF PASS rtt_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures equal S2's (setup +14.1 ps, hold +7.8 ps, 47.3 mW, 0.40% on
VSS), with 29 of 30 mutants and 19 of 20 in control caught on the new test
cases (28 and 19 in S2).

Clean checkout, release 1.0 (S12, S13)
--------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 66e673d
with an empty build folder, 5,759 s in all (13.9 GB at most), while the two
DRC draws below and a CI run shared the machine. It synthesized and routed
both levels again: the routed DEFs and the top's GDS have the same MD5 sums
as R9's and the tile's of S2. Then it ran both whole sign-off runs, the own
checks, the hand-off views and the Vt mix. ``runs/signoff.csv`` holds the
figures that it recorded.

.. code-block:: text

   SIGNOFF PASS rtt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1084 s
           fail drop/VDD: 2.4461 % (at most 2), 17.1 mV at u_tile_7 (823.224, 99.63) [open: tool: ...]
           fail drop/VSS: 2.6407 % (at most 2), 18.5 mV at u_tile_2 (238.656, 99.63) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3385 s
           note: the deck ran on 348 of the die's 1740 windows; --seed draws others
           note: 226753 markers lie in 15 rules that stock blocks break too, and are not judged
   SIGNOFF OPEN alloa_rtt (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The own checks in the same run:

.. code-block:: text

   check_floorplan rtt_tile: 19 passed, 0 failed
   check_floorplan alloa_rtt: 56 passed, 0 failed
   alloa_rtt: routed worst setup slack 19.8 ps
   alloa_rtt: routed worst hold slack 9.2 ps
   alloa_rtt: 0 router DRC violations
   build/gate/alloa_rtt/scan_shift: scan shift passed: 37 chains, 3134 cycles
   build/gate/alloa_rtt/reset_x: reset check passed: 200 cycles after 32 of reset
   SS pass     worst setup slack 3.1 at SS
   FF pass     worst hold slack 8.0 at FF
   SS pass     axi_clk mean 542.8 against clk mean 527.8 at the bridge, +14.9, within 30
   FF pass     axi_clk mean 315.8 against clk mean 322.2 at the bridge, -6.3, within 30
   pass VDD: 1.49% (10.4 mV) where the top lands on u_tile_7's pins (858.3240, 98.2820), at most 2.0%
   pass VSS: 1.04% (7.3 mV) at max_length15092 (463.1310, 152.2800), at most 2.0%, tiles' nodes left out
   alloa_rtt: 12 hand-off files, VDD and VSS pins on M9, MANIFEST written
   vt-mix: pass, build/vt_mix.rst written

The tile's figures equal S11's and the top's equal S10's, since the layouts,
the bench and the command are the same. The verdicts are those of release
1.0: the tile signs off, and the top is open on the command's drop at the
tiles' node alone.

Two further DRC draws on R9 (S14, S15)
--------------------------------------

``signoff run signoff/alloa_rtt.toml --only drc --seed 2`` and ``--seed 3``,
each with its own out folder, on the top's layout in the working build,
whose GDS has the same MD5 sum as S13's. Both pass, with no marker outside
the rules that stock blocks break too:

.. code-block:: text

   S14  PASS  drc          3 of 3 items passed, 11098 s
                note: 221058 markers lie in 15 rules that stock blocks break too, and are not judged
   S15  PASS  drc          3 of 3 items passed, 6339 s
                note: 226297 markers lie in 15 rules that stock blocks break too, and are not judged

The command numbers its windows without saying where they lie.
``flow/drc_windows.py`` places each window on the die's grid of 87 by 20
windows by the centre of its markers:

.. csv-table::
   :header: run, windows, AXI column, tiles 0 to 3, hub, tiles 4 to 7

   S13, 348, 15, 90, 168, 75
   S14, 348, 12, 91, 156, 89
   S15, 348, 10, 89, 176, 73

The three draws share 158 to 169 windows pairwise and cover 674 distinct
windows of the die's 1,740 (39%). The draws favour the hub, where the top's
own cells and its SRAMs lie. The other 1,066 windows were not checked. The
run times are long because the two draws ran beside S10 to S13 at a lower
priority.

Release 1.1
===========

Release 1.1 is release 1.0's layout with the result arbiter's ECO on the
top (eco.rst). The tile is not touched.

Clean checkout (S17, S18)
-------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 83d09a8
with an empty build folder, 2,710 s in all (13.7 GB at most), alone on the
machine. It synthesized and routed the tile and the 1.0 base of the top,
checked the base's DEF and GDS against R9's MD5 sums, ran the ECO stage, and
then both whole sign-off runs, the own checks, the hand-off views and the Vt
mix. The tile's DEF and GDS have the MD5 sums of S12 (fdb9a1fa and e57f3634),
so its PASS is on the same GDS as in release 1.0; the top's DEF has R10's
(d16163f9).

.. code-block:: text

   SIGNOFF PASS rtt_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  equiv        6 of 6 items passed, 80 s
   PASS  frozen       7 of 7 items passed, 123 s
   PASS  slack        36 of 36 items passed, 126 s
   PASS  bench        15 of 15 items passed, 168 s
   PASS  rtl          6 of 6 items passed, 172 s
   PASS  gatesim      22 of 22 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 470 s
   OPEN  ir           0 of 2 items passed, 604 s
           fail drop/VDD: 2.4461 % (at most 2), 17.1 mV at u_tile_7 (823.224, 99.63) [open: tool: ...]
           fail drop/VSS: 2.6407 % (at most 2), 18.5 mV at u_tile_2 (238.656, 99.63) [open: tool: ...]
   PASS  lvs          7 of 7 items passed, 745 s
   PASS  mutants      2 of 2 items passed, 1216 s
   PASS  drc          3 of 3 items passed, 1610 s
           note: the deck ran on 348 of the die's 1740 windows; --seed draws others
           note: 226879 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN alloa_rtt (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

The own checks in the same run, all passing:

.. code-block:: text

   cd build/alloa_rtt_base && md5sum --check flow/release_1_0.md5
   final.def: OK
   final.gds: OK
   check_floorplan rtt_tile: 19 passed, 0 failed
   check_floorplan alloa_rtt: 56 passed, 0 failed
   alloa_rtt: routed worst setup slack 20.2 ps
   alloa_rtt: routed worst hold slack 9.2 ps
   alloa_rtt: 0 router DRC violations
   build/gate/alloa_rtt/scan_shift: scan shift passed: 37 chains, 3134 cycles
   build/gate/alloa_rtt/reset_x: reset check passed: 200 cycles after 32 of reset
   SS pass     worst setup slack 3.1 at SS
   FF pass     worst hold slack 8.0 at FF
   SS pass     clk skew 37.5, at most 68.0
   SS pass     axi_clk mean 542.8 against clk mean 527.9 at the bridge, +14.9, within 30
   FF pass     axi_clk mean 315.8 against clk mean 322.2 at the bridge, -6.4, within 30
   pass VDD: 1.49% (10.4 mV) where the top lands on u_tile_7's pins (858.3240, 98.2820), at most 2.0%
   pass VSS: 1.04% (7.3 mV) at max_length15092 (463.1310, 152.2800), at most 2.0%, tiles' nodes left out
   alloa_rtt: 12 hand-off files, VDD and VSS pins on M9, MANIFEST written
   vt-mix: pass, build/vt_mix.rst written

Release bars (S19)
------------------

``signoff run signoff/alloa_rtt.toml --release`` with its own out folder, in
the same checkout after S17 and S18, 1,845 s and 13.8 GB:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 149 s
   FAIL  ir           0 of 2 items passed, 695 s
           fail drop/VDD: 2.4461 % (at most 2), 17.1 mV at u_tile_7 (823.224, 99.63) [open: tool: ...]
           fail drop/VSS: 2.6407 % (at most 2), 18.5 mV at u_tile_2 (238.656, 99.63) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1345 s
   PASS  drc          3 of 3 items passed, 1838 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF FAIL alloa_rtt (not signed off): 30 passed; failed: ir; not applicable: antenna, rebuilt, faults

As in release 1.0 (S10), the one open check, the command's drop at the
tiles' node, fails the run under the release bars; nothing else failed. The
``ir`` row was run again here and reads what it read on R9.

Before and after
----------------

The "before" column is S20: the sign-off command of commit bef3308 (release
1.0), ``--only slack,corners``, on the base layout that the clean checkout
rebuilt (R9's MD5 sums), and ``flow/flat_timing.tcl`` of the same commit on
that layout. The "after" column is S18 and its own checks.

.. csv-table::
   :header: figure, "1.0 (S20)", "1.1 (S18)"

   "setup, func, SS", "+18.1 ps, AXI clear copy to a hit counter", "+18.8 ps, same path"
   "hold, func, SS", "+25.4 ps", "+25.4 ps"
   "setup, func, FF", "+157.7 ps", "+157.8 ps"
   "hold, func, FF", "+7.6 ps, ``s_axi_wdata[30]`` to the scratch register", "+7.6 ps, same path"
   "setup, shift, SS", "+3.50 ns", "+3.49 ns"
   "flat timing, setup at SS", "+3.1 ps (registers +9.7, to outputs +53.4)", "+3.1 ps (registers +9.7, to outputs +52.4)"
   "flat timing, hold at FF", "+8.0 ps (to outputs +11.4)", "+8.0 ps (to outputs +12.0)"
   "drop, the command's tile node", "2.64% VSS, 2.45% VDD (S13)", "2.64% VSS, 2.45% VDD"
   "drop, make check-ir", "1.04% VSS, 1.49% VDD (S13)", "1.04% VSS, 1.49% VDD"
   "power at TT, workload", 474.0 mW, 474.0 mW
   "throughput", 15.964 tests per cycle, 15.964 tests per cycle

The ECO's cells and nets do not lie on any path that sets a worst slack at
either corner; the arbiter's own registers are in eco.rst. The throughput
is the bench's figure for the workload, which is not limited by the order in
which the arbiter serves the tiles.

Mutants and coverage on 1.1: 27 of 30 and 18 of 20 in control caught (bars
85% and 70%), lines 99.78% and branches 99.59%, as in release 1.0. Control
survivor 91 inverts ``|pop`` ahead of ``last_winner``. The top bench sees
the arbiter's order only through the arbiter's own assertion, which the
command's mutant runs of the synthesized design do not carry, so this
mutant survives there. The unit bench of the results path catches the same
edit (``last_winner_held`` in ``make units``); the top bench has no check of
its own that catches it, and that stays a weakness of the top bench.

DRC windows
-----------

``flow/drc_windows.py --eco`` places the ECO's 49 cells (fill left out),
the wiring of its 89 rerouted nets, and that of the 16 further nets whose
wires the router moved (compared with the base's DEF; 105 in all, the
``frozen`` check's count) on the die's grid of 87 by 20 windows. They touch
23 windows, all in the hub. S18 and S19 drew the same 348 windows (15 in the
AXI column, 90 over tiles 0 to 3, 168 in the hub, 75 over tiles 4 to 7, the
same counts as S13's), and both cover all 23:

.. code-block:: text

   ECO: 49 cells, 89 rerouted nets and 16 other nets with changed wires touch 23 windows
   S18: drew 23 of the ECO's 23 windows
   S19: drew 23 of the ECO's 23 windows
   S18 and S19 share 348

The other 1,392 windows of the die were not checked on the 1.1 layout; the
ECO changed no cell or wire in them, and S14 and S15 had drawn further
windows of the 1.0 layout.

Release 1.2
===========

Release 1.2 lays out the tile with its new clock gates and the top anew on
the frozen floorplan (power.rst). Release 1.1 is rebuilt beside it in
``build/release_1_1`` for the frozen checks and ``make check-base``.

Earlier clean checkouts (S28 to S30)
------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit ae333b5
stopped at the tile: its ``rtl`` check could not read the triangle store,
which the RTL wrote as one array and which the check's reader took for a
memory.

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 142 s
   SIGNOFF FAIL rtt_tile (not signed off): 27 passed; failed: rtl; ...

Commit bdfb328 gives each entry of the store its own register in its block.
The next clean clone (commit 08a9e1b) passed the tile (S29, the same layout
as S31 below, DEF 3a6a0b31) and failed the top on one item (S30):

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 142 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ray_valid
   SIGNOFF FAIL alloa_rtt (not signed off): 29 passed; failed: electrical; ...

Repair after the tree had taken out the input buffer of ``ray_valid`` (it
drove a buffer at 6_placed and a NAND2 at 7_cts). Commit 2f5f5ba gives such
a port a buffer again at the end of the tree's and the global route's
repairs (R22). The tile's layout did not change.

Clean checkout (S31, S32)
-------------------------

``make -j2 route-rtt_tile views-rtt_tile route-alloa_rtt release-1-1`` and
then ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit
2f5f5ba with an empty build folder. The layouts and the rebuild of release
1.1 took 251 s. They gave the tile of R20 (DEF 3a6a0b31, GDS 17f7efb5) and
the top of R22 (DEF c9acfb31, GDS 2ee0bfe2), the same files as the working
build, and ``make check-base`` found R9's and R10's MD5 sums on the rebuilt
releases 1.0 and 1.1.

The tile's whole run:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 186 s
   PASS  rtl          6 of 6 items passed, 585 s
           note: not a full proof: 6 of 34600 compare points rest on 20000 random cycles (g_tester[1].u_tester.negative_9, g_tester[1].u_tester.numerator_11[38], g_tester[0].u_tester.bound_8[0][18] and 3 more)
   PASS  gatesim      22 of 22 items passed, 604 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  power        3 of 3 items passed, 858 s
   PASS  ir           2 of 2 items passed, 912 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS rtt_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Six compare points of the ``rtl`` check rest on random runs rather than a
proof; four of them are registers behind the new stage gates. The flow's own
equivalence proof (``make equivalence``) covers the whole routed netlist.

The top's first run in this checkout was killed by the kernel for memory
149 s in, while the tile's release run and a run of CI on another clone went
beside it (``dmesg``: out of memory, a 7 GB Python process). It was started
again with the same command line (S32):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 140 s
   PASS  electrical   13 of 13 items passed, 147 s
   PASS  slack        36 of 36 items passed, 150 s
   PASS  rtl          6 of 6 items passed, 210 s
   PASS  bench        15 of 15 items passed, 214 s
   PASS  gatesim      22 of 22 items passed, 290 s
   PASS  power        4 of 4 items passed, 562 s
           note: each rtt_tile counts with the 29.63 mW of its own run
   PASS  ir           2 of 2 items passed, 733 s
           drop/VDD 1.5339 % (at most 2), 10.7 mV at u_tile_7 (823.224, 99.63)
           drop/VSS 1.6557 % (at most 2), 11.6 mV at u_tile_2 (238.656, 99.63)
   PASS  mutants      2 of 2 items passed, 1474 s
   PASS  drc          3 of 3 items passed, 2094 s
           note: the deck ran on 348 of the die's 1740 windows; --seed draws others
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS alloa_rtt: 30 passed; not applicable: antenna, rebuilt, faults, record

The top draws 333.3 mW (S32; 1.1: 474.0), setup slack at SS is +14.5 ps
and hold slack at FF +3.5 ps. Mutants: 27 of 30 and 17 of 20 in control
(bars 85% and 70%). The new control survivor 91 holds the exact unit's
product gate open, which only loads the products on more cycles and changes
no output. ``signoff/pending`` is empty, and ``ir`` passes at the
command's tile node with the tile at 29.63 mW.

The own checks of ``make signoff`` ran in the same build while S32 was
stopped, so ``make check-ir`` and ``make power-report``, which read the
top's run, ran again after S32. All passed:

.. code-block:: text

   final.def: OK   final.gds: OK   (the rebuilt 1.0 base)
   rtt_tile/final.def: OK ... alloa_rtt/final.gds: OK   (the rebuilt 1.1)
   check_floorplan rtt_tile: 19 passed, 0 failed
   check_floorplan alloa_rtt: 56 passed, 0 failed
   rtt_tile: routed worst setup slack 9.7 ps, hold 6.6 ps, 0 router DRC violations
   alloa_rtt: routed worst setup slack 14.0 ps, hold 8.1 ps, 0 router DRC violations
   build/gate/rtt_tile/scan_shift: scan shift passed: 4 chains, 3134 cycles
   build/gate/alloa_rtt/scan_shift: scan shift passed: 37 chains, 3134 cycles
   build/gate/rtt_tile/reset_x: reset check passed: 200 cycles after 16 of reset
   build/gate/alloa_rtt/reset_x: reset check passed: 200 cycles after 32 of reset
   SS pass     worst setup slack 9.3 at SS      (flat timing)
   FF pass     worst hold slack 4.3 at FF
   SS pass     clk skew 28.5, at most 68.0      (the top)
   SS pass     axi_clk mean 525.5 against clk mean 513.1 at the bridge, +12.4, within 30
   FF pass     axi_clk mean 304.7 against clk mean 312.6 at the bridge, -7.9, within 30
   pass VDD: 0.99% (6.9 mV) at clkbuf_leaf_7__06807_, at most 2.0%, tiles' nodes left out
   pass VDD: 0.93% (6.5 mV) where the top lands on u_tile_7's pins, at most 2.0%; the command's tile node reads 1.53% (10.7 mV)
   pass VSS: 1.20% (8.4 mV) at rebuffer6670, at most 2.0%, tiles' nodes left out
   pass VSS: 0.63% (4.4 mV) where the top lands on u_tile_3's pins, at most 2.0%; the command's tile node reads 1.65% (11.5 mV)
   alloa_rtt: 12 hand-off files, VDD and VSS pins on M9, MANIFEST written
   rtt_tile: 12 hand-off files, VDD and VSS pins on M5, MANIFEST written
   vt-mix: pass, build/vt_mix.rst written

Release bars (S33, S34)
-----------------------

``signoff run signoff/rtt_tile.toml --release`` in the same checkout, with
its own out folder, 998 s (S33):

.. code-block:: text

   SIGNOFF PASS rtt_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The top's release run was first started beside S32 and stopped by a
memory guard after 852 s, to keep S32 alive; it was started again alone
after S32 (S34), 1760 s:

.. code-block:: text

   SIGNOFF PASS alloa_rtt: 31 passed; not applicable: antenna, rebuilt, faults


DRC windows of the tile
-----------------------

``make drc-seeds-rtt_tile SEEDS="1 ... 16"`` drew sixteen draws of the 1.2
tile's windows (DEF 3a6a0b31, GDS 17f7efb5), four at a time, 736 to 1,208 s
each. Every draw passed, with 12,500 to 14,000 markers in the rules that
stock blocks break too. From ``build/rtt_tile/reports/drc_windows.txt``:

.. code-block:: text

   seed1: 36 new, 36 distinct so far       seed9: 5 new, 141 distinct so far
   seed2: 27 new, 63 distinct so far       seed10: 6 new, 147 distinct so far
   seed3: 18 new, 81 distinct so far       seed11: 4 new, 151 distinct so far
   seed4: 19 new, 100 distinct so far      seed12: 1 new, 152 distinct so far
   seed5: 9 new, 109 distinct so far       seed13: 1 new, 153 distinct so far
   seed6: 12 new, 121 distinct so far      seed14: 1 new, 154 distinct so far
   seed7: 6 new, 127 distinct so far       seed15: 2 new, 156 distinct so far
   seed8: 9 new, 136 distinct so far       seed16: 0 new, 156 distinct so far
   all runs: 156 distinct windows of 160
   unchecked: 4 windows: 2 in the south third, 0 in the middle third, 2 in the north third
     0,3  x 0.000 to 9.531 um, y 29.241 to 38.988 um
     4,5  x 38.124 to 47.655 um, y 48.735 to 58.482 um
     7,13  x 66.717 to 76.248 um, y 126.711 to 136.458 um
     4,16  x 38.124 to 47.655 um, y 155.952 to 165.699 um

The four windows that no draw reached were not checked on the 1.2 tile.
The draw favours windows with more signal wire, and later seeds added
fewer and fewer. Windows are placed on the grid by the centre of their
markers, since the command names them only by number.

Release 1.3
===========

Release 1.3 is the 1.6 GHz grade: ``clk`` at 625 ps, ``axi_clk`` at
1,250 ps (speed.rst). Release 1.2 is rebuilt beside it in
``build/release_1_2`` for the frozen checks and ``make check-base``.

Clean checkout (S59, S60)
-------------------------

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a fresh clone of
commit 2ac42bf with an empty build folder, 7,868 s in all. It laid out the
tile of R27 (DEF 2095ecd0, GDS 9d22c34d) and the top of R43 (DEF b6cfc06b,
GDS 76ee409b), the same files as the working build, rebuilt release 1.2, and
``make check-base`` found release 1.2's MD5 sums on its tile and top.

The tile's whole run (S59):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 336 s
   PASS  slack        30 of 30 items passed, 322 s
   PASS  drc          3 of 3 items passed, 1089 s
   PASS  rtl          6 of 6 items passed, 1207 s
           note: not a full proof: 4 of 34600 compare points rest on 20000 random cycles (g_tester[0].u_tester.bound_8[0][18], ...)
   PASS  mutants      2 of 2 items passed, 1217 s
           note: survivor 8 (all): rtl/rtt_exact_divide.sv:27: bit 0 of a constant inverted in 'count = 7'(96 - i);' ...
           note: survivor 99 (control): rtl/rtt_tile_stream.sv:229: g_tester[0].u_tester.rst_n stuck at 1 in 'if (!rst_n) begin' ...
           note: survivor 105 (control): rtl/rtt_exact.sv:642: 'mul_valid && !(phase[0] || ... || phase[4])' stuck at 1 ...
   PASS  power        3 of 3 items passed, 1483 s
   PASS  clocks       10 of 10 items passed, 1567 s
   PASS  ir           2 of 2 items passed, 1582 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=33.03 period_ns=0.625 setup_slack_ns=0.005354 hold_slack_ns=0.004901 ...
   SIGNOFF PASS rtt_tile: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The top's whole run (S60):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 301 s
   PASS  slack        36 of 36 items passed, 389 s
   PASS  power        4 of 4 items passed, 1199 s
           note: each rtt_tile counts with the 33.03 mW of its own run
   PASS  ir           2 of 2 items passed, 1739 s
           drop/VDD 1.7097 % (at most 2), 12 mV at u_tile_7 (823.224, 99.63)
           drop/VSS 1.8456 % (at most 2), 12.9 mV at u_tile_2 (238.656, 99.63)
   PASS  mutants      2 of 2 items passed, 1832 s
           note: survivors 1, 18, 20, 22 (all) and 91, 92, 102 (control)
   PASS  clocks       16 of 16 items passed, 3036 s
           port_skew/func/SS/clk: 0.018378 ns (at most 0.03125), u_results.u_hit_output.head[17]$_DFFE_PP_/CLK at 0.541, mean 0.5226
   PASS  drc          3 of 3 items passed, 5157 s
           note: the deck ran on 348 of the die's 1740 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
           period_ns 0.625 (at most 0.625); period_axi_clk_ns 1.25 (at most 1.25); power_mw 368.2 (at most 377.7)
   figures: ... power_mw=368.2 period_ns=0.625 setup_slack_ns=0.00737 hold_slack_ns=0.007872 ...
   SIGNOFF PASS alloa_rtt: 30 passed; not applicable: antenna, rebuilt, faults, record

The tile draws 33.03 mW on the workload at 625 ps (goal 33.9; 1.2: 29.63)
and the top 368.2 mW (goal 377.7; 1.2: 333.3). Setup slack at SS is +5.4 ps
at the tile and +7.4 ps at the top, hold slack at FF +4.9 ps and +7.9 ps.
Mutants: tile 29 of 30 and 18 of 20 in control, top 26 of 30 and 17 of 20
(bars 85% and 70%); each survivor is a row of the specification's
"Surviving mutants", "Release 1.3". The command's lumped tile node reads
1.85% on VSS and 1.71% on VDD (1.2: 1.66% and 1.53%), under the 2%, with the
tile at 33.03 mW. ``signoff/pending`` is empty.

The own checks of ``make signoff`` in the same build, all passed:

.. code-block:: text

   rtt_tile/final.def: OK ... alloa_rtt/final.gds: OK   (the rebuilt 1.2)
   check_floorplan rtt_tile: 19 passed, 0 failed
   check_floorplan alloa_rtt: 56 passed, 0 failed
   rtt_tile: routed worst setup slack 1.0 ps, hold 5.5 ps, 0 router DRC violations
   alloa_rtt: routed worst setup slack 6.3 ps, hold 7.9 ps, 0 router DRC violations
   build/gate/rtt_tile/scan_shift: scan shift passed: 4 chains, 3134 cycles
   build/gate/alloa_rtt/scan_shift: scan shift passed: 37 chains, 3134 cycles
   build/gate/rtt_tile/reset_x: reset check passed: 200 cycles after 16 of reset
   build/gate/alloa_rtt/reset_x: reset check passed: 200 cycles after 32 of reset
   SS pass     worst setup slack 5.2 at SS        (flat timing)
   FF pass     worst hold slack 6.5 at FF
   SS pass     axi_clk mean 526.9 against clk mean 518.3 at the bridge, +8.6, within 30
   FF pass     axi_clk mean 311.1 against clk mean 310.2 at the bridge, +0.9, within 30
   pass VDD: 1.07% (7.5 mV) at hold37905 (449.1450, 184.9500), at most 2.0%, tiles' nodes left out
   pass VSS: 1.46% (10.2 mV) at u_stream.u_leaf_buffer.g_bank\[0\].data_register\[65\]$_DFF_P_, at most 2.0%, tiles' nodes left out
   rtt_tile: 12 hand-off files, VDD and VSS pins on M5, MANIFEST written
   vt-mix: tile 8.8% SLVT, 59.7% RVT; top 8.7% SLVT, 59.7% RVT after recovery (runs/vt-mix.rst)

``make power-report`` on S59 and S60 gives the tile clock 4.72, registers
13.80, logic 14.41 and leakage 0.09 mW (1.2: 4.34, 12.12, 13.11, 0.06), and
the top's own cells and memories 104.0 mW: clock 5.55, registers 9.94,
logic 12.71, memories 74.39, leakage 1.38 (1.2: 4.94, 8.89, 10.83, 70.3,
1.35); the eight tiles 264.2 mW (1.2: 237.1).

Release bars (S61)
------------------

``signoff run signoff/alloa_rtt.toml --release --seed 4`` in the same
checkout (the rule ``make release-alloa_rtt SEED=4`` of commit e080130),
so that its DRC would draw other windows. The seed also draws other mutants,
and that draw failed the bar:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2102 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
           note: survivor 4 (all): rtl/rtt_exact_divide.sv:181: u_tile_5.u_exact.u_divide.residual_sum[7] stuck at 1
           note: survivor 9 (all): rtl/alloa_retire.sv:106: bit 3 of 'done_group[(i + 1) % GROUPS]' inverted
           note: survivor 12 (all): rtl/rtt_ray_registers.sv:49: u_tile_3.u_rays.load_tester inverted
           note: survivor 24 (all): rtl/alloa_hit_table.sv:34: u_results.u_hit_table.u_bank_1.read_enable stuck at 1
           note: survivor 25 (all): rtl/alloa_leaf_buffer.sv:134: ...g_part[4].record_null stuck at 0
           note: survivor 93 (control): rtl/rtt_exact_divide.sv:175: the divide gate's term stuck at 1
           note: survivor 104 (control): rtl/rtt_exact.sv:80: 'phase[3] && rnd_valid' stuck at 1 in the stall
           note: survivor 109 (control): rtl/alloa_leaf_reader.sv:277: u_stream.u_leaf_reader.window[353] stuck at 0
   PASS  drc          3 of 3 items passed, 4642 s
   SIGNOFF FAIL alloa_rtt (not signed off): 30 passed; failed: mutants

The failure stays as run. Unit-bench mutants now catch 9
(``done_group_bit3``, result side), 12 (``load_tester_inverted``, tile), 93
(``divide_on_run``) and 104 (``stall_on_out_valid``, both exact unit); 24
is of the kind of the specification's surviving mutant 22; 4, 25 and 109
have no test and were not analysed. The tile's release bars were not run.

Release bars of the tile (S62)
------------------------------

``signoff run signoff/rtt_tile.toml --release --seed 5 -j 3 --out
build/signoff/rtt_tile.release`` (the rule ``make release-rtt_tile SEED=5``
with three threads) in the same checkout, brought to commit 130bac9, whose
changes since 2ac42bf are records and unit tests only, so the build's
layout stood (DEF 2095ecd0, GDS 9d22c34d). 4,651 s:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 4376 s
   PASS  mutants      2 of 2 items passed, 4651 s
           note: survivor 102 (control): rtl/rtt_replay_queue.sv:69: u_queue.space_kept[2] stuck at 1 in
                 'push ? space_pushed[T] : space_kept[T]', in the logic of u_queue.space_next
   SIGNOFF PASS rtt_tile: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

Its figures are S59's: power 33.03 mW, setup +5.4 ps, hold +4.9 ps, skew
21.4 ps, port registers 9.5 ps, the drop 0.45%. Seed 5's draw caught all
mutants and 19 of 20 in control (95%). The survivor holds the replay queue's
next-cycle space flag high whenever the verdict does not push, so ``room``
rises while the queue is too full for two replays; the tile unit bench's
check that ``room`` is exactly the free space catches it
(``space_next_kept_stuck`` in ``tests/unit/tile/mutants.py``, run alone).

Release 1.2's clocks (S63, S64)
-------------------------------

``make at-680-LEVEL`` (``CLOCK_PERIOD=680 signoff run ... --only
slack,clocks``): the tile's in the working build, whose layout files have
the same MD5 sums as the clean checkout's, and the top's in the clean
checkout. The written figures show the period that the SDC read:

.. code-block:: text

   tile: PASS slack 30 of 30, clocks 10 of 10; period_ns=0.68 setup_slack_ns=0.060354 hold_slack_ns=0.004901
   top:  PASS slack 36 of 36, clocks 16 of 16; period_ns=0.68 setup_slack_ns=0.06237 hold_slack_ns=0.007872

The 1.3 views therefore serve the 1.47 GHz part too.

DRC windows of release 1.3
--------------------------

Every draw passed. The top, from ``flow/drc_windows.py --level alloa_rtt
--coverage`` over S60, S61 (seed 4), a draw of seed 5 in the working build
(S69, 11,008 s) and ``make drc-seeds-alloa_rtt SEEDS="2 3 6 7" DRC_RUNS=4
DRC_JOBS=3`` (S70 to S73, four at a time with three threads each, 11,382 to
11,435 s, nothing else heavy beside them), all on the same layout (DEF
b6cfc06b, GDS 76ee409b):

.. code-block:: text

   S60: 348 new, 348 distinct so far
   S61: 187 new, 535 distinct so far
   seed5: 140 new, 675 distinct so far
   seed2: 129 new, 804 distinct so far
   seed3: 96 new, 900 distinct so far
   seed6: 88 new, 988 distinct so far
   seed7: 67 new, 1055 distinct so far
   all runs: 1055 distinct windows of 1740
   unchecked: 685 windows: 27 in the AXI column, 323 in the tiles 0 to 3, 37 in the hub, 298 in the tiles 4 to 7

Six further seeds were drawn beside the whole run's draw (4, 5, 2, 3, 6, 7).
Each draw takes about three hours of the machine's cores, and the last
still added 67 windows; further draws were not run, for the time left in
the session. Of the 685 windows that no draw reached, 37 lie in the hub, 27
in the AXI column and 621 over the tiles, where the tile's own draws below
check the tile's layout.

The tile, over S59, seeds 1 to 4 (S65 to S68), S62 (seed 5) and ``make
drc-seeds-rtt_tile`` with seeds 6 and 7 (S74, S75: 1,820 and 1,860 s, two
threads each), 8 to 11 (S76 to S79: 1,117, 1,030, 861 and 1,004 s, three
threads, one at a time) and 12 and 13 (S80, S81: 899 and 869 s, three
threads each), on DEF 2095ecd0, GDS 9d22c34d:

.. code-block:: text

   S59: 36 new, 36 distinct so far         seed7: 4 new, 130 distinct so far
   seed1: 27 new, 63 distinct so far       seed8: 8 new, 138 distinct so far
   seed2: 21 new, 84 distinct so far       seed9: 4 new, 142 distinct so far
   seed3: 11 new, 95 distinct so far       seed10: 6 new, 148 distinct so far
   seed4: 13 new, 108 distinct so far      seed11: 3 new, 151 distinct so far
   S62: 8 new, 116 distinct so far         seed12: 1 new, 152 distinct so far
   seed6: 10 new, 126 distinct so far      seed13: 0 new, 152 distinct so far
   all runs: 152 distinct windows of 160
   unchecked: 8 windows: 3 in the south third, 2 in the middle third, 3 in the north third
     0,3  x 0.000 to 9.531 um, y 29.241 to 38.988 um
     0,5  x 0.000 to 9.531 um, y 48.735 to 58.482 um
     2,5  x 19.062 to 28.593 um, y 48.735 to 58.482 um
     2,9  x 19.062 to 28.593 um, y 87.723 to 97.470 um
     0,12  x 0.000 to 9.531 um, y 116.964 to 126.711 um
     7,13  x 66.717 to 76.248 um, y 126.711 to 136.458 um
     3,16  x 28.593 to 38.124 um, y 155.952 to 165.699 um
     4,16  x 38.124 to 47.655 um, y 155.952 to 165.699 um

The last three draws added one window between them, so the tile's draws
stopped there. The 8 tile windows and 685 top windows listed above were not
checked on release 1.3.

Release 1.3, further draws
==========================

These runs read the
layouts of release 1.3 from the same build folders: tile DEF 2095ecd0, GDS
9d22c34d; top DEF b6cfc06b, GDS 76ee409b.

Mutant draws of seeds not drawn before (S84 to S86)
---------------------------------------------------

``signoff run signoff/LEVEL.toml --only mutants --seed N -j 3`` on the 1.3
bench's eleven runs, to see what further draws leave: top seed 1 (S84, PASS,
26 of 30 and 17 of 20, 1,755 s), top seed 8 (S85, FAIL, 24 of 30 and 18 of
20, 1,944 s), tile seed 14 (S86, PASS, 28 of 30 and 19 of 20, 394 s). Their
survivors are in runs/bench.rst, "Draws not made before", with what the run
``directed`` now does to each. These are partial runs and sign off nothing.
A check of the bench with its first six parts (S87, ``--only
lock,design,bench,coverage``) passed, with coverage unchanged.

DRC windows of the 1.3 layouts, further draws
---------------------------------------------

``make drc-seeds-alloa_rtt SEEDS="10 11" DRC_RUNS=2 DRC_JOBS=3`` (S82, S83:
10,545 and 10,636 s) and ``make drc-seeds-rtt_tile`` with seeds 15 to 18
(S90 to S93, two at a time, 897 to 1,072 s) and 19 to 22 (S94 to S97, one at
a time), every draw clean. ``flow/drc_windows.py`` now also counts the nine
channels between the columns, and with ``--wire`` ranks the windows by the
signal wire of the routed DEF. The top, over the nine draws:

.. code-block:: text

   S60 ... seed7: 1055 distinct (as above)
   seed10: 348 windows, 348 placed: 6 in the AXI column, 70 in the channels, 63 in the tiles 0 to 3, 157 in the hub, 52 in the tiles 4 to 7
   seed10: 77 new, 1132 distinct so far
   seed11: 348 windows, 348 placed: 7 in the AXI column, 76 in the channels, 62 in the tiles 0 to 3, 146 in the hub, 57 in the tiles 4 to 7
   seed11: 71 new, 1203 distinct so far
   all runs: 1203 distinct windows of 1740
   unchecked: 537 windows: 13 in the AXI column, 20 in the channels, 245 in the tiles 0 to 3, 21 in the hub, 238 in the tiles 4 to 7
   signal wire by fifths of the 1740 windows, and how often the 9 runs drew them:
     fifth 1: 0 to 84 um, drawn 9.1% of the time, 140 never drawn
     fifth 2: 85 to 220 um, drawn 9.4% of the time, 143 never drawn
     fifth 3: 220 to 285 um, drawn 11.3% of the time, 127 never drawn
     fifth 4: 285 to 450 um, drawn 15.1% of the time, 111 never drawn
     fifth 5: 452 to 4095 um, drawn 55.1% of the time, 16 never drawn

The draw favours windows with much signal wire: the fifth with the most
(the hub and the channels) is drawn in more than half of the draws, the rest
in 9 to 15%. Of the 537 windows left, 521 lie in the four lower fifths,
nearly all over the tiles, where the top's own wiring is thin. At about 10%
a draw, each further draw would add about 50 windows (the last two added 77
and 71), and covering them all would take some 60 draws of about three hours
each, so no further top draws were run. The windows over the tiles hold the
tile's own layout, which the tile's draws check.
