==============================================================================
Hoopoe-FSYNC Integration Notes
==============================================================================

.. sectnum::
   :depth: 2

==============================================================================
Block
==============================================================================

``hoopoe_fsync`` is one flat hard macro in ASAP7, placed once for each 200 GbE
ingest port of the gateway. Its outline is 285.228 um wide and 228.150 um
tall, fixed at RTL freeze, and it holds ``NUM_FLOWS`` = 24 flows. Its ports
lie on the side of their neighbour: the ingress stream from the MAC on the
north edge, the memory port to the adjacent NoC router on the south edge, and
the egress stream, station time and register port on the east edge. The core
clock enters on the west edge just south of a keep-out, 40 um deep and 60 um
tall and centred on that edge, which is kept free for the core PLL. The
keep-out holds no cells of the block and no routing on M1 to M7. The block
routes its signals on M1 to M7, and its power grid on M8 and M9 crosses the
whole outline, keep-out included. The pin sides and the port budgets are given
in the specification (sections Pins and Ports), and the ports and registers in
the interface specification.

==============================================================================
Clocks
==============================================================================

The block needs five clocks. The following table gives their sources and the
modes in which each must run.

============  ==========================  ==========  ==============================
Clock         Source                      Frequency   Must run
============  ==========================  ==========  ==============================
``core_clk``  core PLL, west edge         1.0625 GHz  in every mode
``rx_clk``    MAC, north edge             781.25 MHz  in every mode
``ref_clk``   PTP block, east edge        156.25 MHz  in ``func``
``cfg_clk``   register fabric, east edge  100 MHz     in ``func``
``scan_clk``  test controller, west edge  100 MHz     in ``shift`` and ``capture``
============  ==========================  ==========  ==============================

The four functional clocks are asynchronous to one another, and no phase or
ratio between them is assumed. ``core_clk`` and ``rx_clk`` must run in the test
modes too, because the clock controllers take their capture pulses from them
and synchronize ``scan_en`` on them. In the test modes ``ref_clk`` and
``cfg_clk`` are replaced by ``scan_clk`` inside the block and may stop.

==============================================================================
Resets
==============================================================================

Each domain has its own active-low reset. A reset may be asserted at any time
without a clock, and is released inside the block on its own clock, so the
resets can be released in any order. The following table gives each reset with
what must be reset together with it outside the block.

==============  ==========  =========================================================
Reset           Clock       Reset with it outside the block
==============  ==========  =========================================================
``core_rst_n``  core_clk    the router's port to this block and the egress receiver
``rx_rst_n``    rx_clk      nothing
``ref_rst_n``   ref_clk     nothing
``cfg_rst_n``   cfg_clk     the request logic of the register fabric
==============  ==========  =========================================================

Every reset must be held low for at least 100 ns. The specification derives
this length (section Minimum length) and gives what a reset of one domain
alone does. The router and the egress receiver must be reset with
``core_rst_n``, because a core reset can end a write or read burst or an
egress packet part way, and AXI4 and AXI4-Stream give a master no way to
abandon one. The register fabric must drop a request in progress when
``cfg_rst_n`` is asserted, because that request will never be acknowledged.

A reset of one domain alone has these effects that software and the
neighbouring blocks can see:

* A core reset loses every stored frame and restarts the counters.
* An rx reset loses every frame that is being received, on every flow.
* A ref reset holds every tick until station time has crossed into the core
  again.
* A cfg reset disables every flow. The ring base and size are kept.

After every rx or core reset, start-up included, the block discards the
first packet offered on the ingress, because it cannot tell the tail of a
slice cut by the reset from a whole slice. A MAC that must not lose a slice
sends one short packet first.

In ``shift`` and ``capture`` the reset synchronizers are bypassed, so the reset
ports act directly. In ``shift`` they are tester inputs timed on ``scan_clk``,
and in ``capture`` the tester must hold every reset port high. After any test
the four resets must be applied before functional use, because scan leaves
every register with arbitrary contents.

==============================================================================
Memory Port
==============================================================================

AXI4 connection
===============

The block is an AXI4 master with a single ID. It drives only the fields in the
port table of the interface specification, and the router must tie the other
fields of this master as that document gives (section Fixed fields). The router
must return write responses and read data in order. Bursts are INCR, of 1 to 16
full-width beats, and never cross a 4 KB boundary. The block raises
``mem_arvalid`` only when it has room for every beat outstanding, so it holds
``mem_rready`` high in normal operation.

Address window
==============

