==================
Alloa-RTT releases
==================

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
