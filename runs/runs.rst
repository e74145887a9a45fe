====
Runs
====

One row per flow run that decided something. Slack is setup slack at the slow
corner with scan flops, clock gates, 5% derates and 20 ps of uncertainty:
with ideal clocks for placed rows (build/LEVEL/reports/6_slack.txt), and with
the tree and extracted wires for routed rows (10_slack.txt, slow and fast
corner loaded together). Hold is the worst hold slack at the fast corner.
Overflow counts gcell edges over the real track capacity, and DRC the router's
markers. Placed rows have no tree or routes, so those columns read "not run".

.. csv-table::
   :header: run, inputs, level, stage, WNS ps, TNS ps, hold, overflow, DRC, area um2, record

   S1, first complete RTL, tile, synthesis, , , not run, not run, not run, "8,062", first-synthesis.rst
   S1, first complete RTL, top, synthesis, , , not run, not run, not run, "8,651", first-synthesis.rst
   P1, "working tree of 12:50, before commit eb17416", tile, placed, +1.4, 0, not run, not run, not run, "9,237", placement.rst
   P1, same, top, placed, -127.9, "-12,457", not run, not run, not run, "129,746", placement.rst
   P2, commit b0fdd7d, tile, placed, +3.1, 0, not run, not run, not run, "9,248", placement.rst
   P2, commit b0fdd7d, top, placed, +28.5, 0, not run, not run, not run, "129,854", placement.rst
   R1, commit 4d6cc5d, tile, routed, +10.5, 0, +7.5, 0, 0, "9,893", routing.rst
   R2, "working tree of 16:48, before commit 4d6cc5d", top, detailed route stopped, , , , 0, not run, , routing.rst
   R3, "working tree of 16:57, before commit 4d6cc5d", top, routed, -34.2, -870, +5.6, 0, 0, , routing.rst
   R4, commit 4d6cc5d, top, routed, +3.1, 0, +5.2, 0, 0, "131,031", routing.rst
   R5, commit d220b8c, top, routed, +12.8, 0, +8.9, 0, 0, , routing.rst
   R6, commit 5b8b191, top, routed, +22.3, 0, +8.8, 0, 0, , routing.rst
   R7, commit 4d77827, top, routed, +13.3, 0, +8.7, 0, 0, , routing.rst
   R8, commit 6f5d47f, top, routed, +12.4, 0, +8.0, 0, 0, , routing.rst
   S1, commit 610dae7, tile, whole sign-off, , , , , , , signoff.rst
   S2, commit 7840fd4, tile, "whole sign-off, PASS", +14.1, 0, +7.8, 0, 0, "9,736", signoff.rst
   S3, commit d220b8c, top, "whole sign-off, stopped in drc", , , , , , , signoff.rst
   S4, commit 5b8b191, top, "whole sign-off, stopped in drc", , , , , , , signoff.rst
   S5, commit 4d77827, top, "whole sign-off, FAIL (ir, drc)", +15.4, 0, +8.0, 0, 1454, "5,398 cells, 124,739 macros", signoff.rst
   S6, commit 6f5d47f (R8), top, "ir and drc only: drc pass, ir open (the command's tile node)", , , , , 0, , signoff.rst
   R9, commit ae72083, top, routed, +19.8, 0, +9.2, 0, 0, , "routing.rst, power-grid.rst"
   S7, commit ae72083 (R9), top, "ir and drc only: drc pass, ir open (the command's tile node)", , , , , 0, , power-grid.rst
   S8, "commit 2ab1e12 and the new test cases of c8ea9b9", tile, "function checks only, pass", , , , , , , specification (Surviving mutants)
   S9, same, top, "function checks only, pass", , , , , , , specification (Surviving mutants)
   S10, "commit 2ab1e12 and the test cases of c8ea9b9 (R9)", top, "release bars, FAIL (ir, open)", +18.1, 0, +7.6, 0, 0, "5,321 cells, 124,739 macros", signoff.rst
   S11, same, tile, "release bars, PASS", +14.1, 0, +7.8, 0, 0, "9,736", signoff.rst
   S12, "commit 66e673d, clean checkout", tile, "whole sign-off, PASS", +14.1, 0, +7.8, 0, 0, "9,736", signoff.rst
   S13, same (R9), top, "whole sign-off, OPEN (ir)", +18.1, 0, +7.6, 0, 0, "5,321 cells, 124,739 macros", signoff.rst
   S14, commit ae72083 (R9), top, "drc only, seed 2, pass", , , , , 0, , signoff.rst
   S15, same, top, "drc only, seed 3, pass", , , , , 0, , signoff.rst
   R10, "commit cc7d6c7, ECO on the base (R9 rebuilt)", top, "ECO, routed", +20.2, 0, +9.2, 0, 0, , eco.rst
   S16, same (R10), top, "frozen, equiv and rtl only, pass", , , , , , , eco.rst
   S17, "commit 83d09a8, clean checkout", tile, "whole sign-off, PASS", +14.1, 0, +7.8, 0, 0, "9,736", signoff.rst
   S18, "same (R10 rebuilt, DEF d16163f9)", top, "whole sign-off, OPEN (ir)", +18.8, 0, +7.6, 0, 0, "5,324 cells, 124,739 macros", signoff.rst
   S19, same, top, "release bars, FAIL (ir, open)", +18.8, 0, +7.6, 0, 0, "5,324 cells, 124,739 macros", signoff.rst
   S20, "commit bef3308 on the rebuilt base (R9)", top, "slack and corners only, pass", +18.1, 0, +7.6, , , , signoff.rst
   S21, "commit 6f2e101, clean checkout (release 1.1 rebuilt: R10's MD5 sums)", tile, "whole sign-off, PASS; 47.26 mW", +14.1, 0, +7.8, 0, 0, "9,736", power.rst
   S22, same, top, "whole sign-off, OPEN (ir); 474.0 mW", +18.8, 0, +7.6, 0, 0, , power.rst
   R11, "6f2e101 with the tester gates of 417a100, frozen outline", tile, routed, +10.7, 0, +5.1, 0, 0, "9,729", power.rst
   S23, same (R11), tile, "power only, 36.98 mW", , , , , , , power.rst
   R12, "R11 with the stream's triangle ring of 979b798", tile, routed, +5.5, 0, +6.9, 0, 0, "9,942", power.rst
   S24, same (R12), tile, "power only, 31.26 mW", , , , , , , power.rst
   R13, "R12 with power recovery (not kept)", tile, routed, +4.2, 0, +6.4, 0, 0, "9,931", power.rst
   S25, same (R13), tile, "power and slack only, 31.31 mW", +9.0, , +6.4, , , , power.rst
   R14, "R12 with the exact unit's gates of 7cded98: release 1.2's tile", tile, routed, +8.3, 0, +5.3, 0, 0, "9,867", power.rst
   S26, same (R14), tile, "power and slack only, 29.61 mW", +14.5, , +5.9, , , , power.rst
   R15, "R13 with sink clusters of 20", tile, routed, +8.2, 0, +6.1, 0, 0, "9,851", power.rst
   R16, "R14 with recovery and clusters of 20", tile, routed, +10.4, 0, +5.4, 0, 0, "9,956", power.rst
   R17, "R14 with recovery and clusters of 16", tile, routed, +8.8, 0, +6.9, 0, 0, "9,956", power.rst
   R18, "release 1.1's top RTL laid out anew with R16's views", top, routed, +12.3, 0, +7.0, 0, 0, "130,594", power.rst
   R19, "commit f19efa6, the top anew with R14's views", top, routed, +13.3, 0, +8.1, 0, 0, "130,498", power.rst
   S27, "commit f19efa6 (R14, R19)", top, "power and ir only: 332.6 mW, ir pass", , , , , , , power.rst
   S28, "commit ae333b5, clean checkout", tile, "whole sign-off, FAIL (rtl: the store read as a memory); the top's run stopped", , , , , , , signoff.rst
   R20, "commit 08a9e1b, clean checkout: release 1.2's tile (DEF 3a6a0b31)", tile, routed, +9.7, 0, +6.6, 0, 0, "9,866", signoff.rst
   R21, "same: the top (DEF 8eb37dcc)", top, routed, +11.7, 0, +7.7, 0, 0, "130,634", signoff.rst
   S29, same (R20), tile, "whole sign-off, PASS; 29.63 mW", +17.2, 0, +6.0, 0, 0, "9,804", signoff.rst
   S30, same (R21), top, "whole sign-off, FAIL (electrical: ray_valid without a port buffer)", , , , , , , signoff.rst
   R22, "commit 2f5f5ba: release 1.2's top, port buffers restored (tile as R20)", top, routed, +14.0, 0, +8.1, 0, 0, "130,608", signoff.rst
   S31, "commit 2f5f5ba, clean checkout (R20, R22)", tile, "whole sign-off, PASS; 29.63 mW", +17.2, 0, +6.0, 0, 0, "9,804", signoff.rst
   S32, same, top, "whole sign-off, PASS; 333.3 mW", +14.5, 0, +3.5, 0, 0, "5,413 cells, 124,739 macros", signoff.rst
   S33, same, tile, "release bars, PASS (998 s)", +17.2, 0, +6.0, 0, 0, "9,804", signoff.rst
   S34, same, top, "release bars, PASS (1760 s)", +14.5, 0, +3.5, 0, 0, "5,413 cells, 124,739 macros", signoff.rst
   S35 to S50, "R20's tile (GDS 17f7efb5)", tile, "drc only, seeds 1 to 16, all pass; 156 of 160 windows", , , , , 0, , signoff.rst
   R23, "commit 9207efd (release 1.2) at 625 ps", tile, routed, +1.1, 0, +6.6, 0, 0, "9,977", speed.rst
   R24, same, top, routed, -22.0, "-1,981", +6.3, 0, 0, "130,869", speed.rst
   S51, same (R23), tile, "slack and clocks only, FAIL (setup -0.5 ps, one end)", -0.5, , , , , , speed.rst
   R25, "R23 with the tile budgets of 470, 480 and 400 ps, least 30 ps", tile, routed, -68.4, -69, +2.4, 0, 0, "9,963", speed.rst
   R26, same, top, routed, -39.9, -506, +7.1, 0, 0, "130,876", speed.rst
   R27, "R25 with the ray load register ungated", tile, routed, +1.0, 0, +5.5, 0, 0, "9,883", speed.rst
   R28, "R27 and the result inputs loading when free", top, routed, +3.6, 0, +6.8, 0, 0, "130,719", speed.rst
   S52, same, top, "design and bench only, pass", , , , , , , speed.rst
   S53, same (R27), tile, "slack and clocks only, FAIL (shift hold, old shift budgets)", , , -25.1, , , , speed.rst
   S54, same (R28), top, "slack and clocks only, pass", +3.8, , +7.0, , , , speed.rst
   R29, "R28 with a first rewrite of the hit output", top, routed, -127.2, "-8,741", +7.1, 0, 0, "131,455", speed.rst
   R30, "R29 with wide rules for late nets (not kept)", top, routed, -127.2, "-8,741", +7.1, 0, 0, , speed.rst
   R31, "R28 with wide rules for late nets (not kept)", top, routed, -4.4, -4, +6.8, 0, 0, , speed.rst
   R32, "R29 with the AXI slave's clk registers at the column's middle", top, routed, -4.8, -17, +7.2, 0, 0, , speed.rst
   S55, same (R32), top, "slack only, pass", +3.8, , +7.0, , , , speed.rst
   R33, "R32 with the hit output's two cases", top, routed, -5.0, -65, +6.9, 0, 0, , speed.rst
   S56, same (R33), top, "slack only, pass", +16.7, , +6.9, , , , speed.rst
   R34, "R33 with the final stage's constraints read after extraction and its recovery", top, routed, +10.2, 0, +8.2, 0, 0, , speed.rst
   R35, "R34 with the AXI column as two boxes beside the bridge band", top, routed, +0.3, 0, , 0, , , speed.rst
   S57, same (R35), top, "placement, slack and clocks only; placement pass", , , , , , , speed.rst
   R36, "R35 with SLVT on input paths in the final stage (not kept)", top, routed, +0.3, 0, +6.3, 0, , , speed.rst
   R37, "R35 with logic rebuilt in the repairs after the tree (not kept)", top, routed, +1.4, 0, +7.3, 0, , , speed.rst
   R38, "R35 with the hit output's cases as kept nets (not kept)", top, routed, -19.5, "-3,691", +6.2, 0, , , speed.rst
   R39, "R35 with RVT leaves behind late inputs in the final stage (not kept)", top, routed, +8.9, 0, +5.4, 0, , , speed.rst
   R40, "R39 keeping 30 ps to the outputs (not kept)", top, routed, +0.3, 0, +5.4, 0, , , speed.rst
   R41, "R39 with a port-path repair to 35 ps, logic rebuilt (not kept)", top, routed, -6.8, , +5.5, 0, , , speed.rst
   R42, "R41 without the late leaves, 7 threads (not kept)", top, routed, -6.9, , , 0, , , speed.rst
   R43, "R35 with late leaves after the tree and a port-path repair to 35 ps: release 1.3's top", top, routed, +6.3, 0, +7.9, 0, 0, "130,879", speed.rst
   S58, same (R43), top, "placement, slack and clocks only", , , , , , , speed.rst
   R44, "R43 without the late leaves (not kept)", top, routed, +0.2, 0, , 0, , , speed.rst
   S59, "clean checkout of commit 2ac42bf (release 1.3), R27", tile, "whole, PASS (1582 s)", +5.4, 0, +4.9, 0, 0, "9,820", signoff.rst
   S60, same (R43), top, "whole, PASS (5157 s)", +7.4, 0, +7.9, 0, 0, "5,683 cells, 124,739 macros", signoff.rst
   S61, same (R43), top, "release bars with seed 4, FAIL (mutants 25 of 30)", , , , , , , signoff.rst
   S62, "same checkout at 130bac9 (R27)", tile, "release bars with seed 5, PASS (4651 s)", +5.4, 0, +4.9, 0, 0, "9,820", signoff.rst
   S65 to S68, "R27 (working build)", tile, "drc only, seeds 1 to 4, all pass; 108 of 160 windows with S59", , , , , 0, , signoff.rst
   S69, "R43 (working build)", top, "drc only, seed 5, pass (11,008 s); 675 of 1,740 windows with S60 and S61", , , , , 0, , signoff.rst
   S70 to S73, "R43 (working build)", top, "drc only, seeds 2, 3, 6 and 7, all pass; 1,055 of 1,740 windows with S60, S61 and S69", , , , , 0, , signoff.rst
   S74 to S81, "R27 (working build)", tile, "drc only, seeds 6 to 13, all pass; 152 of 160 windows with S59, S62 and S65 to S68", , , , , 0, , signoff.rst
   S63, "R27 (the same files, in the working build)", tile, "slack and clocks at 680 ps, PASS", +60.4, , +4.9, , , , signoff.rst
   S64, same (R43), top, "slack and clocks at 680 and 1,360 ps, PASS", +62.4, , +7.9, , , , signoff.rst
   S82 and S83, "R43 (working build)", top, "drc only, seeds 10 and 11, both pass; 1,203 of 1,740 windows with S60, S61 and S69 to S73", , , , , 0, , signoff.rst
   S84 and S85, "R43 (working build), the 1.3 bench", top, "mutants only, seeds 1 (PASS, 26 of 30) and 8 (FAIL, 24 of 30)", , , , , , , "signoff.rst, bench.rst"
   S86, "R27 (working build), the 1.3 bench", tile, "mutants only, seed 14, PASS (28 of 30)", , , , , , , "signoff.rst, bench.rst"
   S87, "R43 (working build), the bench with six of its new parts", top, "lock, design, bench and coverage only, pass", , , , , , , signoff.rst
   S90 to S97, "R27 (working build)", tile, "drc only, seeds 15 to 22, all pass", , , , , 0, , signoff.rst
   S88, "clean checkout of commit 0049180 (the 1.3 layouts)", top, "release bars with seed 4, stopped in drc by the end of the session; every other check had passed, mutants 28 of 30 and 19 of 20; its folder went with the machine", , , , , , , signoff.rst
   R45, "commit d01a6d4 (the repaired top RTL) on release 1.2's floorplan", top, routed, +0.4, 0, +8.5, 0, 0, "130,657", resets-and-rate.rst
   S98, same (R45), top, "placement, electrical, slack, routing and clocks only, all pass", +2.1, 0, +8.3, , , , resets-and-rate.rst
   S99, same (R45), top, "the other layout checks: 20 pass, levels fails since the tile had no run of its own in that build yet", , , , , , , resets-and-rate.rst
   S100, same (R45), top, "drc only, stopped after 196 of 348 windows to free the cores for S102, not judged", , , , , , , resets-and-rate.rst
   S101, "commit 510b58f, the tile of R27 rebuilt (DEF 2095ecd0, GDS 9d22c34d)", tile, "whole, PASS (1,689 s)", +5.4, 0, +4.9, 0, 0, "9,820", signoff.rst
   S102, same build (R45), top, "whole, PASS (3,510 s)", +2.1, 0, +8.3, 0, 0, "5,461 cells, 124,739 macros", signoff.rst
   S103, "commit 3fc92ae, the same build (R45)", top, "whole, PASS (3,414 s)", +2.1, 0, +8.3, 0, 0, "5,461 cells, 124,739 macros", signoff.rst

Areas are the design area that the layout tool reports (cells, taps and
macros, without fill; the top's includes its ten SRAMs and the eight tiles).
Synthesis areas are cell areas, the top's with its SRAMs.
