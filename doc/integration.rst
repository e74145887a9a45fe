===========================
Alloa-RTT integration notes
===========================

Alloa-RTT is a strip of 861.03 by 198.18 um that stands between the traversal
unit on its north edge and the load-store unit on its south edge, with its
AXI4-Lite register port on the west edge. The flagship configuration places
it twelve times. Inside the strip the hub with its ten SRAMs sits in the
middle, four tester tiles stand on each side of it, and the AXI4-Lite slave
has a narrow column at the west end. The function and the protocols are in
the Alloa-RTT design specification and the Alloa-RTT interfaces.

The block was released as 1.3, the 1.6 GHz grade. Since that release the
top's RTL was repaired at three faults (core-reset readies, a write-age
assertion across resets, and the leaf buffer's rate on one-triangle and long
leaves) and the top laid out again on the same floorplan (R45). The tile is
release 1.3's, the same files. Both levels sign off at 625 ps (SIGNOFF PASS,
runs S101 for the tile and S103 for the top, with ``signoff/pending``
empty). For the parent only the top's views changed: its netlist, SPEF,
Liberty and GDS are new, while its pins, pin order, outline and grid are
release 1.2's, as the frozen check confirms. Run names are those of the run
table (Runs) and of the sign-off record (Sign-off of the levels). Figures
marked R9 were read from the routed 1.0 top at 680 ps, and those marked R45
from the repaired top. Release 1.1 changed none of its pins, grid, outline or
clock tree, release 1.2 laid the top out anew on the same floorplan, and
release 1.3 laid both levels out anew at the faster clock; what each release
changed for the parent is under "Release 1.1", "Release 1.2" and "Release
1.3" below.

Outline and pins
================

