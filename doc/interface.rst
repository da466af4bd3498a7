==================================
Warp-Split Register File Interface
==================================

1. Top-Level Ports
==================

Every port is synchronous to ``core_clk`` except the AXI4-Lite ports,
which are synchronous to ``axi_clk`` (section 3.1 of the specification).
Port names begin with the prefix of their interface. The ports are
listed in the following table.

========================  =====  =====  =========================================================
Port                      Dir    Width  Description
========================  =====  =====  =========================================================
``core_clk``              in     1      Core clock, 1.06 GHz
``core_rst_n``            in     1      Synchronous core reset, active low
``issue_valid``           in     1      Operation valid
``issue_ready``           out    1      Operation accepted at the edge where valid and ready are high
``issue_warp``            in     4      Warp
``issue_mask``            in     32     Lane mask, bit l for lane l
``issue_src0..2``         in     8      Source specifiers
``issue_dst``             in     8      Destination specifier
``issue_payload``         in     64     Pass-through, returned on ``operand_payload``
``load_wb_valid``         in     1      Load writeback valid
``load_wb_ready``         out    1      Load writeback accepted at the edge where valid and ready are high
``load_wb_warp``          in     4      Warp
``load_wb_dst``           in     8      Destination specifier (bit 7 ignored)
``load_wb_mask``          in     32     Lanes written
``load_wb_data``          in     1024   Lane l in bits 32l+31 to 32l
``s_axi_aresetn``         in     1      Synchronous AXI reset, active low
``s_axi_phase``           out    1      High in the core cycle that ends on an ``axi_clk`` edge
``s_axi_aw*``             --     --     ``awvalid``, ``awready``, ``awaddr[16:0]``
``s_axi_w*``              --     --     ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``s_axi_b*``              --     --     ``bvalid``, ``bready``, ``bresp[1:0]``
``s_axi_ar*``             --     --     ``arvalid``, ``arready``, ``araddr[16:0]``
``s_axi_r*``              --     --     ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``alu_wb_valid``          in     4      ALU writeback valid, one bit per quadrant
``alu_wb_warp``           in     16     Warp, 4 bits per quadrant
``alu_wb_dst``            in     32     Destination, 8 bits per quadrant (bit 7 ignored)
``alu_wb_mask``           in     32     Lanes written
``alu_wb_data``           in     1024   Lane l in bits 32l+31 to 32l
``operand_valid``         out    4      Operands valid, one bit per quadrant, all rise together
``operand_mask``          out    32     Lane mask of the operation
``operand_data``          out    3072   Lane l, source s in bits 96l+32s+31 to 96l+32s
``operand_warp``          out    4      Warp of the operation
``operand_dst``           out    8      Destination specifier of the operation
``operand_payload``       out    64     Pass-through of the operation
``scan_enable``           in     1      Scan shift enable, low in functional mode
``scan_in``               in     76     Scan chain inputs
``scan_out``              out    76     Scan chain outputs
========================  =====  =====  =========================================================

The north edge carries ``issue_``, ``load_wb_``, ``s_axi_``, ``core_clk``
and ``core_rst_n``. The south edge carries ``alu_wb_`` and ``operand_``,
in lane order from west to east, so that each quadrant's 768 operand bits
and 256 writeback bits lie directly below it. ``scan_in`` lies on the
west edge and ``scan_out`` on the east edge.

2. Transfers
============

2.1 Issue
---------

An operation is accepted at an edge at which ``issue_valid`` and
``issue_ready`` are both high. The scheduler may change or withdraw an
offer that was not accepted. After acceptance, the operation's operands
appear once on the operand outputs, in acceptance order.

2.2 Operands
------------

For each accepted operation, ``operand_valid`` is high on all four bits
for exactly one cycle, together with its mask, data, warp, destination
and pass-through. The lanes have no ready. Operands of a conflict-free
operation appear five cycles after acceptance. While ``operand_valid``
is low every operand output holds its last value.

2.3 ALU writeback
-----------------

A quadrant takes an ALU writeback at every edge at which its
``alu_wb_valid`` bit is high and the quadrant is out of reset. It writes
the lanes of ``alu_wb_mask`` that are its own. The lanes must send a
writeback only for an operation whose operands they have received, and
only while that operation's scoreboard entry names those lanes. A
writeback to a uniform destination must carry the same valid, warp and
destination bits 6:0 on all four quadrant copies.

2.4 Load writeback
------------------

A load is accepted at an edge at which ``load_wb_valid`` and
``load_wb_ready`` are both high. The load/store unit may change or
withdraw an offer that was not accepted. The rules of the ALU writeback
about which lanes may be written apply to loads too.

2.5 Reset
---------

``issue_ready`` and ``load_wb_ready`` are low from the edge at which
``core_rst_n`` is first sampled low. The lanes and the load/store unit
must discard all work issued before a core reset and hold
``core_rst_n`` low until none of its writebacks can still arrive.

3. Register Map
===============

The AXI4-Lite address space is 17 bits of byte address. Bits 1:0 of an
address are ignored. The registers are given in the following table.

=================  ======  ==================  ==================================================
Address            Access  Name                Contents
=================  ======  ==================  ==================================================
0x00000-0x0FFFC    RW      ``VREG``            Vector register: warp in bits 15:12, register in
                                               bits 11:7, lane in bits 6:2
0x10000-0x10FFC    RW      ``UREG``            Uniform register: warp in bits 11:8, register in
                                               bits 7:2; bits 15:12 zero
0x11000            RO      ``CONFLICT_COUNT``  Bank conflicts, 32 bits, wrapping
0x11004            RO      ``MERGE_COUNT``     Merged reads, 32 bits, wrapping
0x11008            WO      ``COUNTER_CLEAR``   Bit 0 clears ``CONFLICT_COUNT``, bit 1 ``MERGE_COUNT``
=================  ======  ==================  ==================================================

