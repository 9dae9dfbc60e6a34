==============================================================================
Hoopoe-FSYNC Interface Specification
==============================================================================

.. sectnum::
   :depth: 3

This document gives what is seen at the ports and registers of
``hoopoe_fsync``. The function behind them is given in the Hoopoe-FSYNC
specification.

==============================================================================
Ports
==============================================================================

Every port has a flop next to it. Inputs are registered in their first cycle,
and outputs are driven from flops, the ``mem_w*`` and egress outputs through a
two-way select between two output entries. The exceptions are the ready
inputs, because a master must hold a transfer that is not accepted.
``mem_awready`` and ``mem_arready`` enable the output registers of their
channel in the same cycle. ``mem_wready`` and ``tx_tready`` move the read
pointer of their channel's entries, the entry count and the valid output in
the same cycle. Widths are in bits. The port lists below are complete.

Clocks and resets
=================

The following table gives the clock and reset ports.

===============  ===  =====  =============  ==================================================
Name             Dir  Width  Clock          Description
===============  ===  =====  =============  ==================================================
``core_clk``     in   1                     core PLL, west edge south of the keep-out
``rx_clk``       in   1                     MAC clock, north edge
``ref_clk``      in   1                     PTP block clock, east edge
``cfg_clk``      in   1                     register fabric clock, east edge
``scan_clk``     in   1                     test controller, west edge beside ``core_clk``
``core_rst_n``   in   1      async assert   core domain reset, active low
``rx_rst_n``     in   1      async assert   rx domain reset, active low
``ref_rst_n``    in   1      async assert   ref domain reset, active low
``cfg_rst_n``    in   1      async assert   cfg domain reset, active low
===============  ===  =====  =============  ==================================================

Ingress stream
==============

The ingress is an AXI4-Stream slave on the north edge. The following table
gives its ports.

===============  ===  =====  ==========  =====================================================
Name             Dir  Width  Clock       Description
===============  ===  =====  ==========  =====================================================
``rx_tdata``     in   256    rx_clk      slice data, byte 0 in bits [7:0]
``rx_tkeep``     in   32     rx_clk      byte enables
``rx_tlast``     in   1      rx_clk      last beat of a slice
``rx_tvalid``    in   1      rx_clk      beat valid
``rx_tdest``     in   5      rx_clk      flow number
``rx_tuser``     in   2      rx_clk      [0] first slice of a frame, [1] last slice of a frame
``rx_tready``    out  1      rx_clk      beat accepted when high with ``rx_tvalid``, registered
===============  ===  =====  ==========  =====================================================

Memory port
===========

The memory port is an AXI4 master on the south edge, connected to the adjacent
NoC router. Addresses are byte addresses. The following table gives its ports.

================  ===  =====  ==========  ==================================================
Name              Dir  Width  Clock       Description
================  ===  =====  ==========  ==================================================
``mem_awaddr``    out  40     core_clk    write burst address, 32-byte aligned
``mem_awlen``     out  8      core_clk    beats less one, 0 to 15
``mem_awvalid``   out  1      core_clk    write address valid
``mem_awready``   in   1      core_clk    write address ready
``mem_wdata``     out  256    core_clk    write data
``mem_wstrb``     out  32     core_clk    write strobes
``mem_wlast``     out  1      core_clk    last beat of a write burst
``mem_wvalid``    out  1      core_clk    write data valid
``mem_wready``    in   1      core_clk    write data ready
``mem_bresp``     in   2      core_clk    write response, any value but OKAY is an error
``mem_bvalid``    in   1      core_clk    write response valid
``mem_bready``    out  1      core_clk    write response ready, registered
``mem_araddr``    out  40     core_clk    read burst address, 32-byte aligned
``mem_arlen``     out  8      core_clk    beats less one, 0 to 15
``mem_arvalid``   out  1      core_clk    read address valid
``mem_arready``   in   1      core_clk    read address ready
``mem_rdata``     in   256    core_clk    read data
``mem_rresp``     in   2      core_clk    read response, any value but OKAY is an error
``mem_rlast``     in   1      core_clk    last beat of a read burst
``mem_rvalid``    in   1      core_clk    read data valid
``mem_rready``    out  1      core_clk    read data ready, registered
================  ===  =====  ==========  ==================================================

Egress stream
=============

The egress is an AXI4-Stream master on the east edge. The following table
gives its ports.

