=========================================================
Core-reset readies, the write-age check and the leaf rate
=========================================================

Three faults of the top's RTL were found by traffic at its ports that the
bench did not drive. All three were mended in commit d01a6d4, and the top
was laid out once for them (R45) from release 1.2's floorplan, with the
flow and settings of release 1.3. The tile's RTL and layout did not change:
the rebuilt tile carries release 1.3's DEF 2095ecd0 and GDS 9d22c34d.

Readies at the second edge of a core reset
==========================================

The port buffers ``alloa_leaf_input`` and ``alloa_ray_input`` take their
reset from the hub's registered copy (``stream_rst_n``), one edge after
``rst_n`` is first sampled low. Their ready registers were cleared only by
that copy, so both readies were still high at the second edge of a core
reset (E+1), and after a one-cycle reset at the first edge after it (L+1).
The transfer taken there was lost: a last ray left its group incomplete, and
a leaf entry was never tested. The hit port was already closed by ``rst_n``
itself.

Both ready registers are now also cleared by ``rst_n`` (``port_enable``), so
the readies are low at every edge from E+1 through L+4 and rise for L+5 at
every reset length. No other port of the core enters its reset through a
registered copy: the AXI slave reads ``axi_rst_n`` directly.

The bench (commit 0801aa9) judges the three outputs from E+1 on, drives core
resets of one cycle and longer and offers transfers across them. On the RTL
before the repair (commit db1ac51) ``reset_core`` and ``directed`` fail at
every core reset, for example::

   BENCH FAIL: cycle 496: core reset: leaf_ready 1 ray_ready 1 hit_valid 0 at reset edge 2, leaf and ray taken
   BENCH FAIL: cycle 4188: core reset: leaf_ready 1 ray_ready 1 hit_valid 0 in cycle 1 after reset, leaf and ray taken

The write-age assertion across a core reset
===========================================

``a_write_age`` in ``alloa_leaf_buffer.sv`` looked back 1 to 17 cycles with
``$past``, and ``disable iff`` switched it off only during the reset. A
reset that cut a streaming leaf, followed at once by a new leaf, made it
fail on the new leaf's write to bank 1, about 14 cycles after the reset, at
addresses that the reader had read just before it. The write is safe, since
the reset empties the reader's window and the tiles. The assertion now
counts only reads since the latest reset (``edges_since_reset``, which feeds
the checks alone and is removed by synthesis). The other assertions with a
history (``a_refused_entry`` in the leaf reader, and the tile stream's
``verdict_follows_input`` and ``testers_in_step``) look back from a valid
that the reset clears, so they cannot reach across it.

``reset_core`` now cuts a one-ray group's 300-triangle leaf with resets of
one to four cycles 511 to 514 cycles after its first entry, each with a
two-triangle leaf behind it (commit 1c9c76e). The results were right on the
old RTL, and only the assertion saw the fault::

   %Error: alloa_leaf_buffer.sv:218: Assertion failed in alloa_tb.dut.u_stream.u_leaf_buffer.g_checks[1].g_age[8].a_write_age: 'assert' failed.

The sign-off command's bench build keeps the RTL's assertions, so this
fails the bench. The gate-level runs have no assertions and cannot see it.

Rate on one-triangle and on long leaves
=======================================

A bank's part list holds 16 parts, and a part was a run of entries of one
leaf, so a bank of one-triangle leaves was full at 16 entries. That is fewer
than the 18 cycles an entry must wait after its last read, so the reader
finished each bank one or two cycles before the other bank's sixteenth
entry could be written. A part is now a run of entries of one group (a null
entry is a part of its own), since the leaves of a group come one after
another and nothing after the buffer needs the leaf boundaries.

A bank was also swapped in only when full or holding a leaf's end, so the
reader waited for a long leaf to end. A bank of 18 or more entries is now
ready whether or not it holds a leaf's end.

.. csv-table:: Tests per cycle, before (commit db1ac51) and after (d01a6d4)
   :header: bench, run, before, after

   stream unit bench, "``throughput_single`` seeds 1 and 2 (leaves of one triangle)", "14.580, 14.574", "16.000, 16.000"
   stream unit bench, "``throughput_long`` seeds 1 and 4 (leaves of 1 to 256)", "15.728, 15.739", "16.000, 16.000"
   top bench, "``directed``, one-triangle leaves", 14.582, 16.000
   top bench, "``directed``, leaves of 1 to 256", 15.486, 16.000
   top bench, "``workload`` (the throughput figure)", 15.964, 16.000

The long-leaf part of ``directed`` uses a seed that fell below 15.8 on the
old RTL: of eight seeds tried there, two did, and the others gave 15.90 to
16.00. The bench has no configuration with one tester per tile, so the
7.9 tests per cycle of such a unit was not checked.

Cost in the bench
=================

The command's ``rtl_simulation_s`` for the whole bench was 14.7 s before
the new parts and 21.2 s after them, in two runs under different load; most
of the growth is ``directed`` (1.6 to 3.9 s) and ``reset_core`` (0.6 to
0.9 s). The whole run S103, with the two later parts of ``directed`` and
under the load of the other checks, read 22.8 s, under the command's 40 s.
Line and branch coverage stayed at 99.79% and 99.61%.

Layout and sign-off
===================

The top was laid out once for the three repairs (R45), from release 1.2's
floorplan with release 1.3's flow and settings, in about seven minutes of
flow stages. Partial runs judged the layout before the whole runs: S98
(placement, electrical, slack, routing, clocks: all pass) and S99 (20 other
checks pass; ``levels`` failed only because the tile had no run of its own
in that build yet). A DRC-only run (S100) was stopped after 196 of its 348
windows to give its cores to the whole runs, and judged nothing.

.. csv-table:: The top before and after, whole runs
   :header: figure, release 1.3 (R43, S60), repaired (R45, S102 and S103)

   setup slack at SS, +7.4 ps, +2.1 ps (``bc_west_tri[157]`` into tile 0)
   hold slack at FF, +7.9 ps, +8.3 ps
   flow's own setup and hold (10_slack.txt), "+6.3 ps, +7.9 ps", "+0.4 ps, +8.5 ps"
   flat timing at SS and FF, "+5.2 ps, +6.5 ps", "+0.6 ps, +6.5 ps"
   cell area, "5,683 um2", "5,461 um2"
   synthesized cells, "19,228", "19,303"
   wire length, "684,467 um", "649,472 um"
   power on the workload, 368.2 mW, 367.4 mW
   worst drop (the command), "1.85% on VSS at the tile node", "1.98% on VSS at a hub repair buffer"
   tests per cycle (``workload``), 15.964, 16.0
   "mutants, all and control", "26 of 30, 17 of 20", "27 of 30, 17 of 20 (S102); 27 of 30, 18 of 20 (S103)"

The setup slack went to the broadcast wires across the strip, the class that
limited release 1.3's clock, since the placement of the hub moved with the
new netlist. Both slacks and the drop pass; no second layout run was made.

The whole run S102 left a new control survivor, 104: bank 1's second part
record taking the group-end flag of an entry whose write waits. With a part
per group, an entry waits on a full bank or a full part list only under
traffic that no bench run drove. Two parts at the end of ``directed``
(commit 3fc92ae) drive both under ``PAUSE``; on a copy of the RTL with the
mutant the run fails (lane 0 loses its hit and the counters differ), and the
top's whole run S103 with them caught 104. The same change of parts let the
stream unit mutant ``part4_null_lost`` survive in that bench's runs; its new
run ``null_parts`` writes every part record null and catches it (commit
9995ac4).