The block reads and writes only inside one window of 32 rings, whatever
``NUM_FLOWS`` is. The window starts at ``RING_BASE`` (64-byte aligned) and
holds 32 x 2^RING_SIZE x 64 bytes, from 32 MiB (``RING_SIZE`` 14) to 4 GiB
(``RING_SIZE`` 21). The chip must reserve the whole window for the block.

A frame larger than the specification's limit is dropped, and the
specification gives the highest rate that one flow can carry at each common
frame rate (section Largest frame). The source side must keep every flow
within that rate. At 60 Hz the 24 flows of this instance can carry at most
193.2 Gb/s together, so a full 200 Gb/s port at that frame rate cannot be
stored whatever its split.

A flow never runs out of room while its ring holds four of its largest frames
and 512 KiB more. The 512 KiB are two slice reservations of 4096 units, one
ahead of the write pointer and one that can stay unused at the end of the ring
when the pointer wraps. For example, frames of 13 MB need ``RING_SIZE`` 20
(64 MiB a ring, a 2 GiB window), and frames at the limit need ``RING_SIZE`` 21
(128 MiB a ring, a 4 GiB window). The smallest ring, of 1 MiB at
``RING_SIZE`` 14, serves frames of up to 128 KiB.

Throughput assumptions
======================

The ingress figure of the specification also needs frames of 24 beats or more
on average (section Throughput). The two throughput figures hold only when the
memory behaves as the following table gives. Ingress at the full rx rate is 25
GB/s, and egress at the full core rate is 34 GB/s.

======================  ==================================================  =================================================
Item                    Assumption                                          Reason
======================  ==================================================  =================================================
write rate              one beat accepted per rx cycle on average, which    the writer passes the ingress rate on
                        is 73.5% of core cycles
write ready             ``mem_wready`` low in at most about 9% of core      a beat that finds both W output entries held is
                        cycles on average                                   read again, which costs about three core cycles
write addresses         one burst accepted per rx cycle                     back-to-back one-beat slices make one burst each
write stall             ``mem_awready`` or ``mem_wready`` low for at most   the crossing buffer holds 128 beats (164 ns of
                        about 140 ns at a time with the ingress at full     input), less up to 16 beats of a burst that
                        rate                                                waits for its last beat
read rate               one beat returned per core cycle during a send      the egress sends one beat per core cycle
read latency            at most about 480 core cycles (450 ns) from the     the read buffer holds 512 beats, less up to two
                        read address to its first data beat                 bursts kept free, and at a latency of L cycles
                                                                            the egress runs at about 480/L of full rate
read bursts             at a latency of L cycles, bursts of L / 128 beats   the reader tracks at most 128 read bursts
                        or more on average (1.2 beats at 150 cycles)        between address and egress
reads with writes       both rates at the same time                         ingress and egress share the port
======================  ==================================================  =================================================

After a write stall the crossing buffer empties only at the difference between
the two rates, about 0.28 beats a nanosecond, so long stalls must be rare
enough to keep the average write rate above. The testbench checks both figures
with a fixed read latency of 150 core cycles and no gaps in the read data.

==============================================================================
Egress Stream
==============================================================================

The egress receiver must take one beat per core cycle for the egress figure to
hold. A stall of the receiver longer than one cycle costs the egress about two
more cycles, because a beat that finds both output entries full is read again
from the read buffer. When it holds ``tx_tready`` low, ticks that find their
flow's send still active are counted in ``CNT_TICKS_LATE`` and frames keep
their order.

Frames leave in the order of their ticks. When the ticks of many flows fall
together, a frame waits for every frame queued before it. The specification
gives the bound (section Send Queue and Egress), which is about 11.3 ms for
the last of 24 flows with aligned ticks and frames of the largest size. Flows
whose ticks are spread over the frame period by their ``CTX_PHASE`` wait less.

==============================================================================
Station Time
==============================================================================

``st_time`` is the station time in nanoseconds on ``ref_clk``, and is sampled
at its port register. It should advance steadily, by one ``ref_clk`` period a
cycle. A jump of about one output period or more, in either direction,
realigns the flows concerned to their phases without replaying missed ticks,
as the specification gives (section Tick evaluator). ``CORE_STATUS[0]`` shows
whether the core holds a valid copy of station time, and no flow ticks while
it is low.

==============================================================================
Register Programming
==============================================================================

Start-up
========

The flow context macros have no reset, so every context word of a flow must be
written before the flow is first enabled. The following sequence brings up the
block after reset:

1. Read ``ID`` (0x4653_5943) and ``CONFIG`` (``NUM_FLOWS``).
2. With ``FLOW_ENABLE`` at 0, write ``RING_BASE_LO``, ``RING_BASE_HI`` and
   ``RING_SIZE``. These writes are refused while any flow is enabled.
