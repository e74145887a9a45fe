=============================
Clock trees and routing
=============================

Both levels were taken from placement through clock trees, global and
detailed routing, fill and the GDS, with repair at the slow corner (SS) for
setup and the fast corner (FF) for hold in every stage from the tree on. The
tile's views for the top are written from the routed tile, one corner to a
session. Slack below is from the flow's own timing (build/LEVEL/reports), with
the slow and fast corner loaded together; the sign-off figures are in
signoff.rst.

Tile (R1)
=========

The first tree left one path short, from the port ``bc_null`` to the enable
of the clock gate in front of the tile's input register:

.. code-block:: text

   Startpoint: bc_null (input port clocked by clk)
   Endpoint: u_stream.u_input_gate.u_icg (rising clock gating-check end-point clocked by clk)
    400.00  683.45 v input external delay
     0.80  756.23 ^ u_stream.u_input_gate.u_icg/ENA (ICGx1_ASAP7_75t_SL)
     1.80  800.37 ^ u_stream.u_input_gate.u_icg/CLK (ICGx1_ASAP7_75t_SL)
    -13.30   slack (VIOLATED)

The gate is clocked 117 ps before the mean register arrival, from which the
port budget counts, so a port path into its enable loses that much. It was
the only failing end. We dropped the gate: the tile's input register now
loads every cycle, which costs little because the broadcast is valid in
nearly every cycle of a workload. With that change (commit 4d6cc5d) the tile
routed on the first attempt.

.. csv-table::
   :header: stage, setup ps, hold ps, note

   placed (ideal clocks), +15.3, ,
   clock tree, +11.3, +7.2, insertion 252 to 269 ps at SS
   global route, +7.3, +5.4, 2 gcell edges over the adjusted capacity with free tracks
   routed, +10.5, +7.5, no router DRC and no wiring fault

Top, first attempt (R2)
=======================

Detailed routing stopped at once (DRT-0073): 4,380 pins of the tiles and
memories had no access point. Their M4 pins lie on the M4 grid of their own
cells, but the core started 1.08 um above the die, half an M4 pitch off the
top's tracks. The core's south margin is now 2.16 um, the least common
multiple of the row height and the M4 pitch, and every macro's y is a
multiple of it.

Top, second attempt (R3)
========================

The top routed, and missed by 34.2 ps (TNS -870 ps) on the paths from the
AXI slave's read select on ``axi_clk`` to the counters' word on ``clk``:

.. code-block:: text

   Startpoint: u_axi.read_select[1]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by axi_clk)
   Endpoint: u_counters.read_word[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
     1.30  674.02 ^ u_axi.read_select[1]$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
    31.65 1063.41 v _26347_/Y (OR2x6_ASAP7_75t_SL)
     0.68 1186.05 ^ u_counters.read_word[0]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
    -34.18   slack (VIOLATED)

Two causes add up. The delay line at the root of ``axi_clk`` was sized on
placement estimates, where the ``clk`` tree read about 70 ps slower than it
did once routed, so ``axi_clk`` came out about 95 ps late. And a crossing
between the two trees shares no clock path, so the 5% derate applies to both
insertion delays of about 600 ps, about 60 ps together. A path across the
340 um from the AXI column to the hub cannot afford both.

The bridge now copies the select and the counters' word through ``clk``
registers inside the slave (commit 4d6cc5d). The two clocks meet only inside
the AXI column, and the long paths run between ``clk`` registers, which share
most of their tree. A counter read takes one ``axi_clk`` cycle more.

Top, third attempt (R4)
=======================

.. csv-table::
   :header: stage, setup ps, hold ps, note

   placed (ideal clocks), +20.5, ,
   clock tree, +0.9, +2.2, axi_clk delay line of 20 buffers
   global route, +1.8, +5.5, 61 gcell edges over the adjusted capacity with free tracks
   routed, +3.1, +5.2, no router DRC and no wiring fault

The worst routed paths are now from ``hit_ready`` to the hit output's head
register (+3.1 ps). The top's ``clk`` registers arrive between 565 and 592 ps
at SS, and the tiles' clock pins about 260 ps earlier, which is the tiles'
own insertion delay. The Vt mix after routing is 23.7% SLVT, 11.3% LVT and
65.0% RVT of 38,163 cells, within the caps without recovery.

Each level takes under three minutes from floorplan to GDS on eight threads
(build/LEVEL/reports/STAGE.time).

The delay line of ``axi_clk`` is sized on placement estimates, which read
the routed ``clk`` tree about 60 ps slow. From commit 610dae7 the routed
stage takes out the stages that extraction shows in excess (2 of 19), which
brings ``axi_clk`` within 12 ps of ``clk`` at the bridge, from 63 ps.

Top, setup margin and threshold recovery (R5)
=============================================

Timed flat, with the tiles' netlists and parasitics (``make flat-timing``),
R4 missed setup by 9.4 ps on 25 ends, all from the port ``hit_ready``. In
the flat run the mean clock arrival that the port budgets count from takes
in the tiles' registers, 6.6 ps later than the top's own mean, and the same
paths met by 3.1 ps at the top alone. The top's repairs after the tree now
aim at 12 ps of setup slack. Its repair had also spent SLVT on 24.1% of the
cells, one point under the cap, so the final stage swaps SLVT cells to LVT in
batches from the most slack down while 12 ps remain: 6,250 of 8,719 went.

.. csv-table::
   :header: figure, R4, R5

   setup at SS, +3.4 ps, +12.8 ps
   hold at FF, +6.9 ps, +8.9 ps
   flat setup at SS, -9.4 ps, +5.3 ps
   "SLVT, LVT, RVT", "24.1%, 10.6%, 65.3%", "6.9%, 27.8%, 65.3%"

Top, power grid (R6)
====================

The top's first whole sign-off (S3, signoff.rst) found a static drop of
4.35% (30.4 mV) on VDD at the hit table, against the top's share of 2%. The
node voltages it writes showed three causes. Cells had been placed in the
one to seven rows that the track grid leaves between the north SRAMs and
the core's edge, which reach the grid only at their ends (18 mV). An SRAM's
current enters through its M4 pin strips, which met the top's M5 straps
only once or twice. And the M5 straps, at 0.46 ohm a square in the kit,
carried current up to 10.8 um to the M8 mesh. Each tile showed 30.0 mV too,
but that figure did not move with any change of the top's grid, and fell to
zero with the tiles' power set to zero (runs of the command's own drop
script on edited copies, build/flowdev/ir).

