==================
ECO of release 1.1
==================

Release 1.1 fixes the result arbiter's order (specification, "Hit table").
The top was closed, so the fix went in as a functional ECO on release 1.0's
routed top (run R10), and the rest of that layout stays as it was signed.

The change
==========

The 1.0 arbiter built its mask of the tiles above the last winner with a loop
that ran from the top bit down and read each bit before writing it, so only
the tile right after the last winner went ahead of the lowest waiting tile.
Two fixes were open: keep the one-hot ``last_winner`` and add the prefix OR
behind it, or hold the mask itself in the register. We chose the second.
``last_winner`` now holds the last winner as a thermometer code (bit i set
when its number is i or lower), the mask is that code shifted up by one, and
the prefix OR sits ahead of the register. The winner's path through
``head_valid`` and ``after_last`` is then the same logic as in 1.0, and only
the next-state logic of the seven ``last_winner`` registers changes. They
keep their names and their reset value (all zero), so the scan chains and the
clock tree stand. With the prefix OR behind the register, the winner's path
would have grown by two or three gates on every ``pop`` and ``winner_data``
path, and the ECO would have taken in the cones of every register that these
feed (1,019 endpoints and 1,452 cells in a first trial on the other form).

The RTL change is ``flow/release_1_1.patch``. The base build copies the RTL
into ``build/alloa_rtt_base`` and takes the patch back there.

The stage
=========

``make route-alloa_rtt`` builds the base, synthesizes the RTL as it stands
and runs two steps.

``flow/eco_patch.py`` simulates the base's routed netlist and the new
netlist on 6,144 random values a cut (registers, ports, memory and tile
outputs, matched by name; six biases from 0.04 to 0.96) and compares every
endpoint. It takes each changed endpoint's cone from the new netlist back to
nets whose values a routed net already carries, so logic that did not change
is not copied. The proof is the equivalence check below.

.. code-block:: text

   endpoints compared: 9311, changed: 6
   routed endpoints without a partner (scan pins left out): 0
   cells copied from the new netlist: 22, inverters: 2
   routed nets that the patch reads: 28

The changed endpoints are the D pins of ``last_winner[1]`` to
``last_winner[6]``; bit 0's next state is the same in both.

``flow/eco.tcl`` opens the base's routed database, removes fill, adds the
patch, rewires the six D pins and sweeps the ten gates that nothing reads any
more. Each new cell starts at the mean of the pins it meets, and the detailed
placer legalizes the new cells with every other cell locked; the others get
their own status back afterwards. Nets whose pins changed lose their wires and
are routed again, incrementally. Timing is then repaired only if the patch
misses a margin, with every base cell and every net that meets no patch cell
set dont_touch. Fill returns, and the stage writes the database, DEF, GDS,
SPEF and reports as the final stage does. It took 13 s on 8 threads in the
clean build of S18.

Timing
======

The patched registers' slack, from the stage's log (setup at SS, hold at FF,
extracted wires):

.. csv-table::
   :header: state, setup at last_winner D, worst setup, hold at last_winner D, worst hold

   "base (R9, its own SPEF)", +113.4 ps, +19.8 ps, +37.3 ps, +9.2 ps
   "patch routed, before repair", -66.3 ps, -66.3 ps, +74.8 ps, +9.0 ps
   "after repair within the patch", +74.2 ps, +20.3 ps, +73.5 ps, +9.0 ps

Before repair the path ran from ``last_winner[5]`` through the 1.0 logic that
forms ``pop`` (``_28360_``, an AO32x1 with seven loads and 151 ps of slew)
into two RVT gates of the patch that drive 8.4 fF to ``last_winner[4]``
(``build/alloa_rtt/reports/eco_paths.txt``). Synthesis had sized the patch
for no wires. Repair added 25 buffers on the patch's nets, one of them
splitting ``_28360_``'s loads, and sized two patch gates, and setup came to
+74.2 ps there. The winner's path itself is unchanged: the worst setup path
of the top (+20.2 ps after the ECO, +19.8 ps before) does not pass through
the patch.

``make arbiter-paths`` (``flow/arbiter_paths.tcl``) times the paths from
the seven ``last_winner`` registers at SS alone, one session a database, on
the base and on the ECO'd top of the S18 build with their own SPEF:

.. csv-table::
   :header: path from last_winner, "1.0 base", "1.1, after the ECO"

   "winner's path, to the commit stage (``read_ray``, ``c0_hit``)", "+89.8 ps (``read_ray[5]``)", "+90.6 ps (``read_ray[2]``); ``read_ray[5]`` +91.3 ps"
   "next state of ``last_winner`` (the patch)", "over +101 ps (not among the 12 worst)", "+84.1 ps (``last_winner[2]``)"

The winner's path kept its depth and its slack to within 1.5 ps. The patch's
own path is the worst from these registers in 1.1 and has 84 ps to spare.
The stage's figures above come from its own session and read about 10 ps
lower.

The stage against the checks
----------------------------

The two figures time different paths. The stage reports the worst path into
the six patched D pins from any register, which is also what the sign-off
reports for those endpoints. At ``last_winner[2]`` that path starts at
``head_valid`` of result input 1 (``u_results.g_input[1].u_input``).
``make arbiter-paths`` reports only the paths that start at the seven
``last_winner`` registers, and its worst comes from ``last_winner[0]``. In
one session on the same database and SPEF the two sets read +74.0 ps and
+84.1 ps, exactly as the two commands print them.