===============  ===  =====  ==========  ===========================================================
Name             Dir  Width  Clock       Description
===============  ===  =====  ==========  ===========================================================
``tx_tdata``     out  256    core_clk    slice data, byte 0 in bits [7:0]
``tx_tkeep``     out  32     core_clk    byte enables
``tx_tlast``     out  1      core_clk    last beat of a slice
``tx_tvalid``    out  1      core_clk    beat valid
``tx_tdest``     out  5      core_clk    flow number
``tx_tuser``     out  3      core_clk    [0] first slice of a frame, [1] last slice, [2] repeat
``tx_tready``    in   1      core_clk    beat accepted when high with ``tx_tvalid``
===============  ===  =====  ==========  ===========================================================

Station time and register port
==============================

Station time and the register port enter on the east edge. The following
table gives their ports.

===============  ===  =====  ==========  ==================================================
Name             Dir  Width  Clock       Description
===============  ===  =====  ==========  ==================================================
``st_time``      in   64     ref_clk     station time in nanoseconds
``reg_req``      in   1      cfg_clk     request
``reg_we``       in   1      cfg_clk     write when high, read when low
``reg_addr``     in   16     cfg_clk     byte address, bits [1:0] ignored
``reg_wdata``    in   32     cfg_clk     write data
``reg_ack``      out  1      cfg_clk     acknowledge, one cycle per request, registered
``reg_rdata``    out  32     cfg_clk     read data, valid with ``reg_ack``, registered
===============  ===  =====  ==========  ==================================================

Test
====

The test ports are on the west edge. The following table gives them.

===============  ===  =====  ==========  ==================================================
Name             Dir  Width  Clock       Description
===============  ===  =====  ==========  ==================================================
``test_mode``    in   1      static      high in ``shift`` and ``capture``
``scan_en``      in   1      scan_clk    high in ``shift``
``scan_in``      in   16     scan_clk    scan chain inputs
``scan_out``     out  16     scan_clk    scan chain outputs, tied low in the RTL and driven
                                         by the chains after stitching
===============  ===  =====  ==========  ==================================================

==============================================================================
Ingress Rules
==============================================================================

A beat is accepted in a cycle with ``rx_tvalid`` and ``rx_tready`` both high.
A slice is one packet, through the beat with ``rx_tlast``. ``rx_tdest`` and
``rx_tuser`` are taken from the first beat of the slice. ``rx_tkeep`` must be
all ones on every beat except the last, and on the last beat it must hold 1 to
32 ones contiguous from byte 0.

A slice with any of the following faults is a protocol error:

* ``rx_tdest`` on a later beat differs from the first beat's, the last beat
  included,
* ``rx_tkeep`` breaks the rule above,
* the flow number is not below ``NUM_FLOWS``,
* the slice has more than 8191 beats (the error is taken at its 8192nd beat),
* the slice is not marked as a frame's first slice and its flow has no frame
  being filled.

A protocol error drops the slice and the frame it belongs to, and is counted in
``CNT_PROTOCOL_ERRORS``. A slice counts once however many of these faults it
has. The rest of the packet is discarded through ``rx_tlast``. Slices of the
flow are then discarded up to the next slice marked as a frame's first, without
a further count, except that a slice with a fault of its own among the first
four of the list is counted. A flow enabled in the middle of a frame meets the
last rule of the list with its next slice. A slice whose flow number is not
below ``NUM_FLOWS`` belongs to no flow, so it is counted and discarded and
changes nothing else. A frame whose first slice has a protocol error was never
stored and is not counted as dropped, but a frame of the flow that it cuts
short is.

Slices of a flow whose bit in ``FLOW_ENABLE`` is clear are discarded, and no
memory write is made for them. Each frame discarded in this way is counted once
in ``CNT_FRAMES_DROPPED``, when its first slice ends with ``rx_tlast``. A frame
of an enabled flow that is dropped at its first slice for lack of room is
counted in the same way. A protocol error in that slice, or an rx reset before
its end, leaves such a frame uncounted, since it was never stored.

``rx_tready`` is low while the rx or core domain is in reset, while the
crossing buffer is full, and after an rx reset until the writer has finished
the bursts that it had issued. After an rx reset or a core reset the ingress
discards every beat through the first ``rx_tlast``. A slice that starts in the
first cycle after the reset is lost in this way too, and the discard is not
counted.

