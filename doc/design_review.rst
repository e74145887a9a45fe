====================
Design review record
====================

The plan was reviewed in two rounds by reviewers who had only the
requirements and the plan. Each row below is one finding: the case that
breaks the plan, its severity, what we changed (or why nothing), and the
test or run that must show the fix. Rows 1 to 11 come from the first round
and rows 12 to 17 from the second; rows 18 to 22 are the findings on the
plan of release 1.3. The last column names the check; its
state at each landing is in the README and in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A hold on the tester pipelines let a triangle read just before a
       long stall be settled about 122 cycles after its read, against the
       16-cycle bound.
     - high
     - Nothing behind the read ever stops. A tile that cannot queue a
       triangle's replays refuses it, and the hub rewinds and re-reads. The
       verdict always comes 14 cycles after the read.
     - bench run ``replay`` (refusals and rewinds, results exact); tile
       assertion on input-to-verdict latency; message model
   * - 2
     - A stall level let the replay queue overflow: four double replays in a
       row took the count from 1 to 9 before the stall took effect.
     - high
     - Refusal is decided at the verdict on the exact occupancy, so a
       replay is never written into a full queue.
     - tile assertion that the queue never overflows; bench run ``review``
       with four consecutive double replays in one tile
   * - 3
     - A stall froze the register behind the SRAMs while a read was in
       flight, and the macro's output changed under it.
     - high
     - Stalls stand ahead of every SRAM read and read data is registered in
       the cycle it appears, in the leaf buffer, the ray buffer and the hit
       table.
     - bench runs ``backpressure`` and ``replay``; gate-level runs of the
       sign-off command
   * - 4
     - End markers took an exact-unit slot and a broadcast slot, so groups
       of 32 or 64 triangles ran at 10.7 or 12.8 tests per cycle.
     - high
     - The group end is a flag on the group's last entry and passes the
       tile without exact-unit time or queue room. Only ``leaf_null`` costs
       a broadcast slot.
     - bench run ``workload``, ``FIGURE tests_per_cycle`` against 15.8
   * - 5
     - The ports could deadlock: a leaf waits for its rays, which wait
       behind a ray for a busy slot whose group's last leaf is behind the
       first leaf. A group of fewer than 16 rays had no end.
     - high
     - Rules for the traversal unit, the last-ray mark, a per-group
       complete bit, and a lane-valid bit that settles empty lanes.
     - message model with the rules as invariants; bench checks of the
       rules and a 12-ray group in ``smoke``
   * - 6
     - A reused group number let a new leaf meet the old rays still in the
       ray buffer.
     - high
     - The complete bit is set by the last ray and cleared at retire, and
       the reader waits on it.
     - bench run ``review``, a group reused right after its results
   * - 7
     - A retire readout held the hit table's read port, commits to one ray
       bunched up behind it, and a read on the same edge as a write returned
       the old entry, losing a commit at distance two.
     - high
     - The compare forwards from the writes of both commits ahead of it,
       and commits and retire reads alternate fairly.
     - pipeline model; bench run ``review``, two commits to one ray one
       cycle apart with tied distances during a retire readout
   * - 8
     - One leaf per bank starved the broadcast with mixed leaf sizes
       (10.7 tests per cycle for leaves of 12 and 4).
     - high
     - A bank takes consecutive leaves up to 256 entries and the banks swap
       when the read bank has drained.
     - bench run ``workload`` (mixed leaf sizes) and ``review``
       (12 and 4 alternating)
   * - 9
     - The single-port ray buffer spends 32 accesses on a group, so groups
       of 16 triangles run at 8 tests per cycle.
     - medium
     - Ray loads start once the next group's first leaf is buffered and
       take priority over ray writes. Full rate is stated for groups of 32
       triangles or more.
     - bench run ``workload`` (groups of 32 to 256); ``review`` prints the
       rate of 16-triangle groups
   * - 10
     - The tester's multiply trees did not fit one cycle without an
       all-SLVT cone, which breaks the 25% SLVT cap.
     - high
     - Every multiply tree is split across two cycles with a carry-save
       register, and the verdict moves to cycle 14.
     - placed timing at the slow corner within 5% of the period, with the
       Vt mix (runs/)
   * - 11
     - Unbalanced ``clk`` and ``axi_clk`` trees at the AXI bridge would need
       about 300 ps of hold padding on every crossing bit.
     - medium
     - The ``axi_clk`` tree is built up to the insertion delay of ``clk``
       at the bridge.
     - flat timing at both corners after the clock tree, with both
       insertion delays reported: ``make flat-timing`` and ``make
       clock-report`` on R9, ``axi_clk`` within 14.9 ps of ``clk`` at the
       bridge at SS and 6.3 ps at FF (Runs, "Clock trees and routing")
   * - 12
     - A rewind over a group's last triangle let tiles that had accepted it
       see it again and return two ends, so the group could retire before
       a refusing tile's replays had finished.
     - high
     - Every tile processes every entry exactly once. Entries carry a
       sequence number and an epoch, and after a rewind a tile skips
       everything before its own next entry. Each tile returns one end,
       behind all of its replays.
     - message model (each tile returns exactly one end); bench run
       ``models``, a refusal of a group's last entry
   * - 13
     - A refused entry could be overwritten by the refill during the pause
       before it was read again.
     - high
     - A bank is written only when the read position is outside it and its
       last read is at least 18 cycles old, so a rewind into a bank blocks
       its refill until the re-reads are done.
     - stream assertion; bench run ``review``, a refused entry re-read
       after a long pause while the leaf port keeps filling
   * - 14
     - Reusing single ray IDs of a retiring group let old lanes be tested
       against a new leaf and share the group's end.
     - high
     - The reuse rule covers the whole group: no ray of a group is taken
       until every result of the group has been delivered. The hub keeps
       such a ray in its port buffer, unwritten, until the group is free.
     - bench check of rule 3 on its own stimulus; ``review`` offers a ray
       of a retiring group early and checks that it waits
   * - 15
     - Leaves of three groups interleaved in the input hung the broadcast,
       because a ray register is reloaded only once its group is past the
       rewind horizon.
     - high
     - A third rule for the traversal unit: all leaves of a group are sent
       one after another, up to ``leaf_end``.
     - bench check of rule 2 on its own stimulus; message model invariant
   * - 16
     - With the hub's registers balanced to about 350 ps of insertion
       delay, the hit outputs' 310 ps budget would leave no time for
       clock-to-output delay.
     - none
     - No change. Port budgets count from the mean clock arrival at the
       port registers (the specification's convention for every block
       budget), so the insertion delay is not taken from the budget. The
       convention is stated in the integration notes.
     - sign-off port-budget timing after the clock tree: the ``clocks`` and
       ``slack`` checks of the top's whole runs S5, S10 and S13
   * - 17
     - A leaf crossing the end of a bank had no swap rule that worked, and
       its tail could stay in a bank that is never swapped in.
     - high
     - Each bank records its part of a group separately, with the group's
       end flag on the last part only. The banks swap when the read bank has
       drained and the filling bank is full or its part list is, holds 18 or
       more entries, or holds the end of a leaf with nothing waiting at the
       leaf port.
     - bench run ``review``, a leaf crossing a bank end that ends its group
       with no later traffic
   * - 18
     - The 16-cycle bound is already spent (verdict in cycle 14, refusal at
       the hub in 16, the rewound read in 17), so a stage added for the
       1.6 GHz grade would break the refusal and the rewind.
     - high
     - No stage was added or moved. The three RTL changes of release 1.3
       change enables only, and the pipeline table stands.
     - the pipeline table (specification, "Pipeline"); the stream's
       assertions ``verdict_follows_input`` and ``testers_in_step`` in every
       bench run of the 1.3 whole runs; the result unit bench on the
       rewritten result input and hit output
   * - 19
     - The tile's power sets the top's ``ir`` reading, a locked limit: at
       about 35.7 mW a tile, the command's tile node reaches 2%.
     - medium
     - The tile's power is paid for in frequency alone, and its goal is
       33.9 mW.
     - the top's whole run of release 1.3, with the tile node's figure
       beside release 1.2's 1.66% and 1.53% (runs/signoff.rst)
   * - 20
     - The frozen tile has about three points of utilization to spare, so
       sizing cannot buy the speed.
     - medium
     - The tile's own logic closes at 625 ps with SLVT; its changes are in
       its budgets and one ungated register.
     - the tile's area at each trial (runs/speed.rst) and the floorplan
       check on the release tile (``make check-floorplan``)
   * - 21
     - A new multicycle or false path at 625 ps would be too kind without a
       proof.
     - high
     - No exception was added: the constraints changed in their periods
       and the tile's budgets only.
     - the ``sdc``, ``constrained`` and ``exceptions`` checks and their
       record in the 1.3 whole runs
   * - 22
     - A few DRC draws leave much of a new top unchecked.
     - medium
     - The 1.3 top is drawn with further seeds while draws still add
       windows, and the tile until its 160 windows are covered.
     - ``make drc-seeds-alloa_rtt`` and ``make drc-seeds-rtt_tile``, with
       the windows after each draw and the unchecked ones by area
       (runs/signoff.rst, "DRC windows of release 1.3")
