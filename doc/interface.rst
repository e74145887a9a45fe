======================
Alloa-RTT interfaces
======================

Top ports
=========

Every port except ``axi_clk`` and the ``s_axi_*`` group is synchronous to
``clk``. A transfer happens on a rising edge where valid and ready are both
high. Valid never waits for ready, and a raised valid stays raised with its
data unchanged until the transfer. A leaf or ray transfer that has not taken
place may be withdrawn while ``rst_n`` is low or before the readies rise
after it.

===================  =====  ======  ==========================================
port                 dir    width   meaning
===================  =====  ======  ==========================================
``clk``              in     1       core clock, 625 ps
``rst_n``            in     1       core reset, active low, synchronous
``axi_clk``          in     1       AXI4-Lite clock, ``clk`` divided by two
``axi_rst_n``        in     1       AXI4-Lite reset, active low, synchronous
``leaf_valid``       in     1       leaf transfer offered
``leaf_ready``       out    1       leaf transfer accepted (from a register)
``leaf_data``        in     160     triangle record
``leaf_last``        in     1       last transfer of a leaf
``leaf_end``         in     1       last leaf of its ray group
``leaf_null``        in     1       transfer carries no triangle
``leaf_group``       in     4       ray group of the leaf
``ray_valid``        in     1       ray transfer offered
``ray_ready``        out    1       ray transfer accepted (from a register)
``ray_data``         in     144     ray record, bit 138 marks the group's last
``hit_valid``        out    1       result offered
``hit_ready``        in     1       result accepted
``hit_data``         out    64      hit result record
``s_axi_awvalid``    in     1       write address valid
``s_axi_awready``    out    1       write address ready
``s_axi_awaddr``     in     12      write byte address
``s_axi_wvalid``     in     1       write data valid
``s_axi_wready``     out    1       write data ready
``s_axi_wdata``      in     32      write data
``s_axi_wstrb``      in     4       write byte strobes
``s_axi_bvalid``     out    1       write response valid
``s_axi_bready``     in     1       write response ready
``s_axi_bresp``      out    2       write response
``s_axi_arvalid``    in     1       read address valid
``s_axi_arready``    out    1       read address ready
``s_axi_araddr``     in     12      read byte address
``s_axi_rvalid``     out    1       read data valid
``s_axi_rready``     in     1       read data ready
``s_axi_rdata``      out    32      read data
``s_axi_rresp``      out    2       read response
``scan_en``          in     1       scan shift enable
``scan_in``          in     37      scan chain inputs
``scan_out``         out    37      scan chain outputs
===================  =====  ======  ==========================================

Every transfer of a leaf carries the same ``leaf_group``, and the hub takes
``leaf_end`` from the transfer with ``leaf_last``. A ``leaf_null`` transfer
must also carry ``leaf_last`` and ``leaf_end``. It is a leaf of its own that
ends its group without a triangle, either a group that reached no leaf or one
whose earlier leaves did not carry ``leaf_end``.

Groups retire in the order of their last leaves, so results leave the hit
port group by group in that order. Within a group the order of lanes is
free. Before that, the hub commits the tiles' results to its hit table in
strict round robin. The next turn goes to the lowest-numbered waiting tile
above the one served last, or if there is none to the lowest-numbered
waiting tile, so a waiting result is committed after at most seven results
or group ends of other tiles. This order sets when a result is committed,
not when it leaves the hit port.

Tile ports
==========

``rtt_tile`` is placed eight times. Its pins are on its east edge (the hub
side; the east tiles are mirrored). All pins are synchronous to ``clk``.
Cycle numbers are those of the pipeline table in the specification.

===================  =====  ===========  =====================================
port                 dir    width        meaning
===================  =====  ===========  =====================================
``clk``              in     1            core clock
``rst_n``            in     1            tile reset from the hub, synchronous
``bc_valid``         in     1            broadcast entry present (cycle 3)
``bc_seq``           in     6            stream sequence number
``bc_epoch``         in     2            stream epoch
``bc_slot``          in     1            ray register of the entry's group
``bc_group``         in     4            ray group
``bc_null``          in     1            entry carries no triangle
``bc_end``           in     1            last entry of its group
``bc_tri``           in     160          triangle record
``rl_valid``         in     1            ray load for this tile
``rl_tester``        in     TB           tester within the tile
``rl_slot``          in     1            ray register to load
``rl_live``          in     1            the lane holds a ray
``rl_ray``           in     138          ray record
``refuse_valid``     out    1            entry refused (cycle 15)
``refuse_seq``       out    6            refused entry
``refuse_epoch``     out    2            epoch of the refused entry
``room``             out    1            room for T replays and a group end
``res_valid``        out    1            result or group end offered
``res_ready``        in     1            hub accepts it
``res_end``          out    1            a group end, not a result
``res_data``         out    56           ``{ray ID, triangle ID, distance}``;
                                         for an end, bits 55:52 hold the group
``stat_tests``       out    TB+1         tests completed this cycle
``stat_replay``      out    1            the exact unit finished a replay
``scan_en``          in     1            scan shift enable
``scan_in``          in     4            scan chain inputs
``scan_out``         out    4            scan chain outputs
===================  =====  ===========  =====================================