A frame is stored when it has 1 to 64 slices, the first marked with
``rx_tuser[0]`` and the last with ``rx_tuser[1]``. A slice may carry both
marks. A new first slice of a flow before the last slice of its open frame
drops the open frame and starts a new one. A 65th slice drops its frame, which
counts in ``CNT_FRAMES_DROPPED`` and not as a protocol error, and the flow's
slices are then discarded up to the next slice marked as a frame's first.

==============================================================================
Memory Port Rules
==============================================================================

Write bursts
============

A write burst holds one part of one slice. It ends at the slice's last beat,
after 16 beats, or at a 4 KB address boundary, and never crosses 4 KB. It
carries only beats that hold data. ``mem_wstrb`` is all ones on every beat
except the slice's last, where it covers the slice's bytes from byte 0. Write
data follows the order of the addresses, and ``mem_awvalid`` for a burst is
raised only when all its beats are held in the block. Every slice starts at a
64-byte unit boundary of its flow's ring.

Write data can be offered on ``mem_w*`` before the burst's address has been
accepted on ``mem_aw*``, as AXI4 allows, but never before all its beats are in
the block. After an rx reset the writer completes every burst that it has
issued with its data, and collects every write response before it writes new
slices.

Read bursts
===========

A read burst reads one part of one slice, splits at 4 KB and at 16 beats, and
never crosses 4 KB. ``mem_arvalid`` is raised only when the read buffer has
room for every beat outstanding, so ``mem_rready`` stays high in normal
operation. Read data must return in order.

Responses
=========

A write response other than OKAY on ``mem_bresp``, and every read-data beat
with ``mem_rresp`` other than OKAY, adds 1 to ``CNT_MEM_ERRORS`` and sets the
sticky bit of its kind in ``CORE_STATUS``. A
write error does not stop the frame from becoming READY. Read data with an
error response is still sent.

Fixed fields
============

The block drives only the AXI4 fields in the port table. The router ties the
other fields of this master to fixed values. The following table gives them.

========================  ================  ===============================================
Field                     Value             Reason
========================  ================  ===============================================
AWID, ARID                0                 one ID, so writes and reads complete in order
AWSIZE, ARSIZE            0b101             32 bytes, every beat is full width
AWBURST, ARBURST          0b01 (INCR)       bursts cover consecutive units
AWLOCK, ARLOCK            0 (normal)        no exclusive access is used
AWCACHE, ARCACHE          chip's choice     the block does not depend on them
AWPROT, ARPROT            chip's choice     the block does not depend on them
AWQOS, ARQOS, AxREGION    chip's choice     the block does not depend on them
========================  ================  ===============================================

``BID`` and ``RID`` are not ports. The router must return responses to this
master in order, which a single ID gives in AXI4.

==============================================================================
Egress Rules
==============================================================================

Each slice leaves as one packet, through the beat with ``tx_tlast``.
``tx_tdest`` is the flow number. ``tx_tuser[0]`` is high on every beat of the
frame's first slice, ``tx_tuser[1]`` on every beat of its last slice, and
``tx_tuser[2]`` on every beat of a repeated frame. ``tx_tkeep`` is all ones on
every beat except the slice's last, where it covers the slice's bytes from
byte 0. The slices of a frame leave in order, and one frame is sent complete
before the next begins. Frames leave in the order of their ticks.

When no read is outstanding on the memory port and every beat read has been
sent or is on offer, the egress offers no new beat until 8 beats, or a whole
frame, have arrived.

A core reset can end a packet without ``tx_tlast``, so the egress receiver
must be reset with ``core_rst_n``.

==============================================================================
Register Port
==============================================================================

