==============
Power analysis
==============

Release 1.1 drew 474.0 mW at the top and 47.26 mW in each tile on the top
bench's workload at TT (S18, S17). This record says where that power went,
what release 1.2 changed for it, and what each change saved.

Method
======

Every figure is the sign-off command's power check: the run ``workload`` of
the bench, in mode ``func`` at TT, on the routed netlist with extracted
wires, at 1.47 GHz. The bench and the run are those of release 1.1, so each
layout below is measured on the same activity. ``flow/power_report.py``
(``make power-report``) splits a run's instance table by group and by unit.
Cells that lost their module's name in synthesis count with the unit of the
cells that they drive, and repeaters into a tile with the unit that drives
them. The memories carry the specification's fixed ``macro_mw`` on top of
their Liberty power, and at the top each tile counts with the figure of its
own run, both as the command adds them.

"Clock pins held off" is the share of a unit's register clock pins that its
gates keep still, averaged over the registers and the workload. A register
word's loads per cycle are its clock pin's edges against the root clock's.

Release 1.1 was rebuilt from commit 6f2e101 on this machine with its MD5
sums (tile DEF fdb9a1fa, top DEF d16163f9) and run again whole: S21 (tile)
and S22 (top) read 47.26 and 474.0 mW, as S17 and S18 did.

Release 1.1
===========

Tile
----

The tile's 47.26 mW by group (S21):

.. csv-table::
   :header: group, mW, share

   clock network, 7.18, 15.2%
   registers, 20.67, 43.7%
   combinational, 19.35, 40.9%
   leakage, 0.06, 0.1%

And by unit. The multiply trees are each tester's shear, edge, numerator and
limit products with their carry-save registers.

.. csv-table::
   :header: unit, mW, registers, combinational, register clock pins, held off

   tester 0 multiply trees, 8.06, 3.25, 4.80, "1,191", 5.9%
   tester 1 multiply trees, 8.20, 3.31, 4.88, "1,191", 5.9%
   tester 0 other, 5.27, 2.77, 2.47, 987, 5.8%
   tester 1 other, 5.32, 2.79, 2.50, 987, 5.8%
   clock network, 7.06, , , ,
   stream, 6.21, 5.34, 0.82, "1,968", 4.8%
   exact unit, 5.94, 2.32, 3.58, "1,804", 57.8%
   replay queue, 0.76, 0.51, 0.25, "2,402", 98.8%
   results, 0.33, 0.32, 0.01, 188, 0.0%
   ray registers, 0.10, 0.06, 0.03, 792, 96.2%

The testers' stages load on 94.1% of cycles, which is the broadcast's valid
rate: every slot held a live ray through the whole workload, so no tester
ever idled on an empty slot and that gate had nothing to save.

The widest words that load while nothing reads what they load:

.. csv-table::
   :header: register words, bits, loads per cycle, read, mW

   "tester stages 9 to 11 (``edge_9`` to ``numerator_11``), each tester", 695, 0.941, "on 3% of loads: ``settled_9`` is high for 97% of the pairs", "1.9 per tester, with the numerator and limit trees behind them"
   "stream triangle stages 1 to 10 (``g_stage[k].tri_q``)", "1,600", 0.941, "only at the verdict of an entry with a replay, 4% of entries", 4.3
   "exact unit operand, product and accumulator stages", 458, 0.953, "in the multiply turn, on 63% of cycles (``mul_valid``)", 1.2
   "replay queue entries (``tri_q``, ``ray_q``), D pins", "2,384", 0.005, "loads are rare, but the stream's last stage toggled their inputs every cycle", 0.45

Top
---

The top's 474.0 mW by group (S22). The tiles and the memories are macros.

.. csv-table::
   :header: group, mW, share

   clock network, 4.86, 1.0%
   registers, 8.66, 1.8%
   combinational, 10.79, 2.3%
   "macros: eight tiles", 378.08, 79.8%
   "macros: ten SRAMs, Liberty and ``macro_mw``", 70.27, 14.8%
   leakage, 1.35, 0.3%