3. For each flow to be used, write ``CTX_PERIOD_LO``, ``CTX_PERIOD_HI``,
   ``CTX_PHASE`` and ``CTX_GUARD``.
4. Set the flows' bits in ``FLOW_ENABLE``. The write is acknowledged only after
   the core has applied the new enables.
5. Read ``ERROR``. A set bit shows a refused write or a bad address, and is
   cleared by writing 1 to it.
6. Send each flow's slices, starting with a frame's first slice.

The output period is a fixed-point number of nanoseconds with 16 fraction bits.
The following table gives the context words of an example flow at 59.94 Hz
(16,683,333.33 ns), with phase 0 and a guard band of 0.5 ms.

=====================  ===============  ==========================================
Register               Value            Meaning
=====================  ===============  ==========================================
``CTX_PERIOD_LO[f]``   0x9145_5555      period x 2^16, bits [31:0]
``CTX_PERIOD_HI[f]``   0x0000_00FE      period x 2^16, bits [45:32]
``CTX_PHASE[f]``       0x0000_0000      ticks at 0 + k x period
``CTX_GUARD[f]``       0x0000_0F42      3906 x 128 ns
=====================  ===============  ==========================================

Changes in operation
====================

A context word of an enabled flow cannot be written. To change a flow's
period, phase or guard band, clear its enable bit, write the new context and
set the bit again. Clearing the bit drops the frames that the flow holds and
lets a send in progress finish. The first visit after the enable aligns the
flow's ticks to the new phase, and the timestamp loop starts again from the
next frame.

To move the rings, clear every bit of ``FLOW_ENABLE`` and wait until no flow
shows a send queued or active in ``FLOW_STATUS`` (bits 12 and 13) before
writing the ring registers. A send that is still pending reads with the ring
settings of the moment, so it would read the wrong place after the change.

A cfg reset disables every flow, and context writes are refused until the core
has acknowledged the reset. A read of ``FLOW_ENABLE`` is answered only after
that acknowledge, so it is the first access after a cfg reset. The ring base
and size and the context words are kept, but a context write cut by the reset
may be incomplete, so the flows are brought back from step 3.

==============================================================================
Test
==============================================================================

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
shifted on ``scan_clk``. ``test_mode`` is high for a whole test, and
``scan_en`` selects ``shift`` (high) or ``capture`` (low). Each clock
controller passes exactly two pulses of its PLL clock in each capture, timed
from the fall of ``scan_en``.

Sequence
========

A scan test drives the ports in the following order:

1. Stop functional traffic. Hold ``scan_clk`` low, and hold ``ref_clk`` and
   ``cfg_clk`` low or assert ``ref_rst_n`` and ``cfg_rst_n``.
2. Raise ``test_mode`` with ``scan_en`` low. ``core_clk`` and ``rx_clk`` keep
   running through the whole test.
3. Raise ``scan_en`` after the test entry time. The block is now in
   ``shift``, and every register on a chain is clocked by ``scan_clk``.
4. Load the chains through ``scan_in[15:0]`` with ``scan_clk`` pulses.
5. With ``scan_clk`` low, lower ``scan_en`` for the capture window. Each clock
   controller gives its two PLL pulses in that window. Give one ``scan_clk``
   pulse in the same window for the ref and cfg registers, and hold every reset
   port high.
6. With ``scan_clk`` low, raise ``scan_en``, and unload the chains through
   ``scan_out[15:0]`` while the next pattern is loaded. Repeat from step 5.
7. To leave the test, lower ``test_mode`` with ``scan_clk`` low, then lower
   ``scan_en``, and apply all four resets before functional use.

Tester rules
============

The clock muxes of the clock controllers take ``test_mode`` and ``scan_en``
straight from the ports, without synchronization. The tester must therefore
keep the rules in the following table. The times count periods of ``rx_clk``,
the slower of the two PLL clocks.

================  =============================================  =============================================
Event             Rule                                           Reason
================  =============================================  =============================================
any mode change   ``scan_clk`` is low whenever ``test_mode`` or  The mux selects change at once, without
                  ``scan_en`` changes. ``ref_clk`` and           synchronization. Both inputs of each mux must
                  ``cfg_clk`` are low, or their resets are       then be low, or the registers behind it held
                  asserted, whenever ``test_mode`` changes.      in reset.
