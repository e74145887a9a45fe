====
Runs
====

One row per flow run that decided something. Slack is setup slack at the slow
corner with ideal clocks, scan flops, clock gates, 5% derates and 20 ps of
uncertainty, from build/LEVEL/reports/6_slack.txt. Hold, overflow and DRC
need a clock tree and routing, which no run has reached yet, so those
columns read "not run".

.. csv-table::
   :header: run, inputs, level, stage, WNS ps, TNS ps, hold, overflow, DRC, area um2, record

   S1, first complete RTL, tile, synthesis, , , not run, not run, not run, "8,062", first-synthesis.rst
   S1, first complete RTL, top, synthesis, , , not run, not run, not run, "8,651", first-synthesis.rst
   P1, "working tree of 12:50, before commit eb17416", tile, placed, +1.4, 0, not run, not run, not run, "9,237", placement.rst
   P1, same, top, placed, -127.9, "-12,457", not run, not run, not run, "129,746", placement.rst
   P2, commit b0fdd7d, tile, placed, +3.1, 0, not run, not run, not run, "9,248", placement.rst
   P2, commit b0fdd7d, top, placed, +28.5, 0, not run, not run, not run, "129,854", placement.rst

Areas at placement are the design area that the layout tool reports (cells,
taps and macros; the top's includes its ten SRAMs and the eight tiles).
Synthesis areas are cell areas, the top's with its SRAMs.