``TB`` is ``TESTER_BITS`` and ``T`` is ``TESTERS_PER_TILE`` from
``alloa_pkg``. A result on the ``res_*`` pins is always a hit; misses from
the exact unit are not sent. A ray load driven in cycle ``c`` is seen by
broadcast entries driven in cycle ``c + 2`` and later. ``rl_ray`` is
undefined when ``rl_live`` is low, and ``bc_tri`` is undefined on a null
entry. All outputs come from registers.

Registers
=========

The AXI4-Lite slave decodes a 12-bit byte address; registers are 32 bits at
word addresses. It takes one write and one read at a time. ``awvalid`` and
``wvalid`` may come in either order, and the write response follows once
both have been accepted. Byte strobes apply to ``CONTROL`` and ``SCRATCH``.
A write to a read-only or unmapped address changes nothing and is answered
``SLVERR``; a read of an unmapped address returns zero with ``SLVERR``.

=======  ================  ======  =================================================
offset   name              access  contents
=======  ================  ======  =================================================
0x000    ``ID``            RO      0x52545401
0x004    ``CONTROL``       RW      bit 0 ``PAUSE``: hold the leaf reader before its
                                   next read. Bit 1 ``CLEAR``: writing 1 clears
                                   every counter (reads as 0). Reset value 0.
0x008    ``STATUS``        RO      bit 0 core in reset, bit 1 leaf buffer empty,
                                   bit 2 every group free (a group is busy from
                                   the write of its first ray until its last
                                   result is delivered), bit 3 ``PAUSE`` seen by
                                   the core
0x010    ``CYCLES``        RO      cycles from the first broadcast after a clear to
                                   the latest broadcast, both included
0x014    ``BROADCASTS``    RO      entries broadcast, re-reads included
0x018    ``TESTS``         RO      ray-triangle tests completed, each exactly once
                                   (live lanes of every non-null entry)
0x01C    ``REPLAYS``       RO      replays finished by the exact units
0x020    ``REWINDS``       RO      rewinds of the leaf reader
0x024    ``RESULTS``       RO      results delivered on the hit port
0x028    ``HITS``          RO      results delivered with the hit flag set
0x02C    ``SCRATCH``       RW      free for software, 0 after an AXI reset
=======  ================  ======  =================================================

Counters are 32 bits and wrap. They count in the ``clk`` domain and return to
zero on a core reset or a ``CLEAR``. A ``CLEAR`` drops every event up to the
third ``clk`` edge after the edge at which its write takes effect, and the
counters count every event from the fourth edge on. When a write and a read
of one register are accepted in the same ``axi_clk`` cycle, the read returns
the value from before the write.

The slave decodes address bits 11:2 and ignores bits 1:0. Unused bits of
``CONTROL`` and ``STATUS`` read as zero, and a write to ``CONTROL`` without
byte 0 strobed is answered ``OKAY`` and changes nothing. ``rvalid`` rises at
the ``axi_clk`` edge that accepts the address for ``ID``, ``CONTROL`` and
``SCRATCH``, and two edges later for ``STATUS`` and the counters. A counter
read returns the count of a ``clk`` cycle between the address and the answer.
``RESULTS`` and ``HITS`` count a result from the second ``clk`` cycle after
the edge that transfers it. A write takes effect at the edge where the later
of its address and its data is accepted, and every read accepted after that
edge returns the new value. ``STATUS`` bit 0 is set from the first cycle in
which ``rst_n`` is low until the hub leaves the core reset, and counter reads
return zero over the same span. The ready and valid outputs of the slave come
from registers. They are low from the second ``axi_clk`` edge of the AXI reset
on, and the readies rise in the second cycle after the reset, so an access
offered in the first cycle after it is accepted one cycle later.

Requests that meet
==================

Several requests can reach one entry or one memory in the same cycle. The
outcome is fixed in every case below, and the bench relies on none of the
orders that are left free.

======================================  ======================================
requests                                outcome
======================================  ======================================
a commit and a retire read on one       cannot happen: a group retires only
hit-table entry                         when all eight ends are in and none of
                                        its results is left in the commit
                                        pipeline
two commits to one entry in a row       both count: the second compares with
                                        the first one's result, forwarded
a ray write and a ray load on the       the load goes first and the write
ray buffer                              waits a cycle
a refill and a rewind re-read on one    the re-read goes first: no entry of a
bank                                    bank with a re-read pending is written
a leaf-buffer read and a write on one   cannot happen: a bank is never read
bank                                    and written in one cycle
an AXI write and read of one register   the read returns the value from
in one cycle                            before the write
an AXI write and a later read of one    the read returns the new value if it
register                                is accepted after the edge at which the
                                        write takes effect, else the old value
an access during a reset of its         not accepted from the second edge of
domain                                  the reset on: the readies are low
a leaf or ray transfer at the first     taken, then cleared by the reset with
edge that samples ``rst_n`` low         everything taken before it
an access in the first cycle after a    with L the last ``clk`` edge that
core reset                              samples ``rst_n`` low, the first leaf
                                        or ray transfer can take place at
                                        edge L+5
an access in the first cycle after an   accepted one cycle later, in the
AXI reset                               second ``axi_clk`` cycle
a counter read during a core reset      returns zero
a ray of a group that is still open     waits in the port buffer, unwritten,
                                        until the group is free
results of different groups             leave in the order of the groups'
                                        last leaves
results of one group                    free order of lanes
======================================  ======================================
