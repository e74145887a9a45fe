==========================================
First synthesis and the sizing parameter
==========================================

We synthesized both levels at full size as soon as the RTL was complete, at
the slow corner with RVT and LVT cells and every register kept
(build/LEVEL/synth/results.txt), and compared the counts with the plan's
estimates. The tile was also synthesized once with ``TESTERS_PER_TILE`` set
to 1 in a copy of the package, to see where the parameter's range lands.

=========================  ============  ==========  =========  ===========
run                        cells         registers   area um2   estimate
=========================  ============  ==========  =========  ===========
tile, 2 testers (first)    52,996        10,139      8,062      38,000
tile, 2 testers (latest)   51,434        11,510      8,157      38,000
tile, 1 tester             35,995        8,972       5,781      38,000
top's own logic (first)    18,378        5,578       8,651      28,000
top's own logic (latest)   19,316        5,594       8,651      28,000
=========================  ============  ==========  =========  ===========

The top's area includes its ten SRAMs (5,477 um2 of macros).

Where the tile's cells go, from the unit syntheses: a tester about 15,000,
the exact unit about 10,300, the replay queue about 4,000, and the rest of
the tile (input and stream logic, ray registers, group ends, results) about
5,000. The tester is twice the plan's share. Its floor is the partial products
of the filter's 19 products (about 2,200 Booth partial-product bits) and its
2,057 pipeline flops, and synthesizing it at a relaxed clock saved only 8%.

Decision
========

``TESTERS_PER_TILE`` stays at 2. One tester per tile comes nearer the cell
estimate (36,000 against 51,400), but it leaves eight lanes: a group could
then hold only eight rays, against the sixteen that the requirements and the
ray ID format give, and the unit could test at most eight pairs per cycle,
against the specification's goal of 15.8. The cell counts are estimates,
while the throughput goal is a limit, so we keep two testers and carry the
larger tile. The tile outline follows from the synthesized area (see the
specification, section "Floorplan").

Not done: narrowing the filter's distance-cull products, which is where a
smaller tester would have to come from, needs a new derivation of the bounds
and was not attempted.