The rows above the north SRAMs are now blocked, each SRAM has M5 straps of
its own at 1.35 um, and M8 runs at 10.8 um and 0.8 um wide, so M5 carries
current at most 5.4 um at the same cover of M6 and M7 as before.

.. csv-table::
   :header: node, S3 layout, R6 layout

   hit table, 30.4 mV, 13.6 mV
   worst cell, 18.2 mV, 9.1 mV
   each tile, 30.0 mV, 30.0 mV

Two AXI data inputs had lost their port buffers to a repair; every port that
meets logic directly now gets one before global routing. Routed, R6 stands
at +22.3 ps setup and +8.8 ps hold in the flow's timing, +0.3 ps flat at SS,
with 7.0% SLVT.

Top, wider M5 straps (R7)
=========================

The second whole run of the top (S4 in signoff.rst, on R6) still read 2.17%
on VSS at the hit table and 1.99% on VDD at a clock buffer in the hub, with
the tiles' nodes left out (``flow/check_ir.py``). M5 at 0.46 ohm a square
set most of it, so the top's M5 straps, the SRAMs' own among them, are now
0.216 um wide, the next width that the grid generator takes above 0.12 um.
The command's own drop script, run on the new layout with the same power,
gives 1.55% on VDD and 1.72% on VSS, both at the hit table. Routed, R7 stands
at +13.3 ps setup and +8.7 ps hold, +4.0 ps flat at SS, with 6.2% SLVT.

Top, narrower M8 (R8)
=====================

S5's DRC found 1,454 markers of M6.W.2, the largest height of an M6 shape
(0.64 um), on the pads of the via stacks from the 0.8 um M8 straps down to
M5. M8 is now 0.544 um wide at the same pitch. Routed, R8 stands at +12.4 ps
setup and +8.0 ps hold, +9.7 ps flat at SS and +8.0 ps flat hold at FF,
with 4.3% SLVT and 64.0% RVT. ``axi_clk`` meets ``clk`` at the bridge within
6.2 ps at SS and 24.8 ps at FF.

Top, denser power mesh (R9)
===========================

The top's own drop on R8 was 2.38% at the hit table (S6), over its 2%
share. M9 now runs at 10.8 um and M8 at 5.4 um; the cause and the drop
figures are in the record of the top's power grid. Routed, R9 stands at
+19.8 ps setup and +9.2 ps hold in the flow, +3.1 ps flat at SS and
+8.0 ps flat hold at FF, with 6.4% SLVT and 64.8% RVT after recovery
(6,500 of 8,815 SLVT cells swapped). Global routing had no overflow and the
router left no marker. ``make clock-report`` reads the ``clk`` skew at
38.0 ps at SS and 23.8 ps at FF (limit 68 ps), and ``axi_clk`` at the
bridge 14.9 ps after ``clk`` at SS and 6.3 ps before it at FF (limit
30 ps). The flat setup slack fell from +9.7 ps to +3.1 ps although the
top's own rose. The worst flat path starts at an input port, and port
budgets count from the mean clock arrival over all registers, which the
tiles' registers now put 18.7 ps after the top's own mean (about 10 ps on
R8); between registers the flat slack is +9.7 ps
(``build/alloa_rtt/reports/flat_SS.txt``).
