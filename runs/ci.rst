==========
CI runtime
==========

``make ci`` runs the function checks of both levels (design, bench, coverage
and mutants), the unit benches, the flow of both levels through detailed
routing with the checks on its results, the early sign-off runs and the
equivalence proofs. The old rule made its 19 targets one after another. The
new one runs the same 19 steps in three lanes under ``make -j 3``: the top's
function run, the flow with every check that reads it, and the tile's function
run with the model check and the unit benches. Every job keeps the thread count
that its own rule gives, as before, and the top's function run now sets the
end of the run.

Both runs below started from a fresh clone with an empty build folder and an
empty HOME. Other work shared the machine during both (load average, sampled
once a minute, 4.8 to 24.6 in C1 and 12.7 to 29.2 in C2, on 15 cores). Max RSS
is that of the largest single process of a target.

C1, serial
==========

Commit b5d9e0c. Each target of the old rule ran alone, in the rule's order,
as ``make TARGET THREADS=8``. All passed.

.. csv-table::
   :header: target, wall s, max RSS MB

   model-check, 3, 15
   function-rtt_tile, 322, "2,314"
   function-alloa_rtt, "1,069", "4,414"
   units, 243, 891
   synth-rtt_tile, 16, 573
   synth-alloa_rtt, 6, 344
   route-rtt_tile, 104, "1,622"
   views-rtt_tile, 23, 698
   route-alloa_rtt, 195, "1,994"
   check-floorplan, 53, 554
   check-slack, 5, 13
   check-routed, 6, 13
   scan-shift, 12, "1,112"
   reset-x, 6, "1,111"
   clock-report, 22, 624
   flat-timing, 72, "2,846"
   early, 352, 872
   equivalence, 55, "1,329"
   pictures, 27, 422
   total, "2,591",

C2, three lanes
===============

Commit 2ab1e12 with the new Makefile, run as CI runs it (``bash .ci/run``
with CI=true). Start and end count from the start of the run, and CPU is the
step's average load in percent of one core. All 19 steps passed.

.. csv-table::
   :header: step, lane, start s, end s, wall s, max RSS MB, CPU %

   function-alloa_rtt, function, 0, "1,193", "1,193", "4,417", 370
   synth-rtt_tile, flow, 0, 19, 19, 573, 136
   synth-alloa_rtt, flow, 19, 27, 8, 343, 111
   route-rtt_tile, flow, 26, 180, 154, "1,628", 226
   views-rtt_tile, flow, 181, 205, 24, 697, 237
   route-alloa_rtt, flow, 205, 504, 299, "1,968", 233
   early, flow, 503, 894, 391, 871, 228
   equivalence, flow, 894, 955, 61, "1,404", 160
   pictures, flow, 955, 975, 20, 422, 99
   flat-timing, flow, 975, "1,046", 71, "2,850", 200
   check-floorplan, flow, "1,051", "1,092", 41, 556, 103
   clock-report, flow, "1,046", "1,065", 19, 621, 165
   check-slack, flow, "1,064", "1,069", 5, 13, 100
   check-routed, flow, "1,070", "1,075", 5, 13, 100
   scan-shift, flow, "1,076", "1,083", 7, "1,104", 293
   reset-x, flow, "1,083", "1,089", 6, "1,238", 277
   function-rtt_tile, others, 0, 306, 306, "2,313", 475
   model-check, others, 306, 309, 3, 15, 85
   units, others, 309, "1,051", 742, 891, 76
   total, , 0, "1,193", "1,193", ,

The routed tile's DEF had the same MD5 sum in C1 and C2, and both function
runs of each level printed the same verdicts, item counts, mutant survivors
and figures. The top's layout differs between the two commits, because its
power grid changed in between. Steps ran longer side by side than alone,
units most of all (742 s in C2 against 243 s in C1).

The early step then ran the sign-off command without ``-j``, so it took
every core of the machine. From commit 66e673d its rule gives ``-j 4``.

C3, lanes, early pinned
=======================

Commit 66e673d, with the new test cases and the early runs on four cores,
run as ``sh .ci/run`` from a fresh clone with an empty HOME, while the
top's whole sign-off run S13 and two DRC draws shared the machine (load
average about 38). All 19 steps passed in 1,414 s. The early step took
476 s at four cores, and the unit benches 761 s.

C4, release 1.3
===============

Commit 939745d (release 1.3 with the unit tests for the release bars'
survivors), run as ``env -i HOME=EMPTY PATH=$PATH sh .ci/run`` from a
fresh clone, while DRC draws of the tile (three threads, in the last
minutes six) and, in its last minutes, ``make unit-mutants`` shared the
machine. All 20 steps passed in 1,465 s (from the clone's start to the
log's last line). Step walls from its summary: function-alloa_rtt 1,000 s,
units 613 s, route-alloa_rtt 427 s, early 402 s, function-rtt_tile 400 s,
check-base 369 s, route-rtt_tile 160 s; the rest under 70 s each.

C5, the repaired top
====================

Commit ef2bda9, run as ``env -i HOME=EMPTY PATH=$PATH sh .ci/run`` from a
fresh clone on an otherwise idle machine. All 20 steps passed in 1,367 s.
Step walls from its summary: function-alloa_rtt 1,009 s, units 585 s,
function-rtt_tile 405 s, route-alloa_rtt 397 s, early 359 s, check-base
311 s, route-rtt_tile 158 s; the rest under 70 s each. The clone's top
layout has R45's sums (DEF a3ec3a5e, GDS be490566).
