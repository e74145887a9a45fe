=====================================
Speed grade of 1.6 GHz (release 1.3)
=====================================

Release 1.2 signs off at 680 ps. Release 1.3 closes the same RTL function,
cycle for cycle, at 625 ps with ``axi_clk`` at 1,250 ps. We first timed
release 1.2's RTL and floorplan at 625 ps (R23 for the tile, R24 for the
top), found what limits each class of path, and then fixed the causes in
the order below. Every run here is in ``runs/runs.rst``. The class tables
come from ``make speed-report`` (``flow/speed_report.tcl``), which sorts the
setup ends within 60 ps of failing at the slow corner by the endpoint's and
then the startpoint's block, and gives the worst path of each class: its
depth in cells, its cell and wire delay, the wires' share of the load that
its cells drive, the skew between its clocks and its cells by threshold
flavour. Paths from a port count from the port. Across the tile's pins the
skew column carries the tile's own insertion delay (about 240 ps), since the
tile's registers sit behind its view.

What limits the clock, measured before any change
=================================================

Release 1.2 at 625 ps, with release 1.2's tile budgets (400 ps into the
tile, 450 ps out of it):

.. csv-table:: Tile, R23 (setup at SS, ps)
   :header: class, "failing, placed", "worst, placed", "failing, tree", "worst, tree", "depth, cells", "cell, wire delay", "SLVT/LVT/RVT on the path"

   tester arithmetic, 0, +16.6, 0, +2.4, 16, "536, 2", 4/10/2
   exact unit, 0, +15.3, 0, +2.4, 12, "541, 2", 2/5/5
   stream and verdict, 0, +35.3, 0, +15.3, 11, "530, 2", 3/3/5
   broadcast into the tile (``bc_*``, ``rl_*``), 0, +49.5, 0, +6.2, 4, "146, 1", 0/0/4
   ports (``res_*`` out), 0, +14.7, 28, -1.9, 3, "125, 0", 3/0/0
   clock gates (``rl_valid`` to the ray load gate), 0, , 0, +0.3, 1, "19, 3", 1/0/0

Before repair (global placement, ideal clocks) the tester's arithmetic was
the worst class at -93.4 ps, with a full adder driving 312 ps of load, and
the exact unit was at -18.7 ps (19 levels). Repair at placement closed both
with SLVT and sizing, and the routed tile reached +1.1 ps in the layout's
timing and 70% utilization (9,977 um2 against 9,866 in release 1.2), with
10.1% SLVT. The sign-off command's slack check on R23 (S51) failed one end
by 0.5 ps: ``bc_tri[21]`` into ``u_stream.test_tri[21]``. That path holds
three hold buffers (86 ps at SS), and 750 hold buffers stand on the tile's
``bc_*`` and ``rl_*`` inputs in all, because the input's least delay was 0
while the input registers are clocked after the mean arrival at the fast
corner. The tile's own logic is therefore not what limits it; its inputs and
its outputs to the hub are.

.. csv-table:: Top, R24 (setup at SS, ps)
   :header: class, "failing, placed", "worst, placed", "failing, tree", "worst, tree", "failing, routed", "worst, routed", "wire share of load, routed"

   stream and verdict (hub), 0, +29.9, 5, -2.2, 10, -18.3, 63%
   broadcast into the tiles, 0, +31.5, 1, -1.0, 21, -16.7, 79%
   arbiter and commit (tile results into the hub), 0, +39.7, 0, +9.1, 127, -22.0, 59%
   hit table, 0, +52.6, 0, +5.2, 0, +3.4, 40%
   retire and hit output, 0, +39.1, 0, +58.6, 2, -16.7, 64%
   AXI bridge, 0, , 0, +10.8, 7, -18.1, 72%
   ports, 0, +47.6, 0, +4.2, 34, -23.7, 30%
   clock gates, 0, , 0, +15.1, 0, +2.6, 80%

The top's worst paths are long repeater chains across the strip, already
all SLVT: 12 to 16 buffers of 17 to 25 ps each from the hub to tile 0 or 7,
from the AXI column to the hub, and back from the tiles to the result
inputs. The top's own logic closes. Three causes stand out in the paths:

* Flat timing of R24 (-36 ps) showed the broadcast arriving at the far
  tiles' pins up to 477 ps after the mean clock arrival (budget 400) and the
  results needing up to 511 ps of the hub (budget 450), on top of the tile's
  hold buffers. The budgets of release 1.2 no longer describe the wire.
* The tile's ray load register was clocked by a gate whose enable came
  straight from ``rl_valid``. A gate's clock pin stands near the tree's root
  and its enable needs 44 ps of setup, so that one pin lost about 170 ps
  against the registers once the input budget grew (R25: -68.4 ps).