.. csv-table::
   :header: unit, mW, of which memories, register clock pins, held off

   eight tiles (47.26 each), 378.08, ,
   leaf buffer with its six SRAMs, 39.80, 36.99, 796, 75.9%
   hit table with its two register files, 21.26, 20.85, 1, 0.0%
   ray buffer with its two SRAMs, 12.72, 12.44, 0,
   broadcast repeaters, 5.19, , ,
   clock tree, 4.77, , ,
   "leaf reader, leaf input and groups", 3.84, , "1,280", 23.0%
   result inputs, 1.94, , 936, 0.0%
   broadcast registers, 1.55, , 353, 5.3%
   ray loader and input, 1.63, , 696, 72.4%
   arbiter and commit, 1.41, , 593, 0.0%
   "results, other", 0.97, , 427, 0.0%
   counters, 0.42, , 326, 45.8%
   AXI, 0.22, , 174, 37.9%

Four fifths of the top's figure is the tiles, and the top's own logic draws
under a tenth of what its memories do. The memories' power is their Liberty
figures and the specification's fixed ``macro_mw``, so the layout can't
change it. The broadcast already loads only valid, non-null triangles and
its wires carry a new triangle on 94% of cycles; its repeaters and those of
the ray loads draw 5.4 mW.

Fixes
=====

All four fixes were planned from the tables above before the next layout.
Each was measured on a tile laid out on its own, in the order below, by the
whole flow and a power-only run of the sign-off command.

Tester
------

A pair that the edge signs settle in cycle 8 leaves stages 9 to 11 with
nothing to do: their results feed only the cull in cycle 12, which a settled
pair skips. The gates of stages 9, 10 and 11 now open on ``valid & ~settle``
of the stage before (the settle term is the cycle-8 signs, registered as
``settled_9``), and the three settled bits run on the free clock so that
they still follow every pair. With the stage-9 registers still, the
numerator and limit trees behind them stand still too. ``numerator_rows_10``
loads on 1.9% of cycles instead of 94.1% (R11).

Stream
------

The verdict reads an entry's triangle only to push it into the replay queue
with a replay. The ten shifting stages became a ring of ten registers of
160 bits, each written once, when some tester works on the entry, and read
at the verdict from the place that is written next, which holds the entry of
ten cycles before. The read is zero without a replay, so the queue's inputs
stay still: its entries' D pins went from 0.455 to 0.038 toggles per bit and
cycle. The ring loads 0.094 of its words per cycle.

Exact unit
----------

The unit runs while any of its three turns holds a replay, and its operand,
product, shear-base and accumulator registers loaded on every running cycle.
Four gates now open for the multiply turn only, each shifted by its stage's
place in the pipeline, with the last products and sums of T in phases 0 and
1 of the next turn under ``div_valid``. The accumulator loads on 51% of
cycles instead of 95%.

Layout
------

Power recovery in the tile's repair after placement (``recover_power 100``,
as the top has it) was tried on the tester and stream fixes: 31.31 mW
against 31.26 without it (R13 against R12), so it stays off. The clock tree
is the same build as in release 1.1; with more of its sinks held off its
power fell from 7.06 to 4.28 mW without any change to it.

.. csv-table::
   :header: layout, change, tile mW, saving, runs

   release 1.1, , 47.26, , "S21 (R11 base: S17)"
   R11, tester stage gates, 36.98, 10.28, S23
   R12, and the stream's triangle ring, 31.26, 5.73, S24
   R13, "and power recovery in the tile (not kept)", 31.31, -0.06, S25
   R14, "R12 and the exact unit's gates: release 1.2", 29.61, 1.65, S26

Release 1.2
===========

Tile
----

The first clean run of the release (S28) stopped in the ``rtl`` check, whose
reader took the triangle ring, written as one array, for a memory. Each
entry now keeps its register in its own block (commit bdfb328), which
changes no function but gives a new layout (R20). The release's tile draws
29.63 mW (S29), 37.3% below release 1.1 and 0.02 mW off R14:

.. csv-table::
   :header: group, "1.1 (S21), mW", "1.2 (S29), mW"

   clock network, 7.18, 4.34
   registers, 20.67, 12.12
   combinational, 19.35, 13.11
   leakage, 0.06, 0.06
   all, 47.26, 29.63