We tested the other suspects one at a time on the ECO'd layout, in scratch
sessions with the stage's set-up. None of them moved the patched registers'
slack by 0.01 ps, at SS for setup or at FF for hold:

- SS alone against SS and FF in one session, with the tile's views of both
  corners loaded
- the SPEF read once against once for each corner (``read_spef -corner``)
- the extraction handed straight to the timer (``-for_timing``) against
  the written SPEF
- in OpenROAD's timer, which the sign-off uses, its functional mode
  (``scan_en`` held at 0) against the flow's free ``scan_en``

Derates and clocks come from the same SDC in both, with clocks propagated.

What remains is the extraction. The sign-off extracts the DEF afresh with
OpenROAD's extractor and the platform's rules, while the stage and
``final.spef`` use the router's own. On the same wires the sign-off's SPEF
has 6% less capacitance in total and 12% less on the median net, so the
patch's path reads 6 ps slower in the stage. With the sign-off's SPEF read
into the stage's timer, the path reads within 0.2 ps of the sign-off. No
setting of the router's extraction comes close: its older engines and the
options ``-lef_res``, ``-cc_model``, ``-context_depth``, ``-max_res`` and
``-coupling_threshold`` all gave between +73.7 and +74.6 ps. The stage
stays on the router's extraction. It is 6 ps pessimistic for the patch's
setup, but 2 ps optimistic for its hold (far above the 5 ps margin), and
1.4 ps optimistic on the worst setup path of the top (+20.2 against
+18.8 ps, ``u_counters.hits[9]``).

``flow/eco.tcl`` now names the start and end of each path it reports, gives
each corner the SPEF by name, and times the patched registers again on the
database as written, fill included, with its own ``final.spef``. That last
figure is the one to compare with the checks, and it reads 0.15 ps below
the one after repair. The stage writes the same DEF, GDS, SPEF and netlist
as before.

All figures below are on the 1.1 build of commit 6f2e101 (DEF d16163f9),
setup at SS and hold at FF:

.. csv-table::
   :header: figure, paths, setup, hold, made by

   "stage, after repair (before the change)", "into the patched D pins", +74.2 ps, +73.5 ps, "``make eco``"
   "stage, as written (after the change)", "into the patched D pins", +74.0 ps, +73.5 ps, "``make eco``"
   "arbiter paths", "from the seven ``last_winner`` registers", +84.1 ps, , "``make arbiter-paths``"
   "stage's timer, set of arbiter paths", "from the ``last_winner`` registers into the patched D pins", +84.1 ps, , "a scratch session of the router with the stage's set-up and ``final.spef``"
   "sign-off", "into the patched D pins", +80.2 ps, +71.5 ps, "``signoff run signoff/alloa_rtt.toml --only slack``, mode func"
   "stage's timer, sign-off's SPEF", "into the patched D pins", +80.0 ps, +71.3 ps, "the same session with the sign-off run's SS SPEF"

Two questions stay open. The router's and the sign-off's extraction differ
across the whole top, and the base was closed on the router's. On the top's
worst path (``u_counters.hits[9]``), the stage's timer reads +14.6 ps with
the sign-off's SPEF, 4.2 ps below the sign-off's timer on the same SPEF.
That path does not pass through the patch, and we did not look into it.

What changed
============

From ``build/alloa_rtt/reports/eco.txt`` (fill is laid again around the
patch, and keeps its names elsewhere, since they follow row and site):

.. csv-table::
   :header: count, all, of which fill

   cells added, 113, 64
   cells removed, 84, 74
   cells resized, 29, 29
   cells moved, 0, 0
   nets rerouted, 89,

The sign-off command's ``frozen`` check counts no fill, and routed nets by
their wires. On the same layout (S18) it reads:

.. csv-table::
   :header: figure, value, what it counts

   cells_added, 49, "the 24 patch cells and 25 repair buffers"
   cells_removed, 10, "the swept gates, listed under ``except``"
   cells_resized, 0, "the two resized patch gates were new cells"
   cells_moved, 0,
   nets_rerouted, 105, "the stage's 89 and 16 neighbours whose wires the router moved"

The 16 neighbours and the windows of the DRC draw that cover the patch are
in "Sign-off of the levels" (Release 1.1, "DRC windows").

Checks
======

Run on the layout of this record before the whole runs (S16), and again in
the clean checkout of commit 83d09a8 (S17, S18), which rebuilt the base
with R9's MD5 sums and the ECO'd top with R10's (DEF d16163f9):

- ``make check-base``: the base's DEF and GDS have R9's MD5 sums
  (``flow/release_1_0.md5``). Seen failing on the ECO'd layout.
- ``make equivalence``: the RTL against the new netlist and that netlist
  against the ECO'd routed one, both equivalent (S16's layout).
- ``signoff run --only frozen,equiv,rtl`` (S16), and the whole run (S18):
  ``frozen`` keeps ports, pins, pin order, outline, clock tree and
  placement, with the ten removed gates listed under ``except``; ``equiv``
  takes the new netlist as ``files.synth`` and proves 5,630 registers and
  108 outputs equal to it.
- The hand-off LEF and both modes' SDC written from the base database equal
  those of 1.1 (compared with ``cmp``); the Liberty differs.

The whole runs of release 1.1 are in "Sign-off of the levels" (Release 1.1).
