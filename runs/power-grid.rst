================
Top power grid
================

The top's share of the static drop is 2% of 0.7 V on each rail (14 mV), and
the tile's is 1% (specification, "Power grid"). Run S6 read the top's own
nodes at 2.38% on VSS and 2.10% on VDD, both at the hit table, on the layout
of R8. This record covers the change to R9 and run S7, which ran the
command's ``ir`` and ``drc`` checks on R9 (``signoff run signoff/alloa_rtt.toml
--only ir,drc``).

Cause
=====

We read the node voltages and segment currents that the command writes
(``ir/VSS.voltage.csv`` and ``VSS.current.csv``) around the two hit table
SRAMs, which stand at the south edge of the hub, 8.4 um wide and 33.6 um
tall. Their current enters the top's memory straps on M5, climbs the via
stacks to the three M8 straps that cross each SRAM at 10.8 um, and runs
along M8 to the nearest M9 strap. At a pitch of 21.6 um that strap was 4.5
to 13 um away.

.. csv-table::
   :header: segment near the hit table (VSS), R8

   largest M8 current, "2.91 mA, over 4.8 um from the SRAM to M9"
   its drop, "about 10 mV at 0.40 ohm a square and 0.544 um (3.5 ohm)"
   largest M4 to M5 via current, 0.61 mA
   SRAM's node, 16.7 mV

M8 carried more than half of the drop. M8 could not be made wider, since
the via pads that it drops to M5 on M6 are as tall as M8 is wide and M6 may
be at most 0.64 um (the M6.W.2 markers of S5). M9 and M8 carry no signal at
the top, and M9 needs no via through the signal layers.

Fix
===

M9 now runs at 10.8 um (from 21.6 um), so every SRAM has an M9 strap of each
net within 5.4 um, and M8 at 5.4 um (from 10.8 um), so each M8 strap carries
half the current and the via stacks come twice as often. Widths stay at
1.6 um and 0.544 um. The cost is a second row of via stacks through M6 and
M7 at every M5 strap. Global routing had no overflow on R9, and the router
left no marker.

Both halves were first tried on scratch copies of the tree, routed in full
and judged with the drop scripts that S6 had written, pointed at each
candidate's DEF with S6's power. M9 at 10.8 um alone gave 1.39% on VSS and
1.10% on VDD, and with the denser M8 as well 0.90% and 0.56%. The second
went into the flow as R9. S7 judges R9 with its own power analysis, which
reads slightly higher.

Result
======

.. csv-table::
   :header: figure, R8 (S6), R9 (S7)

   top's worst node on VSS, "2.38% (16.7 mV), hit table", "1.04% (7.3 mV), a repeater in the hub at (463, 152)"
   top's worst node on VDD, "2.10% (14.7 mV), hit table", "0.77% (5.4 mV), a clock buffer at (449, 155)"
   hit table on VSS and VDD, "16.7 mV and 14.7 mV", "3.7 mV and 2.9 mV"
   largest M8 current at the hit table, 2.91 mA, 1.27 mA
   largest M4 to M5 via current there, 0.61 mA, 0.28 mA
   the command's tile node (VSS and VDD), "4.91% and 4.78%", "2.63% and 2.45%"
   setup and hold in the flow, "+12.4 ps, +8.0 ps", "+19.8 ps, +9.2 ps"
   flat timing, setup at SS and hold at FF, "+9.7 ps, +8.0 ps", "+3.1 ps, +8.0 ps"
   DRC (348 of 1,740 windows), "pass (S6)", "pass (S7)"

S7's DRC on R9:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4592 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeram_256x64, fakeregfile_128x64
           note: the deck ran on 348 of the die's 1740 windows; --seed draws others
           note: 226753 markers lie in 15 rules that stock blocks break too, and are not judged

The worst nodes are now in the hub's north rows under the leaf buffer SRAMs
(about 7 mV), and the hit table is at 3.7 mV. From ``make check-ir`` on
S7:

.. code-block:: text

   pass VDD: 0.77% (5.4 mV) at clkbuf_2_1__f__06809_ (448.7940, 155.2500), at most 2.0%, tiles' nodes left out
   pass VDD: 1.49% (10.4 mV) where the top lands on u_tile_7's pins (858.3240, 98.2820), at most 2.0%; the command's tile node reads 2.45% (17.1 mV)
   pass VSS: 1.04% (7.3 mV) at max_length15092 (463.1310, 152.2800), at most 2.0%, tiles' nodes left out
   pass VSS: 1.00% (7.0 mV) where the top lands on u_tile_3's pins (301.4040, 101.8260), at most 2.0%; the command's tile node reads 2.63% (18.4 mV)

The tiles' node
===============

The command's ``ir`` check still fails at each tile, on S7 as on S6:

.. code-block:: text

   fail drop/VDD: 2.4461 % (at most 2), 17.1 mV at u_tile_7 (823.224, 99.63)
   fail drop/VSS: 2.6407 % (at most 2), 18.5 mV at u_tile_2 (238.656, 99.63)

The segment currents show how it models a tile. Its whole current (47.26 mW
from the tile's own run, 67.5 mA) enters the tile's M5 pin straps at one
row, across the middle of the tile (y = 99.63 um), and each strap carries
its share, about 2.5 mA, to the top's nearest via stacks above and below
that row. A pin strap is 0.12 um wide, 3.9 ohm per um at the command's M5
resistance, and the row lies 2.2 um and 2.9 um from those stacks, so about
11 mV of the node's 18.5 mV lies along the tile's own pin, between the row
and the top's metal. In the tile itself the same current comes up from
every row of cells, through the tile's grid, which its own run judges at
0.40% (S2).

``make check-ir`` therefore judges the junctions where the top's via
stacks land on a tile's pins: the tile node's voltage less the drop along
the pin segment between them, from the segment's current, its length, the
command's M5 resistance and the pin width of the tile's LEF. On S7 the
worst junction is 1.00% on VSS and 1.49% on VDD, within the top's 2%. With
the tile's own drop of 0.40% on VSS and 0.39% on VDD (S2), the worst sum is
1.40% on VSS and 1.88% on VDD, within the 3% per rail. The check was seen to
fail on a copy of S7's node voltages with one tile's node raised to 30 mV
(2.66% at the junction).

So the node's figure stays listed as a fault of the command
(``alloa_rtt:ir`` in ``signoff/pending``): about 60% of it is the tile's own
pin carrying the whole tile's current at one row. Note that the earlier
records said the figure did not move with the top's grid; that held for the
four grids of R6 to R8, all with M9 at 21.6 um and M8 at 10.8 um, and it
fell from 4.91% to 2.63% with this one.