The responses are given in the following table.

=============================================  =======================================================
Access                                         Response
=============================================  =======================================================
Any mapped access while the top is in reset    SLVERR, read data zero
Access waiting in the core domain at a reset   SLVERR, read data zero; a write may have been performed
Write to a read-only counter                   SLVERR, nothing written
Read of ``COUNTER_CLEAR``                      OKAY, data zero
Address outside the map                        DECERR, read data zero
Any other                                      OKAY
=============================================  =======================================================

4. Meeting Requests
===================

Where two requests meet on one address or resource in one cycle, the
outcome is given in the following table.

=================================================  ==============================================================
Requests                                           Outcome
=================================================  ==============================================================
ALU and load writes to one macro                   ALU writes, the load waits (whole load, next free cycle)
ALU or load write and a debug write to one macro   The writeback writes, the debug write waits
ALU uniform write and uniform load to one macro    ALU writes, the uniform load waits
Operation read and a write of the same row         The read is refused and retried next cycle
Debug read and a write of the same row             The debug read is refused and retried next cycle
Uniform read and a write of the same row           The uniform read is refused and the operation held a cycle
Operation reads of one macro, different rows       Oldest collector's row wins, others retry
Operation reads of one macro, same row             One read serves all of them
Debug read and operation reads of one macro        Operations first, until the debug read is refused at 16 edges
Debug write and an operation on one register       Order free: the operation reads the old or new value
Debug read and a writeback of one register         Order free: the debug read returns the old or new value
Debug write and a writeback of one register        Order free: the register keeps either value
Two debug accesses                                 Never meet, one access at a time
Core reset and an issue or load transfer           The operation is discarded, a vector load may still be written
Core reset and a waiting debug access              SLVERR, read data zero, a write may have been performed
AXI reset and a waiting debug access               Completes in the core domain, response discarded
Counter clear and a counted event                  Clear wins, the event is not counted
=================================================  ==============================================================

5. Quadrant Ports
=================

The quadrant's ports are listed in the following table. Widths use
``N`` for ``NUM_COLLECTORS``. The north edge carries every port to and
from the top except the ALU writeback and operand ports, which are on
the south edge, and the scan ports, which are on the west and east
edges.

=========================  =====  =====  ============================================================
Port                       Dir    Width  Description
=========================  =====  =====  ============================================================
``core_clk``               in     1      Core clock
``core_rst_n``             in     1      Synchronous reset from the top's quadrant reset register
``dispatch_valid``         in     1      Operation dispatched, load a collector at this edge
``dispatch_collector``     in     2      Collector to load
``dispatch_warp``          in     4      Warp
``dispatch_mask``          in     8      Lane mask of this quadrant's lanes
``dispatch_src0..2``       in     8      Source specifiers
``uniform_valid``          in     1      Uniform operands for a collector
``uniform_collector``      in     2      Collector that takes them
``uniform_data``           in     96     Source s in bits 32s+31 to 32s (uniform sources only)
``release_valid``          in     1      Release a collector into the operand output register
``release_collector``      in     2      Collector released
``collector_ready``        out    N      Ready flag for each collector
``load_valid``             in     1      Load accepted at this edge
``load_warp``              in     4      Warp
``load_dst``               in     8      Destination
``load_mask``              in     8      Lanes of this quadrant written
``load_data``              in     256    Lane data of this quadrant
``load_done``              out    1      One vector load completed (written or empty)
``load_stall``             out    1      The load at the head has waited 8 cycles or more
``load_clear_valid``       out    1      Load written
``load_clear_warp``        out    4      Warp
``load_clear_register``    out    5      Vector register
``load_clear_mask``        out    8      Lanes written
``alu_clear_valid``        out    1      ALU writeback written
``alu_clear_warp``         out    4      Warp
``alu_clear_register``     out    5      Vector register
``alu_clear_mask``         out    8      Lanes written
``uniform_wb_valid``       out    1      ALU writeback to a uniform register
``uniform_wb_warp``        out    4      Warp
``uniform_wb_register``    out    6      Uniform register
``uniform_wb_mask``        out    8      Active lanes of this quadrant
``uniform_wb_data``        out    32     Value of the lowest active lane
``uniform_load_active``    out    1      The load accepted at the last edge had an active lane here
``uniform_load_data``      out    32     Value of its lowest active lane
``debug_valid``            in     1      Debug request, one cycle
``debug_write``            in     1      Write when high
``debug_warp``             in     4      Warp
``debug_register``         in     5      Vector register
``debug_lane``             in     3      Lane within the quadrant
``debug_wdata``            in     32     Write data
``debug_wstrb``            in     4      Byte strobes
``debug_done``             out    1      Request served, one cycle
``debug_rdata``            out    32     Read data, valid with ``debug_done``
``debug_stall``            out    1      The debug request has waited 16 cycles or more
``conflict_count``         out    6      Conflicts two cycles earlier
``merge_count``            out    6      Merges two cycles earlier
``alu_wb_valid``           in     1      ALU writeback valid
``alu_wb_warp``            in     4      Warp
``alu_wb_dst``             in     8      Destination
``alu_wb_mask``            in     8      Lanes written
``alu_wb_data``            in     256    Lane data
``operand_valid``          out    1      Operands valid
``operand_mask``           out    8      Lane mask
``operand_data``           out    768    Lane l, source s in bits 96l+32s+31 to 96l+32s
``scan_enable``            in     1      Scan shift enable
``scan_in``                in     16     Scan chain inputs
``scan_out``               out    16     Scan chain outputs
=========================  =====  =====  ============================================================