Protocol
========

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` high. The transfer
completes in that cycle. ``reg_ack`` is high for exactly one cycle per request,
and ``reg_rdata`` is valid in that cycle (0 for a write). The requester may
raise ``reg_req`` again in the next cycle. Only one request is in progress at a
time.

Every request is answered, also while the core is in reset. A cfg reset ends
any request in progress without an acknowledge. A register in the cfg domain
answers 2 ``cfg_clk`` cycles after the request is raised. A register in the
core domain answers after the request and acknowledge handshake with the core,
about 6 to 8 ``cfg_clk`` cycles. After a cfg reset, a request to a core
register is held without an acknowledge until the core has acknowledged that
reset. Its answer therefore shows that context writes are accepted again.

Register map
============

Registers are 32-bit words at byte addresses. The following table gives the
map. Access RW1C means that a write of 1 clears the bit. "cfg" registers are
held in the register block, "core" registers in the core domain.

=================  =======================  ======  ======  ====================
Address            Name                     Access  Domain  Reset value
=================  =======================  ======  ======  ====================
0x0000             ``ID``                   RO      cfg     0x4653_5943
0x0004             ``CONFIG``               RO      cfg     ``NUM_FLOWS``
0x0008             ``ERROR``                RW1C    cfg     0
0x0010             ``RING_BASE_LO``         RW      core    0
0x0014             ``RING_BASE_HI``         RW      core    0
0x0018             ``RING_SIZE``            RW      core    14
0x0020             ``FLOW_ENABLE``          RW      core    0
0x0024             ``CORE_STATUS``          RO      core    0
0x0040             ``CNT_SLICES``           RO      core    0
0x0044             ``CNT_FRAMES_READY``     RO      core    0
0x0048             ``CNT_FRAMES_DROPPED``   RO      core    0
0x004C             ``CNT_FRAMES_SENT``      RO      core    0
0x0050             ``CNT_REPEATS``          RO      core    0
0x0054             ``CNT_TICKS_LATE``       RO      core    0
0x0058             ``CNT_PROTOCOL_ERRORS``  RO      core    0
0x005C             ``CNT_MEM_ERRORS``       RO      core    0
0x0080 + 4 f       ``FLOW_STATUS[f]``       RO      core    0
0x1000 + 16 f      ``CTX_PERIOD_LO[f]``     WO      cfg     none (macro)
0x1000 + 16 f + 4  ``CTX_PERIOD_HI[f]``     WO      cfg     none (macro)
0x1000 + 16 f + 8  ``CTX_PHASE[f]``         WO      cfg     none (macro)
0x1000 + 16 f + C  ``CTX_GUARD[f]``         WO      cfg     none (macro)
=================  =======================  ======  ======  ====================

f is the flow number, 0 to ``NUM_FLOWS`` less one. An address that the table
does not list is unmapped, including those between 0x0010 and 0x00FC, and so
are the context words and ``FLOW_STATUS`` of flows not below ``NUM_FLOWS``. An
unmapped address is answered by the register block in 2 cycles, also during a
core reset, and sets only ``ERROR.bad_address``. Reads of write-only and
unmapped addresses return 0. Writes to read-only registers are ignored. A
write to a read-only core register still passes the handshake with the core,
so in core reset it sets ``ERROR.core_reset_access`` like any core access. The
``ERROR``, ``ID`` and ``CONFIG`` registers and the context words are in the
cfg domain. The core registers (0x0010 to 0x00FC) are reset by the core reset
only, except ``FLOW_ENABLE``, which the cfg reset clears as well.

A write to ``RING_BASE_LO``, ``RING_BASE_HI`` or ``RING_SIZE`` is accepted only
while every bit of ``FLOW_ENABLE`` is clear. Otherwise it is refused, changes
nothing, is acknowledged as usual and sets ``ERROR.ctx_refused``. A send that
is still queued or active after its flow was disabled reads partly with the
old ring settings and partly with the new, because burst addresses are formed
ahead of the memory port. The integration notes therefore allow a ring write
only when no flow shows a send queued or active (section Changes in
operation).

Fields
======

The following table gives the fields of every register that has more than one.
Bits not listed read 0.

=======================  ========  ==================================================================
Register                 Bits      Field
=======================  ========  ==================================================================
``ID``                   [31:0]    0x4653_5943 ("FSYC")
``CONFIG``               [5:0]     ``NUM_FLOWS``
``ERROR``                [0]       ``ctx_refused``: a context or ring write was refused
``ERROR``                [1]       ``core_reset_access``: a core register was accessed in core reset
``ERROR``                [2]       ``bad_address``: an unmapped address was accessed
``RING_BASE_LO``         [31:6]    window base byte address [31:6], bits [5:0] read 0
``RING_BASE_HI``         [7:0]     window base byte address [39:32]
``RING_SIZE``            [4:0]     log2 of the ring size in 64-byte units, 14 to 21
``FLOW_ENABLE``          [31:0]    one bit a flow, bits not below ``NUM_FLOWS`` read 0 and are
                                   ignored
``CORE_STATUS``          [0]       station time valid in the core
``CORE_STATUS``          [1]       memory write error seen, sticky, write 1 to clear
``CORE_STATUS``          [2]       memory read error seen, sticky, write 1 to clear
``FLOW_STATUS[f]``       [2:0]     state of slot 0 (0 FREE, 1 FILLING, 2 READY, 3 CHOSEN, 4 SENT)
``FLOW_STATUS[f]``       [5:3]     state of slot 1
``FLOW_STATUS[f]``       [8:6]     state of slot 2
``FLOW_STATUS[f]``       [11:9]    state of slot 3
``FLOW_STATUS[f]``       [12]      send queued
``FLOW_STATUS[f]``       [13]      send active
``CTX_PERIOD_LO[f]``     [31:0]    output period bits [31:0]
``CTX_PERIOD_HI[f]``     [13:0]    output period bits [45:32]
``CTX_PHASE[f]``         [29:0]    tick phase in ns, ticks fall at phase + k x period
``CTX_GUARD[f]``         [15:0]    guard band in units of 128 ns (0 to 8.39 ms)
=======================  ========  ==================================================================

A write to ``RING_SIZE`` takes bits [4:0] of the data. A value below 14 is
stored as 14 and a value above 21 as 21, without an error, so a read shows the
ring size in use. ``CORE_STATUS`` bits 1 and 2 are the only writable bits of a
core status register. The output period is unsigned fixed point with 30
integer and 16 fraction bits of a nanosecond. Its valid range is 1 us to
1.07 s.

Counters
========

The counters are 32 bits wide, wrap, and are reset by the core reset only. The
following table gives what each counts.

==========================  ===================================================================
Counter                     Counts
==========================  ===================================================================
``CNT_SLICES``              slices whose last beat the writer has written to memory, also of
                            frames dropped later
``CNT_FRAMES_READY``        frames that became READY
``CNT_FRAMES_DROPPED``      frames dropped while filling, incoming frames dropped for lack of
                            room, frames freed without being sent, and frames of a disabled
                            flow
``CNT_FRAMES_SENT``         sends completed, new and repeat
``CNT_REPEATS``             repeat sends chosen
``CNT_TICKS_LATE``          ticks skipped because the flow's send was active
``CNT_PROTOCOL_ERRORS``     slices with a protocol error
``CNT_MEM_ERRORS``          write responses and read-data beats other than OKAY
==========================  ===================================================================

Flow context
============

The flow context of flow f is one 92-bit row, held in two 32x46 macros at row
f. Macro A holds the output period in bits [45:0]. Macro B holds the tick phase
in bits [29:0] and the guard band in bits [45:30]. Each context word is written
through the macros' bit masks, so it changes only its own bits. The macros
have no reset, so every word of a flow must be written before the flow is
first enabled.

A context write is refused when the flow's enable bit is set, and after a cfg
reset until the core has acknowledged that reset. A refused write changes
nothing, is acknowledged as usual and sets ``ERROR.ctx_refused``. A write to
``FLOW_ENABLE`` is acknowledged only after the core has applied the new
enables. The core never reads the row of a disabled flow.

Clearing a flow's bit in ``FLOW_ENABLE`` drops the frames that the flow holds,
as the specification gives (section Disabling a flow). A send of the flow that
is queued or active is completed, and from then on the flow's slices are
discarded. Setting the bit again realigns the flow's ticks to its context at
its first visit.

==============================================================================
Behaviour in Reset
==============================================================================

No port accepts a transfer while the logic behind it is in reset. The
following table gives the ports during each reset.

==============  =============================================================================
Reset           Ports
==============  =============================================================================
``core_rst_n``  ``rx_tready`` low, every ``mem_*`` and ``tx_*`` valid and ready output low,
                a request to a core register answered with 0 and ``ERROR.core_reset_access``
                set, cfg registers answered as usual
``rx_rst_n``    ``rx_tready`` low, and low after the reset until the writer has finished its
                bursts, memory and egress ports working
``ref_rst_n``   no tick evaluated, ``CORE_STATUS[0]`` low until the first new transfer
``cfg_rst_n``   no acknowledge, every flow disabled, and until the core has acknowledged the
                reset, context writes refused and requests to core registers held
==============  =============================================================================

A request to a cfg register raised at the first ``cfg_clk`` edge after
``cfg_rst_n`` rises is answered in 3 cycles, and one raised at the second edge
or later in 2 cycles as usual. A beat offered in the first cycle after an rx
reset or a core reset ends is discarded through the first ``rx_tlast`` as
given above. The minimum length of each reset is 100 ns, derived in the
specification.

The register block sees the core in reset from the second ``cfg_clk`` edge
after ``core_rst_n`` falls until the fourth ``cfg_clk`` edge after it rises.
Edges are counted from the first ``cfg_clk`` edge after the change of
``core_rst_n`` as edge 1, and a request is raised at edge N when ``reg_req``
is first high after that edge. A request to a core register raised at edge 1
after the fall or later, and before edge 3 after the rise, is answered with 0
in 2 cycles and sets ``ERROR.core_reset_access``. One raised at edge 3 after
the rise or later is answered as usual. A request to a core register that is
in progress at the fall is answered at edge 3 after the fall at the latest,
with 0 and ``ERROR.core_reset_access`` unless the answer of the core has
arrived before. A change of ``core_rst_n`` within the setup and hold window
of an edge may be counted from the next edge.

==============================================================================
Requests That Meet
==============================================================================

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that their order is free.

=====================================  ========================================================================
Meeting                                Outcome
=====================================  ========================================================================
same-flow slices back to back          The second slice's start decision uses the write pointer that the
                                       first slice's last beat produced. One-beat slices of one flow at one
                                       beat per cycle are stored at consecutive units, unless the room rules
                                       move the start. No cycle is lost.
index read against a queued write      The read wins the bank and the write waits in the queue. The walk
                                       reads only CHOSEN frames, whose entries are all in the macro, and the
                                       writer writes only rows of FILLING slots, so a read and a write never
                                       meet on one row. The order is free.
tick read against a walk read          The tick read wins bank 0 and the walk read waits one cycle.
                                       Bank 0 is claimed for a tick read only while the send queue is
                                       empty. A tick without the claim makes no tick read, and its send
                                       reads slice 0 through the walk like a queued send.
tick against a frame completing        The tick decides from the slot states that hold between edges 0 and 1
                                       of its visit. A frame that becomes READY at edge 1 or later is not
                                       seen by that tick and counts from the flow's next tick, if eligible
                                       then.
register write against a core read     A context write to an enabled flow is refused, and the core reads
of one flow context row                only rows of enabled flows, so the two never meet.
slot freed while a send refers to it   Never happens. A slot with a queued or active send is CHOSEN, and a
                                       CHOSEN slot is freed only when a newer choice replaces its queued
                                       send, before any read of it. The slot of an active send becomes SENT
                                       after the send's last read-data beat, or FREE if the flow has been
                                       disabled.
tick against the writer's room-making  A request to free a slot of a flow, for room or for a disable, that
                                       reaches the slot table in cycles -1 to 2 of a visit of that flow is
                                       not applied, and the writer checks again in a later cycle. Cycle 0
                                       is the cycle of the slot view. The tick is applied at edge 3, ahead
                                       of every other request of that edge.
tick against a send starting           The reader starts no send of a flow at edges 1 to 3 of its visit, so
                                       a tick finds a queued send still queued and may replace its choice.
tick against a send ending             A send that ends at edge 1 or later of the visit still counts as
                                       active for that tick, which is counted late.
tick against a flow disable            A tick whose flow is disabled during its visit is applied first, and
                                       the disable then acts on the result. A send that the tick queued is
                                       completed, and its slot then becomes FREE.
context write against a FLOW_ENABLE    Requests are served one at a time. A ``FLOW_ENABLE`` write is
change                                 acknowledged only after the core has applied it, so a context write
                                       that follows sees the new enables and is refused exactly when its
                                       flow is enabled. A context write that precedes an enable is in the
                                       macro before the core can read the row.
counter read against an increment      The read returns the counter as it stood when the core sampled the
                                       request. The increment shows at the next read.
sticky bit set against its clear       In ``ERROR`` and ``CORE_STATUS`` the set wins, and the bit stays set.
two events of one counter in a cycle   Every event is counted. ``CNT_FRAMES_DROPPED`` adds every drop of the
                                       cycle, and ``CNT_MEM_ERRORS`` adds 2 when a write response and a
                                       read-data beat with errors arrive together.
flow disable against a slice being     The slice is written to its end. The flow's FILLING and READY slots
written                                are then freed and counted as dropped, and later slices of the flow
                                       are discarded.
memory write against a read of the     Never happens. A frame is read only after every write response of
same unit                              the frame has returned, and no write passes the flow's read pointer,
                                       so the order between the write and read channels is free.
read data against an egress read of    Both are served. A beat that finds its read-buffer bank busy waits in
one read-buffer bank                   a two-beat skid, and ``mem_rready`` stays high.
ring register write against any        Refused while any bit of ``FLOW_ENABLE`` is set, as given with the
enabled flow                           register map. The answer comes from the cfg side in 2 cycles, without
                                       a handshake with the core.
=====================================  ========================================================================