* At the top, the result inputs loaded 64 data bits on ``res_valid`` from
  the farthest tile, and the hit output's head register on ``hit_ready``
  through four levels of muxes. Both enables fan out after a long wire.

The first layouts with the new budgets also showed the top's global route
turning the AXI slave's long nets into detours of 2.4 to 2.5 times their
distance (R29: ``u_axi.read_select`` to ``u_counters.read_word``, 428 um
apart, routed over 1,066 um through 20 buffers), since the slave's ``clk``
registers had sunk to the foot of the AXI column and their wires entered
the hub at its most crowded corner (549 of the 647 congested gcells of R29
lie in the hub's south 50 um). And the final stage of the flow read its
port budgets before extracting the wires, so its threshold recovery saw
-5 ps where the layout had +10 ps, and swapped no SLVT cell back (R28: 30.7%
SLVT at the top).

Levers considered, by class: retiming across the spare cycle-13 register or
the carry-save splits of the tester and the exact unit was not needed, since
both close at 625 ps with SLVT within the cap. The cycle-2 broadcast copies
are already placed at the hub's edges for each half of the strip. No class
gains from sizing alone: the tile's utilization was 70% in R23, and the top's
long paths are already SLVT. Useful skew would have to move port registers,
which must stay within 30 ps of the mean arrival.

Fixes, planned together and in this order
=========================================

.. csv-table::
   :header: fix, cause it answers, where, first run, gain

   "tile budgets from the measured wire: bc and rl inputs 470 ps (least 30 ps), res_ready 400 ps, outputs 480 ps", "the broadcast and result wires of R24's flat timing", "``sdc/rtt_tile.sdc``, ``sdc/rtt_tile_shift.sdc``, ``signoff/rtt_tile.toml``", R25, "hold buffers on the tile's inputs 750 to 265; broadcast class +52.7 ps at the top (R28)"
   "the ray load register loads on every cycle, without its gate", "the gate's port-driven enable (R25, -68.4 ps)", ``rtl/rtt_ray_registers.sv``, R27, "tile routed +1.0 ps, hold +5.5 ps, 69% utilization"
   "the result inputs' head and tail load whenever their entry is free", "``res_valid`` from the far tile fanning out to 64 bits", ``rtl/alloa_result_input.sv``, R28, "arbiter and commit class from -22.0 ps to +15.6 ps"
   "the AXI slave's clk registers kept to the column's middle, level with the read-out box", "detours of 2.5 times into the hub's crowded corner (R29)", ``flow/alloa_rtt_floorplan.tcl``, R32, "AXI class from -127 ps to no end within 20 ps; congested gcells 647 to 421"
   "the hit output's next state worked out for both values of ``hit_ready``, which picks one at the registers", "four mux levels after ``hit_ready`` (flat -11.8 ps in R32)", ``rtl/alloa_hit_output.sv``, R33, "flat inputs from -11.8 ps to +13.6 ps"
   "the final stage reads its constraints again after extraction; recovery keeps the worst and total slack of a layout under its margin; output paths under 35 ps keep SLVT", "stale port budgets in the final stage; flat timing reads output paths up to 16 ps worse", ``flow/final.tcl``, R34, "top SLVT 30.7% to 9.3%; flat -2.1 ps to +5.2 ps"

Two ideas were tried and not kept: wide rules for long late nets in
the global route (R30: no change on R29; R31: -4.4 ps against R28's +3.6 ps)
and a negative ideal latency on the tiles' clock pins before the tree, which
double-counted the insertion delay that the views' clock tree paths already
give at placement (seen in one timing session, not laid out).

Results
=======

.. csv-table::
   :header: run, level, "setup, layout", "hold, layout", "sign-off slack, setup and hold", flat, area or SLVT

   R23, tile, +1.1, +6.6, "-0.5 (S51)", , "9,977 um2 (70%), 10.1% SLVT"
   R24, top, -22.0, +6.3, , -36.1, 
   R25, tile, -68.4, +2.4, , , "9,963 um2 (70%)"
   R26, top, -39.9, +7.1, , , 
   R27, tile, +1.0, +5.5, "func pass, shift hold -25.1 (S53)", , "9,883 um2 (69%), 8.8% SLVT"
   R28, top, +3.6, +6.8, "+3.8 / +7.0 pass (S54)", "-9.9 / +6.5", 30.7% SLVT
   R29, top, -127.2, +7.1, , , 
   R32, top, -4.8, +7.2, "+3.8 / +7.0 pass (S55)", "-11.8 / +6.5", 
   R33, top, -5.0, +6.9, "+16.7 / +6.9 pass (S56)", "-2.1 / +6.5", 27.2% SLVT
   R34, top, +10.2, +8.2, , "+5.2 / +6.5", 9.3% SLVT

The tile's shift-mode hold failure of S53 was its shift constraints, which
still had release 1.2's least input delay of 0; both modes now share the
budgets.

The top after the region fix
============================

R34 passed the slack and clock checks and flat timing, but the sign-off
command's ``placement`` check failed it: the bridge band of R32 lay inside
the AXI column's region, and regions must not overlap. In R35 the column is
two boxes, below and above the band. That passed ``placement`` (S57, 4 of 4
items), but the new placement left flat timing at -3.2 ps: 14 ends from
``hit_ready`` into the hit output's ``head``, with every cell on the path
already SLVT.

What the paths showed. The ``head`` registers stand between two port
budgets of 310 ps: ``hit_ready`` reaches them through eight levels of cells
(its select merged by synthesis into the entry's own multiplexers, then two
buffer levels for its fan-out of 240 registers), and they drive ``hit_data``
through a chain of small buffers to the south pins. Flat timing reads both
sides worse than a layout session does, because the reference pin that the
port budgets count from is then a tile's register, which shares less of the
tree with the top's registers. On R40's layout, timed in one session of the
slow corner as the sign-off command does, ``hit_ready`` to ``head[30]`` had
+5.7 ps against the reference ``u_stream.u_leaf_buffer.read_enable_q[1]``,
the flow's own session of both corners read +0.3 ps, and flat timing -3.9 ps
against a tile register clocked 8.8 ps later. In R39, once its leaf was
RVT, ``hit_data[35]`` kept +22.8 ps in the final stage's timing but read
-3.8 ps flat, where the path had 15.9 ps of reconvergence credit; the
one-corner session of R40 credits the same path 31.9 ps. The flow repaired
the outputs to its 12 ps margin only, and so left their buffers small.

.. csv-table:: Attempts on the top after R34 (ps, setup at SS; flat setup and hold)
   :header: run, change, "setup, layout", flat, kept, what it showed

   R35, "AXI column as two boxes beside the bridge band", +0.3, "-3.2 / +6.3", yes, "``placement`` passes (S57); hit_ready to head fails flat by 3.2 ps (14 ends)"
   R36, "R35 and SLVT on input paths too, where hold allows (final stage)", +0.3, "-3.1 / +6.3", no, "the failing paths were SLVT already; 1,304 cells more SLVT for 0.1 ps"
   R37, "R35 and logic rebuilt in every repair after the tree", +1.4, "-12.2 / +6.5", no, "the rebuilt cone was no shorter, a hold buffer went onto it, and the tiles' mean arrival moved 10.5 ps later"
   R38, "R35 and the two cases of the hit output as kept nets (RTL)", -19.5, "-19.5 / +6.5", no, "hit_ready closed, but the new netlist placed otherwise: the broadcast to tile 7 at -44.1 ps after placement, the AXI ``pause`` to the leaf reader at -19.5 ps"
   R39, "R35 and RVT leaf buffers for registers behind late inputs (final stage)", +8.9, "-3.8 / +5.4", no, "inputs +6.8 ps flat, but hit_data[35] -3.8 ps: no repair came after the skew"
   R40, "R39, with a swap kept only if the outputs keep 30 ps", +0.3, "-3.9 / +5.4", no, "the two leaves that clock the worst head bits were kept back"
   R41, "R39 and a repair of the port paths to 35 ps with rebuilt logic", -6.8, "-10.2 / +5.5", no, "outputs +29.0 ps flat; the rebuilt hit_ready cone was slower"
   R42, "R41 without the late leaves (7 threads)", -6.9, "-10.6 / +6.5", no, "same"
   R43, "late leaves after the tree, then the repairs, and a port-path repair to 35 ps without rebuilt logic", +6.3, "+5.2 / +6.5", yes, "inputs +5.4 ps and outputs +11.7 ps flat; the worst end is inside a tile"
   R44, "R43 without the late leaves", +0.2, "-6.4 / +6.5", no, "the port repair alone does not reach hit_ready"

R43 is the layout of release 1.3. After the tree, the 33 leaf buffers that
clock registers behind an input path with under 12 ps of slack go from LVT
to RVT, which shares their footprint and delays those registers' clock by
about 16 ps at SS (``late_input_margin``, ``flow/clock_tree.tcl``). The
repairs that follow see the paths that those registers launch, and each
repair after the tree also takes the port paths under 35 ps on their own,
with every other cell dont_touch (``repair_port_paths`` in
``flow/common.tcl``), so that the ``hit_data`` chains are sized for what
flat timing reads. The clock check's skew stays within its bound (45.8 ps
at SS against 62.5, ``make clock-report``), and the bridge within 8.6 ps.
The top has 8.7% SLVT and 59.7% RVT after recovery. R43's layout is the one
that the clean checkout of the sign-off built again (``runs/signoff.rst``,
"Release 1.3").