The outline was fixed at the RTL freeze (design specification, RTL freeze)
and is checked by the sign-off command against ``signoff/*.limits.toml``.

.. csv-table::
   :header: item, size

   strip die, "861.030 x 198.180 um, 4.34 to 1"
   strip core, "858.87 x 194.94 um"
   die margins, "1.08 um, and 2.16 um on the south edge"
   tile die (eight copies inside), "76.248 x 194.940 um"

Every signal pin sits on the north, south or west edge, and the east edge
has none. The tiles' pins face the hub inside the strip and do not reach the
parent. Counts and spans below are read from the DEF of R9.

.. csv-table::
   :header: edge, layer, inputs, outputs, span along the edge, ports from west or south

   north, M5, 315, 2, "x 376.7 to 511.3 um", "``leaf_*``, ``clk`` (x 448.668 um), ``rst_n``, ``ray_*``"
   south, M5, 39, 102, "x 377.2 to 510.8 um", "``hit_*``, then ``scan_*``"
   west, M4, 67, 41, "y 3.9 to 195.3 um", "``axi_clk`` (y 3.948 um), ``axi_rst_n``, ``s_axi_*``"
   east, , 0, 0, ,

A pin is a 0.024 by 0.084 um shape at the die edge, on the kit's M4 or M5
track (0.048 um pitch, 0.012 um offset from the block's origin). Place each
copy so that these shapes fall on the parent's own tracks. The top met the
same problem with its tiles, whose pins the router could not reach when they
stood half a pitch off the top's grid (Clock trees and routing, "Top, first
attempt"). The outline is not a whole number of pitches in either direction,
so a mirrored copy needs its origin chosen for the mirrored pin positions.

Signals of the top use M1 to M7 over the whole outline, and M8 and M9 carry
its power mesh from edge to edge. The parent therefore routes nothing over
the strip on M1 to M9, and its wires between copies go around the strips. The
database holds no routing blockage. Its 15 placement blockages are internal.
Nine soft ones keep hub logic out of the channels beside the tiles, and six
hard ones cover the rows above the north SRAMs.

Supplies
========

The block's ``VDD`` and ``VSS`` pins are the top's M9 straps. Both nets run
north to south over the full height of the core (R9). Each ``VDD`` strap
stands 2.6 um east of a ``VSS`` strap, and the eastmost ``VSS`` strap has no
partner.

.. csv-table::
   :header: net, straps, width, pitch, centre of the westmost, extent

   ``VDD``, 79, 1.6 um, 10.8 um, x 9.08 um, y 2.151 to 197.109 um
   ``VSS``, 80, 1.6 um, 10.8 um, x 6.48 um, y 2.151 to 197.109 um

Below them, the grid settings in ``flow/alloa_rtt.tcl`` give an M8 mesh
0.544 um wide at 5.4 um, M5 straps 0.216 um wide at 5.4 um in the hub and
the AXI column, M5 straps at 1.35 um over each SRAM, and M1 and M2 rails.
The M8 mesh drops straight onto the tiles' M5 pins.

The static drop of 3% on each rail is shared as 1% inside a tile and 2% in
the top's grid. No bump map was given, so the sign-off command judged the
drop with every M9 strap held at the supply along its whole length, all
159 shapes (79 on ``VDD``, 80 on ``VSS``) as ideal sources (S7). The block's
figures therefore hold only when the parent feeds every strap along its
length. A strap that is left unfed, or fed at one end, sends its current
through M8 and M5 in a way that no run here has covered. Whatever drops
between the bumps and the straps is outside the block's 3% and must come from
the chip's own budget. As a guide for sizing, 474.0 mW at 0.7 V (S13, and
S7's drop analysis took the same 474 mW) is about 0.68 A per rail for one
copy, or about 8.5 mA per strap on average, and about 8.1 A per rail for
twelve copies.

.. csv-table::
   :header: level, VDD, VSS, limit, run

   tile, 0.39%, 0.40%, 1%, S2
   "top, own cells, layout of R9", 0.77%, 1.04%, 2%, "S7, ``make check-ir``"
   "top, where it lands on the tiles' pins, layout of R9", 1.49%, 1.00%, 2%, "S7, ``make check-ir``"
   "tile and top together, worst", 1.88%, 1.40%, 3%, "S2 and S7"

On R8 the top's own nodes had read 2.38% on ``VSS`` at the hit table (S6).
On R9 the worst of them are a clock buffer (``VDD``) and a repeater
(``VSS``) in the hub's north rows, and the hit table reads 3.7 mV on
``VSS``. The command's own ``ir`` check puts each tile's whole current on
one row of nodes across the tile's middle and reads 2.64% on ``VSS`` and
2.45% on ``VDD`` there (S7), which ``make check-ir`` replaces with the
junctions where the top lands on the tiles' pins (see Open items). Only the
static drop was analysed. Neither dynamic drop nor electromigration of the
grid has been checked.

Clocks
======

.. csv-table::
   :header: clock, pin, period, source

   ``clk``, north, "625 ps (1.6 GHz at SS, 0.63 V, 100 C); release 1.2: 680 ps", the chip's core clock
   ``axi_clk``, west, "1250 ps; release 1.2: 1360 ps", "``clk`` divided by two outside the block"
   both in shift mode, , "5 ns, rising together", test equipment

Every rising edge of ``axi_clk`` must fall on a rising edge of ``clk``. The
block treats the paths between the two clocks as ordinary synchronous paths
and has no synchronizer. The skew between the ``clk`` and ``axi_clk`` pins,
together with the parent's jitter, must stay within the 20 ps of setup and
8 ps of hold uncertainty that the constraints carry on both clocks.

Port budgets count from the mean clock arrival at the block's registers,
the tiles' registers among them, not from the clock pin. The insertion delay
is therefore not taken out of any budget, but the parent has to treat the
``clk`` pin as a sink that is itself about 508 ps deep at SS and 318 ps at
FF. The top handles its tiles the same way, taking their insertion delay
from the clock tree path timing in their Liberty views. A parent that
balanced the pin itself would clock the block's registers about 508 ps late
at SS, so the outputs would lose that much of their cycle and the inputs
would need as much hold delay.

.. csv-table::
   :header: figure (R45), SS, FF

   "``clk`` at the top's 5,498 registers", "492.0 to 530.1 ps, mean 512.2", "302.9 to 325.5 ps, mean 314.4"
   "``clk`` skew (limit 62.5 ps)", 38.1 ps, 22.7 ps
   "``clk`` mean with the tiles' registers (97,596)", 507.9 ps, 318.4 ps
   "``axi_clk`` at its 132 registers", "506.5 to 508.6 ps, mean 507.7", "299.0 to 300.9 ps, mean 300.1"
   "``axi_clk`` against ``clk`` at the bridge (limit 30 ps)", +7.8 ps, -9.5 ps

The first, second, fourth and fifth rows come from ``make clock-report``
(``build/alloa_rtt/logs/clocks_SS.log`` and ``clocks_FF.log``), the third
from ``make flat-timing``, all in the build of S102. The port registers stand
within 16.4 ps of the mean arrival (S103).

``axi_clk`` reaches only the AXI column. The bridge between the two clocks is
a set of ``clk`` registers in the slave, next to its ``axi_clk`` registers,
and the flow balances the two trees there with a line of delay buffers at the
root of ``axi_clk``. On R9 the tree stage put in 20 stages, and after routing
2 of them (27.7 ps each) showed in excess on extracted wires and were taken
out (``build/alloa_rtt/logs/7_cts.log`` and ``9_route.log``).

That balance assumes that the two pins see their rising edges at the same
time. A skew between the pins adds one for one to the offset at the bridge,
where the block's own check allows 30 ps and R45 uses +7.8 ps at SS and
-9.5 ps at FF. An ``axi_clk`` that comes late eats the hold margin of the
counter word that ``clk`` registers hand to the read data, and one that
comes early eats the hold margin into the bridge's ``clk`` copies of the
select and control bits; the hold slack of the whole block at FF is 8.3 ps
(S103). The sign-off timed the two pins with no offset, so any skew between
them is spent from the uncertainty above. Taking both clocks from the
divider's output stage over matched branches keeps it small.

Resets
======

.. csv-table::
   :header: reset, clock, pin, budget, clears

   ``rst_n``, ``clk``, north, 270 ps, "leaf and ray buffers, groups, tiles and their queues, counters"
   ``axi_rst_n``, ``axi_clk``, west, 680 ps, "AXI4-Lite slave, ``CONTROL`` and ``SCRATCH``"

Both resets are active low and synchronous to their own clocks. The kit's
scan flops have no asynchronous reset, so every flop with a reset uses a
synchronous one, and the clocks must run while a reset is low. ``scan_en``
must be low during a functional reset.

The two resets need no order. A core reset leaves the slave running, and an
AXI reset leaves the core running (design specification, Resets). After
``rst_n`` rises, ``leaf_ready``, ``ray_ready`` and ``hit_valid`` stay low for
four ``clk`` cycles, until the reset has reached every tile, and
``STATUS`` bit 0 is set over the same span. After ``axi_rst_n`` rises, the
slave's readies come up in the second ``axi_clk`` cycle.

At power-up both resets should be held low together. The four-state check
of the routed netlists (``make reset-x``, R9) starts from an unknown state,
holds both resets low for 32 ``clk`` cycles with ``scan_en`` low and releases
them on the same edge, after which no ready or valid output of the top is
unknown in 200 cycles. Shorter power-up resets were not tried. From a known
state the bench drives core resets of 1 to 40 ``clk`` cycles, with leaf and
ray transfers offered across them, and AXI resets of 1 to 6 ``axi_clk`` cycles.

Port budgets
============

A budget is the part of the cycle that the parent owns, as input delay
before a pin or output delay after it, counted from the mean clock arrival
at the block's registers. Take ``leaf_data`` as an example. The parent's
register and wire must bring it to the pin within 270 ps of the edge, which
leaves the block the other 355 ps less uncertainty at 625 ps (410 ps at
release 1.2's 680 ps). For
``hit_data`` the parent has 310 ps from the pin to its capturing register.

.. csv-table::
   :header: edge, ports, clock, input, output

   north, "``leaf_*``, ``ray_*``, ``rst_n``", ``clk``, 270 ps, 270 ps
   south, "``hit_*``", ``clk``, 310 ps, 310 ps
   south, "``scan_en``, ``scan_in`` and ``scan_out`` but chain 4", ``clk``, 310 ps, 310 ps
   south, "``scan_in[4]``, ``scan_out[4]``", ``axi_clk``, 310 ps, 310 ps
   west, "``s_axi_*``, ``axi_rst_n``", ``axi_clk``, 680 ps, 680 ps

These are maximum delays. The minimum delay is zero on every port, and the
shift mode keeps the same budgets. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF in the constraints
(``sdc/alloa_rtt.sdc``, ``sdc/alloa_rtt_shift.sdc``). In functional mode
``scan_en`` is held low and no setup path from ``scan_in`` or to
``scan_out`` is timed, since those carry data only in shift.

The north inputs have the least to spare. Timed flat with the tiles' own
netlists and parasitics (``make flat-timing``, R9), the worst setup path
runs from ``leaf_data`` into the leaf input's head register and meets SS by
3.1 ps, while paths between registers keep 9.7 ps. Hold at FF is met by
8.0 ps. The sign-off's timing of R9, with each tile timed by its views,
meets setup by 18.1 ps at SS and hold by 7.6 ps at FF (S13).

Rules for the traversal unit
============================

The traversal unit must keep three rules (design specification, Rules for
the traversal unit). The bench checks all three, and the message model holds
them as invariants.

1. Every ray of a group is sent before the group's first leaf.
2. The leaves of a group are sent one after another, up to the leaf with
   ``leaf_end``, before any leaf of another group.
3. No ray of a group is sent again until every result of that group has
   been delivered.

Breaking the first or the second rule can deadlock the ports, and the
message model shows it for the second. The hub enforces the third itself. A
ray of a group that is still open waits in the ray port's two-entry buffer,
and ``ray_ready`` falls once that buffer is full, so a breach only stalls
the ray port.

Scan
====

The top has 37 scan chains, each with its own ports. Chains 0 to 3 are the
top's own on ``clk``, chain 4 is the AXI slave on ``axi_clk``, and
``scan_in[5+4*k+c]`` and ``scan_out[5+4*k+c]`` carry chain ``c`` of tile
``k``. Lengths are from the scan stitch of each level
(``build/alloa_rtt/logs/5_scan_stitch.log`` on R9, and
``build/rtt_tile/reports/scan_chains.txt`` for the tile layout signed off in
S2).

.. csv-table::
   :header: chains, clock, flops each

   0 to 3, ``clk``, "1,374 or 1,375"
   4, ``axi_clk``, 132
   5 to 36 (tile chains), ``clk``, "2,877 or 2,878"

In shift mode both clocks run at 5 ns (200 MHz), rising together, with
``scan_en`` high. ``scan_en`` is also the test enable of every clock gate.
The longest chain takes 2,878 cycles, about 14.4 us, to load. S13 timed the
shift mode at +3.50 ns setup and +7.6 ps hold, and
``make scan-shift`` shifted a pattern through all 37 chains of the routed
netlists of R9 in 3,134 cycles. Only shifting has been checked. No test
patterns and no fault coverage figure exist.

Power
=====

S13 ran the sustained workload (15.964 tests per cycle) at TT and 0.7 V,
with ``clk`` at 680 ps, on the layout of R9.

.. csv-table::
   :header: part, power

   eight tiles, "378.1 mW (8 x 47.26 mW, the tile's own run S12)"
   ten SRAMs, 71.6 mW
   "top's own cells, of which 4.9 mW in its clock network", 24.3 mW
   total, 474.0 mW

Twelve copies on this workload come to about 5.7 W. The activity came from a
simulation without cell delays, so glitch power is left out. The SRAMs'
share is what their typical Liberty states plus the fixed power per macro in
``signoff/alloa_rtt.limits.toml``.

The SRAM views
==============

The four kinds of SRAM and register file macro have typical views only, which
serve every corner. Every timing and power figure that passes through them is
therefore an estimate. This covers the slack of every path to or from an SRAM,
their 71.6 mW, and the drop that their current causes in the hub, where the
top's worst nodes lie on R9. The constraints give their delays 10% of extra
derate to stand in for the missing corners. Their GDS cells are empty, since
the macros have no layout, and LVS took them as their LEF pins (S13). The
chip's merge must bring in real layouts for them.

Open items
==========

.. csv-table::
   :header: item, figure, run, state
   :widths: 30, 34, 10, 26

   "the command's ``ir`` check puts each tile's whole current on one row of nodes across its middle", "2.64% on VSS, 2.45% on VDD on R9 (4.91% and 4.78% on R8)", "S7, S6", "a fault of the command, ``alloa_rtt:ir`` in ``signoff/pending``, and ``make check-ir`` stands in"
   "DRC of the top on R9", "three draws of 348 of the die's 1,740 windows", "S13, S14, S15", "clean; the other windows are unchecked"
   "the result arbiter's order", "``make -C tests/unit/results strict`` fails", , "not the strict round robin of the specification; results do not depend on it"
   "SRAM views typical only", , , "timing and power through them are estimates"
   "antenna rules", , , "not applicable, ASAP7 has none"
   "LVS of the top", , S13, "metal and vias traced to the cells' pins, no device extracted"
   "supply from above", , , "no bump map, so every M9 strap was taken as an ideal supply"
   "extraction corners", , "S13, views of R9", "one RC model, so the three SPEFs of each level are the same extraction"
   "surviving mutants", "27 of 30, 18 of 20 in control (bars 85% and 70%)", S13, "within the bars; the specification lists each survivor"
   "test patterns", , , "none, only scan shift is checked"
   "copies side by side", , , "no spacing or DRC between copies has been checked"

``make check-ir`` judges the junctions where the top's via stacks land on a
tile's M5 pins, and the top's own cells, against the top's 2%. On S7 the
worst junction reads 1.00% on ``VSS`` and 1.49% on ``VDD``, and about 11 of
the 18.5 mV that the command reads at a tile lie along the tile's own
0.12 um pin between its row of nodes and the top's via stacks (Runs, "Top
power grid").

Hand-off
========

``make views`` writes the views of each level from its routed database into
``build/handoff/LEVEL/``, with a ``MANIFEST`` that holds the sha256 of every
file and of the database it came from. ``sha256sum -c
build/handoff/LEVEL/MANIFEST``, run from the project's root, checks them.

.. csv-table::
   :header: view, tile, top

   routed database, ``build/rtt_tile/10_final.odb``, ``build/alloa_rtt/10_final.odb``
   layout, ``build/handoff/rtt_tile/rtt_tile.gds``, ``build/handoff/alloa_rtt/alloa_rtt.gds``
   abstract, ``build/handoff/rtt_tile/rtt_tile.lef``, ``build/handoff/alloa_rtt/alloa_rtt.lef``
   Liberty at SS, ``build/handoff/rtt_tile/rtt_tile_SS.lib``, ``build/handoff/alloa_rtt/alloa_rtt_SS.lib``
   Liberty at TT, ``build/handoff/rtt_tile/rtt_tile_TT.lib``, ``build/handoff/alloa_rtt/alloa_rtt_TT.lib``
   Liberty at FF, ``build/handoff/rtt_tile/rtt_tile_FF.lib``, ``build/handoff/alloa_rtt/alloa_rtt_FF.lib``
   netlist, ``build/handoff/rtt_tile/rtt_tile.v``, ``build/handoff/alloa_rtt/alloa_rtt.v``
   netlist with supplies, ``build/handoff/rtt_tile/rtt_tile_power.v``, ``build/handoff/alloa_rtt/alloa_rtt_power.v``
   parasitics for SS, ``build/handoff/rtt_tile/rtt_tile_SS.spef``, ``build/handoff/alloa_rtt/alloa_rtt_SS.spef``
   parasitics for TT, ``build/handoff/rtt_tile/rtt_tile_TT.spef``, ``build/handoff/alloa_rtt/alloa_rtt_TT.spef``
   parasitics for FF, ``build/handoff/rtt_tile/rtt_tile_FF.spef``, ``build/handoff/alloa_rtt/alloa_rtt_FF.spef``
   "constraints, functional mode", ``build/handoff/rtt_tile/rtt_tile_func.sdc``, ``build/handoff/alloa_rtt/alloa_rtt_func.sdc``
   "constraints, shift mode", ``build/handoff/rtt_tile/rtt_tile_shift.sdc``, ``build/handoff/alloa_rtt/alloa_rtt_shift.sdc``
   file list, ``build/handoff/rtt_tile/MANIFEST``, ``build/handoff/alloa_rtt/MANIFEST``

The tile's views come from the layout signed off in S2 and the top's from
R9. The databases are those of the layout tool, and each has a DEF of the
same stage beside it (``10_final.def``) for other tools. The top's netlists
hold only the module ``alloa_rtt`` and instantiate ``rtt_tile``, whose
netlists are the tile's own. The top's GDS contains the tiles' layout, and
its SRAM cells are empty, as noted above.

The views have these limits. The first three are stated in the manifests'
headers, and the last one can be read in the LEF.

- The kit's extraction has one RC model, so the three SPEFs of a level are
  the same extraction (the manifests give them the same sha256), and only
  the Liberty differs between corners.
- The SRAM and register file Liberty is typical only. The SDC derates their
  delays by 10%, and every timing and power figure through them is an
  estimate.
- The Liberty models leave out path exceptions with ``-through`` or ``-to``,
  such as the false setup paths to the scan outputs.
- The top's LEF obstructs M1 to M9, and the threshold-implant layers, over
  the whole die, so the parent's router sees the strip as one solid block
  and reaches it only at its pins.

Release 1.1
===========

Release 1.1 changes the result arbiter's order to the strict round robin of
the design specification (Hit table), by an ECO on the routed top (Runs, ECO
of release 1.1). For the parent:

.. csv-table::
   :header: view, against release 1.0, how it was compared

   "pins, pin order, outline", unchanged, "the sign-off command's ``frozen`` check (S18)"
   "LEF of the top", unchanged, "written from both databases and compared with ``cmp``"
   "SDC of both modes", unchanged, "written from both databases and compared with ``cmp``"
   "clock tree, placement of the 1.0 cells", "unchanged but for 10 removed gates", "``frozen`` check (S18)"
   "tile views", "unchanged: same GDS and DEF", "MD5 sums of the clean build (S17)"
   "netlist of the top", "changed: 49 cells added, 10 removed", "``frozen`` check; ``make equivalence`` proves it against the RTL"
   "Liberty of the top", "changed", "its arcs carry the new logic's delays"
   "SPEF and GDS of the top", "changed: 105 nets routed again", "``frozen`` check (S18)"

A parent that holds release 1.0's views takes the top's netlist, Liberty,
SPEF and GDS again, keeps its floorplan, pin assignment and constraints, and
times again. The top's output timing moved by 1.2 ps at most (S20 against
S18): output setup slack at SS went from +97.3 to +96.1 ps, output hold
slack at FF from +67.8 to +67.6 ps. The top's worst setup (+18.8 ps, 1.0:
+18.1) and hold (+7.6 ps, as in 1.0) slack stand on the same paths as in
1.0.

Release 1.2
===========

Release 1.2 recovers power: each tile draws 29.63 mW on the workload at TT
instead of 47.26, and the strip 333.3 mW instead of 474.0 (Power analysis).
The tile's RTL gates registers that loaded with no reader, and both levels
were laid out again. For the parent:

.. csv-table::
   :header: view, against release 1.1, how it was compared

   "pins, pin order, outline of both levels", unchanged, "the sign-off command's ``frozen`` check against the rebuilt 1.1 layouts (S28, S29)"
   "LEF of the tile", "unchanged, the same file", "``cmp`` of the views of both builds"
   "LEF of the top", "unchanged, the same file", "``cmp`` of the views of both builds"
   "SDC of both modes", "the same constraints", "``sdc/`` is untouched since release 1.1; the written SDC of each level names another register as the reference pin of its port budgets, the one at the new layout's mean clock arrival (``diff`` of the views)"
   "power grid and supply pins", unchanged, "the grid scripts are untouched, and the pins are checked by ``frozen``"
   "netlists", "changed: the tile's new gates, and the top laid out anew", "``make equivalence`` proves both against the RTL"
   "Liberty, timing and power", "changed", "written again from the new layouts"
   "SPEF and GDS", "changed", "new layouts"

A parent that holds release 1.1's views keeps its floorplan, pin assignment
and constraints, takes every other view again and times again. The power
that a parent should budget for one strip on the workload is 333.3 mW at TT,
of which the memories are 70.3 mW by their Liberty figures and the
specification's fixed ``macro_mw``. The top's static drop, which the sign-off
command lumps at one row of nodes in each tile, now reads 1.66% on VSS and
1.53% on VDD there, under its 2%.

Release 1.3
===========

Release 1.3 runs ``clk`` at 625 ps and ``axi_clk`` at 1,250 ps, with the same
function cycle for cycle, the same pins and outline, and the same budgets at
the top's ports in absolute terms: 270 ps north, 310 ps south and 680 ps on
``axi_clk`` at the AXI4-Lite ports. For the parent:

.. csv-table::
   :header: view, against release 1.2, how it was compared

   "pins, pin order, outline of both levels", unchanged, "the sign-off command's ``frozen`` check against the rebuilt 1.2 layouts (S59, S60)"
   "LEF of the tile", "unchanged, the same file", "``cmp`` of the views of both builds"
   "LEF of the top", "unchanged, the same file", "``cmp`` of the views of both builds"
   "SDC of both modes", "changed: ``clk`` at 625 ps and ``axi_clk`` at 1,250 ps; the tile's budgets follow the measured wire (``bc_*`` and ``rl_*`` 470 ps with a least delay of 30 ps, ``res_ready`` 400 ps, outputs 480 ps); the top's port budgets are unchanged", "``diff`` of the views; the specification's ""Speed grades"""
   "power grid and supply pins", unchanged, "the grid scripts are untouched, and the pins are checked by ``frozen``"
   "netlists", "changed: three RTL changes that move no register and change no port's cycle, and both levels laid out anew", "``make equivalence`` proves both against the RTL"
   "Liberty, timing and power", "changed", "written again from the new layouts, one corner a session"
   "SPEF and GDS", "changed", "new layouts"

The SDC reads ``CLOCK_PERIOD`` (in ps) from the environment where it is set,
so that a parent can time the 1.3 views at release 1.2's clocks: with
``CLOCK_PERIOD=680``, ``axi_clk`` is 1,360 ps. The sign-off command timed
both 1.3 layouts so ((S63, S64): the tile meets setup by 60.4 ps and hold by 4.9 ps, and the top by 62.4 ps and 7.9 ps, with the clock checks passing), which tells whether they serve the
1.47 GHz part too.

The power that a parent should budget for one strip on the workload is
368.2 mW at TT and 625 ps (1.2: 333.3 mW at 680 ps), of which each tile
draws 33.03 mW (1.2: 29.63). The top's static drop at the command's lumped
tile node reads 1.85% on VSS and 1.71% on VDD with each tile at 33.03 mW (release 1.2: 1.66% and 1.53%), under its 2%.

