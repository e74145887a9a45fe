=====================
Sign-off of the levels
=====================

Each level was run whole by the sign-off command, in modes ``func`` and
``shift`` at the slow (SS), typical (TT) and fast (FF) corners, on the
routed databases of commit d220b8c. The tile runs first, since the top
needs its pass on the same GDS. ``runs/signoff.csv`` holds the figures that
the record check compares later runs with.

Tile (run S2)
=============

``make signoff-rtt_tile`` with ``--record``, 1,668 s and 7.0 GB:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 414 s
   PASS  lvs          7 of 7 items passed, 517 s
   PASS  routing      5 of 5 items passed, 797 s
   PASS  rtl          6 of 6 items passed, 971 s
   PASS  drc          3 of 3 items passed, 1141 s
           note: the deck ran on 36 of the die's 160 windows; --seed draws others
           note: 13546 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  gatesim      22 of 22 items passed, 1207 s
   PASS  power        3 of 3 items passed, 1541 s
   PASS  clocks       10 of 10 items passed, 1645 s
   PASS  ir           2 of 2 items passed, 1653 s
           note: static, with ideal supplies: VDD over its 42 pin shapes on M5; VSS over its 42 pin shapes on M5
   SIGNOFF PASS rtt_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. csv-table::
   :header: figure, value

   setup slack, "+14.1 ps (func, SS), from the tester's edge to its magnitude sum"
   hold slack, "+7.8 ps (func, FF)"
   shift mode, "setup +4.32 ns, hold +7.8 ps"
   clock latency and skew, "234 ps at SS, 20.2 ps; port registers within 6.4 ps of the mean"
   clock slew at TT, 26.7 ps (limit 60)
   utilization, 68.6% of the core
   power on the workload, "47.3 mW, of which 7.2 mW clock and 0.06 mW leakage"
   IR drop, "0.40% on VSS, 0.39% on VDD (limit 1%)"
   mutants, "28 of 30, 19 of 20 in control"
   coverage, "100% of lines and branches"

Two earlier whole runs (S1) failed gatesim and rtl. From all ones, the hub's
assertions fired in the first cycle, before the synchronous reset had
reached the units; the bench now holds assertions off for the first eight
cycles. The rtl check found no partner for the tester's arrays of several
dimensions (2,110 registers), because synthesis named their bits by element
and the check's reader by first index and bit. Synthesis now takes the
reader's names (commit 7840fd4).

The DRC deck of the kit ran on 36 windows of 160, as the command chooses;
the other windows were not checked. ASAP7 has no antenna rules, so that
check does not apply, and the IR drop is fed at the tile's M5 pins as ideal
supplies.
