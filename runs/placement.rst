=========================
Placement of both levels
=========================

Both levels were taken through the flow's stages (floorplan, power grid, scan
flop swap, global placement, scan stitch, repair and detailed placement) at
full size, and timed at the slow corner with ideal clocks, 5% derates, 20 ps
of setup uncertainty, scan flops and clock gates in. The goal for this step
is a worst slack no worse than -34 ps (5% of the period) at both levels.

First run (P1)
==============

The tile met the goal at once (+1.4 ps), but only after the layout repair
was allowed SLVT cells: with RVT and LVT alone it stood between -98 and
-164 ps in the tester's deepest stages (the distance numerator's carry-save
tree, the edge functions' final add, the determinant bound) and in the exact
unit's divider remainder.

The top missed by 127.9 ps, and its repair spent SLVT on 30.4% of its cells.
The worst paths, by register word (build/alloa_rtt/reports/6_worst_paths.txt):

.. csv-table::
   :header: slack ps, path, stages

   -127.9, ``u_counters.replays`` to ``u_axi.s_axi_rdata``, 23 to 26
   -115.5, ``rst_n`` port to ``u_axi.s_axi_rdata``, 19
   -55 to -40, ``u_reset.core_rst_n`` to about 370 hub flops, 26
   -24.4, ``u_stream.refuse_valid_q`` to the reader, 18

All four are in the RTL. The counters' 224 bits crossed about 340 um of strip
to the AXI slave's read mux in the west column inside one ``axi_clk`` cycle,
the raw core reset reached the read data, one reset register fed the whole
hub, and the reader compared each refused sequence number against a window
of 17 entries.

Fixes (commit b0fdd7d)
======================

* The slave registers a one-hot select on ``axi_clk`` for a read of
  ``STATUS`` or a counter, the counters register the selected word on
  ``clk``, and the slave answers one ``axi_clk`` cycle later. Only 32 bits
  cross the strip.
* The core-reset status that the slave reads is a register.
* Each hub unit has its own registered reset copy, next to its loads.
* The reader finds the refused entry by the age of its read, which is always
  16 cycles, and an assertion checks its sequence number.

Second run (P2)
===============

======================  ===========  ===========  ===========  ===========
figure                  tile P1      tile P2      top P1       top P2
======================  ===========  ===========  ===========  ===========
worst slack             +1.4 ps      +3.1 ps      -127.9 ps    +28.5 ps
total negative slack    0            0            -12,457 ps   0
placed utilization      65.1%        65.1%        n/a          n/a
SLVT share              4.5%         4.8%         30.4%        28.4%
RVT share               70.1%        68.1%        44.3%        50.4%
======================  ===========  ===========  ===========  ===========

The top now meets the goal with 28 ps to spare; its worst path is the west
broadcast copy into ``u_tile_0``. Its SLVT share, however, is still over the
25% cap. In a run on the working tree just before the last commit it read
15.5%, so the share moves by several points with small changes of the
inputs: the repair buys SLVT on the long hub-to-tile and hub-to-AXI wires and
nothing hands it back afterwards. That is listed as ``alloa_rtt.vt_mix`` in
signoff/pending; the Vt recovery after the clock tree is to bring it under
the cap.

The floorplan check passes at both levels (19 and 56 items): 65.1% placed
utilization in the tile (68% once routed), a strip of 4.37 to 1, 10.8 um
channels, the east tiles mirrored, the SRAMs' pins facing the logic, four
tile chains of 2,877 or 2,878 flops, four top chains on ``clk`` and one on
``axi_clk``, and ``scan_en`` on a buffer tree. ``signoff run --early`` gives
PARTIAL (its best) at both levels. The placed tile and top netlists were
proved equal to the RTL in two steps (RTL against the synthesized netlist,
then that netlist against the placed one).

Not checked at this step: hold, clock trees, routing, IR drop.
