=====================
Alloa-RTT release 1.0
=====================

Release 1.0 is tag ``v1.0``. Its design and scripts are those of commit
66e673d, from which ``make signoff`` ran on a clean checkout (runs S12 and
S13, Runs, "Sign-off of the levels"). The commits after it up to the tag
add records, documents and ``flow/drc_windows.py``, which places the DRC
windows of a run on the die, and change nothing that ``make signoff`` runs.

What is signed off
==================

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
============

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
========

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
5.0% SLVT and 71.1% RVT in the tile, and 6.4% SLVT and 64.8% RVT in the top
after recovery.