.. csv-table::
   :header: unit, "1.1, mW", "1.2, mW", held off in 1.2

   tester 0 multiply trees, 8.06, 5.13, 42.1%
   tester 1 multiply trees, 8.20, 5.22, 42.1%
   tester 0 other, 5.27, 3.66, 34.8%
   tester 1 other, 5.32, 3.69, 34.8%
   clock network, 7.06, 4.25,
   exact unit, 5.94, 4.24, 70.3%
   stream, 6.21, 2.74, 73.6%
   replay queue, 0.76, 0.26, 98.8%
   results, 0.33, 0.33, 0.0%
   ray registers, 0.10, 0.10, 96.2%

What is left is the work itself: the testers' shear and edge stages load on
every broadcast entry, since every slot holds a live ray, and those stages
decide the cull. The stream's input register still loads every cycle, since
its gate would take its enable from the pins (specification, "RTL freeze").

Top
---

333.3 mW (S32), 29.7% below release 1.1. The tiles account for 141.0 mW of
the 140.7 mW saved; the top's own cells and memories draw 96.2 mW against
95.9 in release 1.1, from its new layout.

.. csv-table::
   :header: group, "1.1 (S22), mW", "1.2 (S32), mW"

   clock network, 4.86, 4.94
   registers, 8.66, 8.89
   combinational, 10.79, 10.83
   "macros: eight tiles", 378.08, 237.06
   "macros: ten SRAMs, Liberty and ``macro_mw``", 70.27, 70.26
   leakage, 1.35, 1.35
   all, 474.0, 333.3

.. csv-table::
   :header: unit, "1.1, mW", "1.2, mW"

   eight tiles, 378.08, 237.06
   leaf buffer with its six SRAMs, 39.80, 40.02
   hit table with its two register files, 21.26, 21.26
   ray buffer with its two SRAMs, 12.72, 12.73
   broadcast repeaters, 5.19, 4.79
   clock tree, 4.77, 4.84
   "leaf reader, leaf input and groups", 3.84, 3.85
   result inputs, 1.94, 1.95
   broadcast registers, 1.55, 1.72
   ray loader and input, 1.63, 1.79
   arbiter and commit, 1.41, 1.38

No change was made for the top's own power. Its logic draws under a tenth
of what its memories do, and the memories' figure is fixed by their views
and the specification.

Clock latency and the top
-------------------------

The new tile's tree gives its registers a mean insertion delay of 246 ps at
SS against 235 ps in release 1.1 (``flow/report_clocks.tcl``), from a
different sink placement, not from a change of settings. Under the kept 1.1
top the tiles' registers then clock later than the top's tree was balanced
for, and flat timing failed on the top's input paths (``leaf_data``,
``hit_ready``), whose budgets count from the mean arrival over all
registers. Trial layouts of the tile gave:

.. csv-table::
   :header: tile layout, mean insertion at SS, "flat setup under the kept 1.1 top"

   release 1.1, 235.4 ps, +3.1 ps
   "R13 (recovery, clusters of 24)", 255.5 ps, -16.0 ps
   "R15 (tester and stream, recovery, clusters of 20)", 243.3 ps, -5.3 ps
   "R16 (release 1.2 RTL, recovery, clusters of 20)", 249.2 ps, -10.8 ps
   "R17 (release 1.2 RTL, recovery, clusters of 16)", 236.1 ps, "-17.1 ps (broadcast into tile 0)"
   "R14 (release 1.2, clusters of 24)", 246.2 ps, -4.6 ps

Smaller clusters brought the mean back, but not the single paths of the
interface, which follow the tile's hold buffers on its inputs. The top was
therefore laid out anew on its frozen floorplan, so that its tree balances
the tiles' insertion delay as their views give it. A trial top on the R16
tile (R18) passed flat timing at +10.9 ps, the top on the R14 tile (R19) at
+1.7 ps, and the release's top on the R20 tile (R21), whose registers see
231.3 ps, at +9.3 ps setup and +6.6 ps hold (``make flat-timing``).