test entry        ``test_mode`` rises with ``scan_en`` low, and  The gate on the PLL clock closes only once
                  ``scan_en`` rises at least 4 periods (5.2 ns)  the synchronized ``test_mode`` is high, and
                  later.                                         the PLL clock still runs until then.
capture           ``scan_en`` stays low for at least 7 periods   The fall of ``scan_en`` passes two
                  (9 ns).                                        synchronizer stages and two registers
                                                                 before the two pulses.
between captures  ``scan_en`` stays high for at least 4 periods  The next fall is seen only after the rise
                  (5.2 ns).                                      has crossed the synchronizer.
test exit         ``test_mode`` falls first, then ``scan_en``.   A fall of ``scan_en`` while ``test_mode`` is
                                                                 high starts a capture.
================  =============================================  =============================================

In ``shift`` every port is timed with 4.0 ns outside the block in the 10 ns
``scan_clk`` period. The chain lengths are set when the chains are stitched on
the placed design, so they change with every netlist until the final one. In
the placed design of the second pass to layout (run ``pass2``), chains 0 to
12 hold 1310 or 1311 core registers, chains 13 and 14 hold 1285 rx
registers, and chain 15 holds 366 ref and cfg registers with one lockup
latch. A load then takes 1311 ``scan_clk`` cycles.

==============================================================================
Power
==============================================================================

The block's supply pins are its M8 and M9 straps, which the chip grid joins.
The static IR-drop limit of 3% of the supply on each rail is the block's own
share, measured from those pins. The chip grid adds its own drop in series, so
the chip's budget must leave the block that 3%. The twelve macros are taken as
24 mW in total, a figure that rests on typical-only views and is an estimate.

==============================================================================
Hand-off Views
==============================================================================

The hand-off views are written from the final routed database by ``make
views``, into ``build/views``. The timing, parasitic and abstract views are
written in one OpenROAD session for each corner. The following table gives the
views.

===========  =============================  ==================================================================
View         File                           Contents
===========  =============================  ==================================================================
layout       ``hoopoe_fsync.gds``           the routed block, with the twelve macros as empty cells, because
                                            the kit has no layout of its fakeram and fakeregfile macros
abstract     ``hoopoe_fsync.lef``           outline, pins and obstructions over every layer that the block
                                            uses, written from the slow corner session
netlist      ``hoopoe_fsync.v``             the final netlist, with the scan chains and without physical-only
                                            cells
constraints  ``hoopoe_fsync_func.sdc``      the constraints of ``func``, ``shift`` and ``capture``
             ``hoopoe_fsync_shift.sdc``
             ``hoopoe_fsync_capture.sdc``
parasitics   ``hoopoe_fsync_slow.spef``     extracted from the final layout, the same for both corners,
             ``hoopoe_fsync_fast.spef``     because the kit has one set of extraction rules
timing       ``hoopoe_fsync_slow.lib``      timing model of the block in ``func`` with propagated clocks,
             ``hoopoe_fsync_fast.lib``      one library for each corner, made with the ``func`` constraints
                                            less their driving cell (``hoopoe_fsync_model.sdc``)
===========  =============================  ==================================================================

The timing model covers ``func`` only. The test modes are handed over as their
SDC files. Every view was built from the routed design of run ``pass2``, which
is not signed off. The timing model sessions gave a worst setup slack of
-34.1 ps and hold of +27.8 ps at the slow corner, and +149.0 ps and -5.4 ps
at the fast corner.
Timing figures in these views rest partly on the typical-only SRAM views and
are estimates.

==============================================================================
Open Items
==============================================================================

The block is not signed off. The following table gives what is still open for
integration, with the latest recorded figure.

=========================  ======================================================  =========================
Item                       State                                                   Run
=========================  ======================================================  =========================
core clock setup           -34.1 ps routed and extracted at SS, 60 endpoints       ``pass2``
                           behind the core reset register
                           -20.3 ps at placement on the newer writer, ideal        ``place_timing``
                           clocks
hold                       -5.4 ps at FF on one index-macro input                  ``pass2``
clock insertion            ``core_clk`` 382 ps in ``func`` at SS, ``rx_clk``       ``pass2``
                           370 ps in ``shift``, against 350 ps; skew met
static IR drop             VSS 3.124% against 3%, VDD passes, macro power an       ``pass2``
                           estimate
egress rate                999 on the routed RTL, 1000 beats per 1000 core         ``pass2``, bench
                           cycles on the newer RTL                                 ``workload``
sign-off                   open, with misses in rtl, crossings, ir, slack,         ``pass2``
                           clocks, electrical and goals
hand-off views             built from a design that is not signed off              ``pass2``
=========================  ======================================================  =========================
