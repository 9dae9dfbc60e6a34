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
tall, fixed at RTL freeze, and it holds ``NUM_FLOWS`` = 24 flows and twelve
SRAM macros. Its ports lie on the side of their neighbour: the ingress stream
from the MAC on the north edge, the memory port to the adjacent NoC router on
the south edge, and the egress stream, station time and register port on the
east edge. The core clock and the test ports enter on the west edge, beside a
keep-out for the core PLL. The ports and registers are given in the interface
specification, and the function in the specification.

The block is not signed off. The open items are listed at the end of this
document with the latest recorded figure of each.

==============================================================================
Pins and Layers
==============================================================================

Signals are routed on M1 to M7 inside the block, and the block's pins are on
M4 and M5. M8 and M9 carry power only. The following table gives the pins of
each side and their order.

=====  =====  =====  ==========================================================================
Side   Layer  Pins   Order
=====  =====  =====  ==========================================================================
north  M5     300    ingress stream, from 7 um east of the index band to 2 um from the east
                     corner, each bus in bit order, with ``rx_clk`` and ``rx_rst_n`` in the
                     middle
south  M5     656    memory port, the write channels west of the east edge of the index band
                     (about x = 152 um) and the read channels east of it
east   M4     450    from south to north: egress stream, then ``ref_clk``, ``ref_rst_n`` and
                     ``st_time``, then ``cfg_clk``, ``cfg_rst_n`` and the register port
west   M4     37     ``core_clk`` 1 um and ``scan_clk`` 2 um south of the keep-out, then
                     ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
                     spread below them
=====  =====  =====  ==========================================================================

Every port has a flop next to it inside the block. The chip should place the
MAC, the router and the egress receiver against their edges, because the port
budgets (section Timing Constraints) leave only the external share of each
period to the wire between the blocks.

==============================================================================
Clocks
==============================================================================

Clock sources
=============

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
ratio between them is assumed. ``core_clk`` and ``rx_clk`` must run in the
test modes too, because the clock controllers (OCC A and OCC B) take their
capture pulses from them and synchronize ``scan_en`` on them. In the test
modes ``ref_clk`` and ``cfg_clk`` are replaced by ``scan_clk`` inside the block
and may stop. The block was timed with each clock port driven by a
BUFx2_ASAP7_75t_R, so the chip tree should drive each clock pin at least as
strongly.

Core clock entry and PLL keep-out
=================================

The core PLL keep-out is 40 um deep and 60 um tall, centred on the west edge
(y = 84.1 to 144.1 um). The block places no cells in it and routes no signal
over it on M1 to M7. Only its M8 and M9 power straps cross it. The chip must
keep its own cells and signal routing out of the same area, and the abstract
view blocks it on every layer that the block uses.

``core_clk`` enters 1 um south of the keep-out, with ``scan_clk`` beside it,
and OCC A stands at the two pins. The keep-out lies between this entry and
most of the core registers, which sit in the east region. Each of
``core_clk`` and ``rx_clk`` drives one BUFx12 SLVT buffer beside its pin,
which drives the OCC control flops and the OCC clock gate, so each clock
port sees one buffer input and a short wire. A BUFx24 SLVT buffer beside the
multiplexer of OCC A drives the root net of the core tree, and the tree is
built from the middle of the core registers. Clock nets above the leaves
are routed on M6 and M7. The plan's trunk under the index band was not kept
(doc/spec.rst and runs/clock_entry.rst). OCC B stands at the ``rx_clk`` pin
on the north edge.
The following table shares the specification's 350 ps insertion limit of
``core_clk`` at SS, from the port to a flop, with the 5% late derate. The
same share holds for ``scan_clk`` through OCC A in ``shift``.

===========================  ======
Stage                        Budget
===========================  ======
port buffer                  20 ps
OCC A (clock gate and mux)   80 ps
root buffer and tree         210 ps
margin                       40 ps
total                        350 ps
===========================  ======

The following table gives the specification's limits for insertion delay and
skew of ``core_clk`` and ``rx_clk`` in every mode, measured from the clock
port through the OCC to the registers by ``make clock-report`` on the routed
design of pass 10 (runs/clock_report.rst). Insertion is given at SS and skew
as the worst of SS, TT and FF.

=====================  =====  =========  ============================
Group and mode         Limit  pass 10    State
=====================  =====  =========  ============================
core insertion, func   350    348.5 ps   met
core insertion, shift  350    337.9 ps   met
core insertion, capt.  350    348.5 ps   met
core skew, every mode  80     38.6 ps    met
rx insertion, func     350    214.9 ps   met
rx insertion, shift    350    330.3 ps   met
rx insertion, capt.    350    214.9 ps   met
rx skew, every mode    80     30.6 ps    met
=====================  =====  =========  ============================

Macro clock pins and the OCC control flops are not counted in these figures.

==============================================================================
Resets
==============================================================================

Each domain has its own active-low reset. A reset may be asserted at any time
without a clock, and is released inside the block on its own clock, so the
resets can be released in any order. The following table gives each reset,
its minimum length and what must be reset together with it outside the block.

==============  ==========  =======  ===============  ===================================================
Reset           Clock       Minimum  Slowest clock    Reset with it outside the block
==============  ==========  =======  ===============  ===================================================
``core_rst_n``  core_clk    100 ns   ``cfg_clk``      the router's port to this block, the egress receiver
``rx_rst_n``    rx_clk      100 ns   ``rx_clk``       nothing
``ref_rst_n``   ref_clk     100 ns   ``ref_clk``      nothing
``cfg_rst_n``   cfg_clk     100 ns   ``cfg_clk``      the request logic of the register fabric
==============  ==========  =======  ===============  ===================================================

The minimum of 100 ns is at least ten periods of the slowest clock that the
reset reaches, and four are needed (specification, section Minimum length).
The router and the egress receiver must be reset with ``core_rst_n``, because
a core reset can end a write or read burst or an egress packet part way, and
AXI4 and AXI4-Stream give a master no way to abandon one. The register fabric
must drop a request in progress when ``cfg_rst_n`` is asserted, because that
request will never be acknowledged.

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
Test
==============================================================================

Scan ports
==========

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``,
shifted on ``scan_clk``. ``test_mode`` is high for a whole test, and
``scan_en`` selects ``shift`` (high) or ``capture`` (low). The chain lengths
are set when the chains are stitched on the placed design, so they change with
every netlist until the final one, and the stitch report of the final database
gives them. In pass 4, chains 0 to 14 held at most 1,311 registers each,
every chain within one of the core and rx domains, and chain 15 held the ref
and cfg registers with one lockup latch. A load then takes 1,311 ``scan_clk``
cycles. The SDFH scan flops have an inverted output, so a chain of odd length
inverts.

OCC sequence
============

Each clock controller passes exactly two pulses of its PLL clock in each
capture, timed from the fall of ``scan_en``. A scan test drives the ports in
the following order:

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

The OCC netlist simulation (``make occ-sim``, tb/netlist/occ_tb.sv) drives
this sequence with two captures and checks that each OCC gives exactly two
full-width PLL pulses per capture, none in shift and none at a mode change.
It also watches the output of one register clock gate of each unit and clock,
which must pass every ``scan_clk`` pulse in shift, only its own OCC's pulses
(or the capture's ``scan_clk`` pulse on ``cfg_clk``) in capture, and no edge
when ``scan_en`` changes. It runs once without delays and once at each of SS
and FF with an SDF of the same database, written by OpenSTA with the late
delays at SS and the early ones at FF. The SDF runs time every cell in the
fan-in of the two OCC multiplexers, back to the ports and through registers
(about 90 cells: the clock port and ``scan_clk`` buffers, the synchronizers,
control flops, clock gates and multiplexers of both OCCs), each watched gate
with the cells of its clock and test enable paths, and the wires into them.
The rest of the netlist runs without delay, because Icarus annotates about
8 kB of SDF a second and the SDF of the whole block would take hours.
Conditional arcs are left out in favour of the unconditional arc of each pin
pair, timing checks are not applied, and the SRAM models take no delay. In the SDF runs a pulse
counts as full width when it is within 5% of half its clock period, because
the rise and fall delays of the clock paths differ.

On the routed database of pass 10 every one of the 24 items passed, with the
SDF written from the extracted SPEF at SS and FF (runs/occ_sim.rst). The
following table gives the widest high phases seen at the OCC multiplexer
outputs in ``func``. The items of the watched gates came later, with the
clock gates, and have run on the synthesized netlist and on global routes
with estimated parasitics, not yet on a routed database. On the leaf-built
tree the gated core pulses at SS came out up to 5 ps wider than the 5% window
(runs/occ_gates.rst).

=======================  ===========  ==========  ==========
Clock at the OCC output  Nominal      SS          FF
=======================  ===========  ==========  ==========
``core_clk``, OCC A      471 ps       477 ps      472 ps
``rx_clk``, OCC B        640 ps       647 ps      641 ps
``scan_clk``, OCC A      5000 ps      5009 ps     5002 ps
``scan_clk``, OCC B      5000 ps      5020 ps     5009 ps
=======================  ===========  ==========  ==========

==============================================================================
Power
==============================================================================

The block's supply pins are its M9 straps (``VDD`` and ``VSS``), 1.6 um wide
at a 21.6 um pitch over the whole outline, keep-out included. The abstract
view shows the M8 straps beneath them as pin shapes too. The chip grid
should join every M9 strap, because the figures below are measured from all
of them.

The specification's static IR-drop limit is 3% of the supply on each rail,
and it is the block's own share, measured from its M9 pins. The chip grid
adds its own drop in series, so the chip's budget must leave the block that
3%. The following table gives the block's figures. They come from the
sign-off run of pass 10, at 0.7 V, with 3.0 mW for each 2048x39 or 256x256
macro and 1.0 mW for each 128x64 or 32x46 macro (24 mW for the twelve), and
the standard cells at the activity of the sustained workload. The macro power
rests on typical-only views, so every figure here is an estimate.

========================  ===================  ==================================
Item                      Figure               Note
========================  ===================  ==================================
block power               127.8 mW             sign-off power check, pass 10
block current             about 183 mA         127.8 mW at 0.7 V
worst static drop         13.5 mV, 1.92%       64% of the 3% share, sign-off ir
========================  ===================  ==================================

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
``mem_rready`` high in normal operation. A frame is read only after every write
response of the frame has returned, and no write reaches a unit that is still
to be read, so the order between the write and read channels is free.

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

The two throughput figures hold only when the memory behaves as the following
table gives. Ingress at the full rx rate is 25 GB/s, and egress at the full
core rate is 34 GB/s.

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
Ingress Stream
==============================================================================

The ingress takes one beat per ``rx_clk`` cycle while frames hold 24 beats
(768 bytes) or more on average over any ten frames. This is the
specification's limit for small frames (section Throughput). A frame becomes
READY only when the timestamp loop accepts it at its flow's next visit, and in
the worst case one frame is accepted every 32 core cycles (30.1 ns, 23.5 rx
cycles). Up to 10 complete frames wait for acceptance, after which
``rx_tready`` falls. Smaller frames are taken at a lower rate. One-beat frames
of 24 flows in turn enter at a steady 42 beats per 1000 rx cycles. The bench
run ``tiny`` measures about 47 over its first 1,440 such frames, counted from
the first beat, while the crossing buffer and the queue of the timestamp loop
fill. It then measures about 97 over 400 one-beat frames of one flow, most of
which are dropped for lack of a free slot. That run is kept as a listed
miss, and the MAC must expect ``rx_tready`` low for such traffic.

==============================================================================
Egress Stream
==============================================================================

The egress receiver must take one beat per core cycle for the egress figure to
hold. A stall of the receiver costs the egress no cycle beyond the stall
itself while beats wait in the read buffer, as the specification gives
(section Send Queue and Egress). When it holds ``tx_tready`` low, ticks that
find their flow's send still active are counted in ``CNT_TICKS_LATE`` and
frames keep their order.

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
writing the ring registers. A send that is still pending reads partly with the
old ring settings and partly with the new, because its burst addresses are
formed ahead of the memory port, so it would read the wrong place.

A cfg reset disables every flow, and context writes are refused until the core
has acknowledged the reset. A read of ``FLOW_ENABLE`` is answered only after
that acknowledge, so it is the first access after a cfg reset. The ring base
and size and the context words are kept, but a context write cut by the reset
may be incomplete, so the flows are brought back from step 3.

==============================================================================
Timing Constraints
==============================================================================

Modes and port budgets
======================

The block is constrained in three modes, one SDC file each, in
constraints/. ``func`` is the functional mode, ``shift`` the scan shift mode
and ``capture`` the at-speed capture mode. Every port is driven by a
BUFx2_ASAP7_75t_R and loaded with 5 fF, port delays count from the mean clock
arrival at the port registers, and minimum input delay and output hold are
0 ps. The following table gives the specification's budgets outside the block
in each mode.

==============================  ==========  ==========  ==========  ==========================
Ports                           Clock       Input       Output      Modes
==============================  ==========  ==========  ==========  ==========================
``rx_t*``                       rx_clk      560 ps      620 ps      ``func``, ``capture``
``mem_*``                       core_clk    380 ps      380 ps      ``func``, ``capture``
``tx_t*``                       core_clk    470 ps      500 ps      ``func``, ``capture``
``st_time``                     ref_clk     3.0 ns                  ``func``
``reg_*``                       cfg_clk     4.0 ns      4.0 ns      ``func``
``st_time``                     scan_clk    3.0 ns                  ``capture``
``reg_*``                       scan_clk    4.0 ns      4.0 ns      ``capture``
``scan_in``, ``scan_out``       scan_clk    4.0 ns      4.0 ns      ``shift``
every other port, resets too    scan_clk    4.0 ns      4.0 ns      ``shift``
==============================  ==========  ==========  ==========  ==========================

The output of ``rx_tready`` is the 620 ps figure, and ``tx_tready`` is the
only ``tx_t*`` input. In ``func`` and ``capture`` nothing samples
``scan_out``, and the path from the last flop of each chain to its pin is
bounded to 5.7 ns instead.

Exceptions
==========

No file sets clock groups. Each crossing between unrelated clocks is bounded
path by path instead, so a crossing that the files do not name is timed as a
synchronous path rather than hidden. Every bound across clocks is one
``core_clk`` period (941 ps, the shorter period of the two clocks), with clock
latency ignored, and hold is not checked across unrelated clocks. The
following table gives every exception of the three files with its reason. The
column "Check" names the proof or testbench that covers an exception inside
one clock, and is "across clocks" where the two ends have different clocks or
the endpoint has none.

.. list-table::
   :header-rows: 1
   :widths: 6 30 12 36 16

   * - Mode
     - Command and objects
     - Kind
     - Reason
     - Check
   * - func
     - ``set_case_analysis 0`` on ``test_mode``, ``scan_en``, ``scan_clk``,
       ``scan_in*``
     - case analysis
     - Selects the functional mode. The OCCs pass their PLL clocks, the ref
       and cfg muxes select their own clocks, the reset synchronizers are
       used and every scan input is deselected.
     - not needed
   * - func, capture
     - ``set_max_delay 5700 -ignore_clock_latency -to scan_out*``
     - max delay
     - ``scan_out`` is strobed in shift only. It is bounded as in shift, by
       10 ns less the 4.0 ns budget and the 0.3 ns uncertainty.
     - across clocks (no capturing clock)
   * - func, capture
     - ``set_false_path -hold -to scan_out*``
     - false path, hold
     - Nothing samples ``scan_out`` outside shift.
     - across clocks (no capturing clock)
   * - func
     - ``set_max_delay 941 -ignore_clock_latency`` and ``set_false_path
       -hold``, both ``-from`` the lockup latch (``*lockup*``)
     - max delay, false path
     - The latch joins the ref and cfg parts of chain 15. Its output feeds
       only a scan input, which ``scan_en`` deselects, and the two clocks
       are unrelated.
     - across clocks
   * - func
     - both, ``-from`` ``rx_clk``, ``ref_clk``, ``cfg_clk`` ``-to`` the first
       stages (``*_sync.meta*/D``) of the core synchronizers
     - max delay, false path
     - Crossing-buffer write pointer (Gray), its flush acknowledge, the rx
       reset copy, the station time request toggle and the register request
       toggle. One changing bit at a time, sampled by two flops.
     - across clocks
   * - func
     - both, ``-from core_clk -to`` the first stages of the rx, ref and cfg
       synchronizers
     - max delay, false path
     - Crossing-buffer free pointer (Gray) and run flag, station time
       acknowledge toggle, register acknowledge toggle.
     - across clocks
   * - func, capture
     - both, ``-from`` ``*.held_*`` ``-to core_clk``
     - max delay, false path
     - Crossing-buffer sideband words, held station time and held register
       request. Each is stable from before its synchronized qualifier rises
       until the core side has answered, so the bound only has to beat the
       two synchronizer flops.
     - across clocks
   * - func
     - both, ``-from`` ``*.core_rdata*`` ``-to cfg_clk``
     - max delay, false path
     - Register read data, loaded by the core before it toggles the
       acknowledge and kept until the next request.
     - across clocks
   * - func
     - ``set_max_delay 941 -ignore_clock_latency`` and ``set_false_path
       -hold``, both ``-from`` the four reset ports
     - max delay, false path
     - Resets are asserted asynchronously and released through two flops of
       each clock they reach, so only their delay is bounded.
     - across clocks (no launching clock)
   * - shift
     - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``, ``0`` on
       ``ref_clk`` and ``cfg_clk``
     - case analysis
     - Selects shift. Both OCC muxes and the ref and cfg muxes select
       ``scan_clk``, and every scan flop takes its scan input.
     - not needed
   * - shift
     - ``set_disable_timing -from A1 -to Y`` on ``u_occ_a`` and ``u_occ_b``
       ``.u_mux.u_mux``
     - disable timing
     - Case analysis leaves the PLL input of each OCC mux dead, but OpenSTA
       still counts ``core_clk`` and ``rx_clk`` as clocks of the registers
       behind it. The deselected arc is cut so that those registers have
       ``scan_clk`` only.
     - not needed
   * - shift
     - ``set_false_path -hold -to`` the D pins of synchronizer first stages
       that are scan flops
     - false path, hold
     - All registers share ``scan_clk`` in shift, but the two sides of a
       crossing hang on trees that meet only at the port. ``scan_en`` is held
       at 1, so every scan flop stores SI and never D.
     - ``make scan-shift`` (tb/netlist/scan_shift_tb.sv): 256 bits through
       each of the 16 chains of the routed netlist arrive intact
   * - shift
     - ``set_false_path -hold -from *.held_* -to`` scan flop D pins
     - false path, hold
     - Same reason, for held crossing data.
     - ``make scan-shift``, as above
   * - shift
     - ``set_false_path -hold -from *.core_rdata* -to`` scan flop D pins
     - false path, hold
     - Same reason, for register read data.
     - ``make scan-shift``, as above
   * - shift
     - ``set_false_path -hold -from`` the four reset ports ``-to``
       ``u_*_rst_*.stage*``
     - false path, hold
     - Test mode selects the port over every reset synchronizer (``rst``
       of ``fsync_rst_sync`` is ``!rst_n_in`` while ``test_mode`` is high,
       for a reset of its own domain and for a peer copy alike), so the
       synchronizer flops reach no register in the test modes and their
       removal against ``scan_clk`` is never used.
     - ``make proof-rst-bypass`` (scripts/rst_bypass.ys): with ``test_mode``
       high the reset output equals the inverted port from any flop state,
       proved by SAT for both kinds; run in CI with its bad input.
   * - capture
     - ``set_case_analysis 1`` on ``test_mode``, ``0`` on ``scan_en``,
       ``scan_in*``, ``ref_clk``, ``cfg_clk``, ``1`` on the four reset ports
     - case analysis
     - Selects capture. Each OCC passes two pulses of its PLL clock, the ref
       and cfg registers run on ``scan_clk``, and the tester holds every
       reset high around the capture pulses. Reset paths are timed in
       ``func`` and ``shift``.
     - the pulse sequence is checked by ``make occ-sim``
   * - capture
     - ``set_disable_timing -from B1 -to Y`` on ``u_occ_a`` and ``u_occ_b``
       ``.u_mux.u_mux``
     - disable timing
     - The same as in shift, for the dead ``scan_clk`` input, so that the
       registers behind each OCC have their PLL clock only.
     - not needed
   * - capture
     - both, ``-from`` ``rx_clk``, ``scan_clk`` ``-to`` the first stages of
       the core synchronizers, and ``-from core_clk -to`` the first stages of
       the rx and ``scan_clk`` synchronizers
     - max delay, false path
     - ``core_clk``, ``rx_clk`` and ``scan_clk`` are unrelated in capture,
       and the core to rx crossings are synchronized and not timed as
       synchronous paths. The synchronizers are those of ``func``.
     - across clocks
   * - capture
     - both, ``-from`` ``*.core_rdata*`` ``-to scan_clk``
     - max delay, false path
     - Register read data, as in ``func``, with the register block on
       ``scan_clk``.
     - across clocks

The crossing-buffer and flow context macros are written on one clock and read
on another. Their Liberty views have no arc from the write clock to the read
data, so no path crosses them and no exception is needed. The read is
qualified by the synchronized write pointer (crossing buffer) and by the flow
enable rule (flow context).

The reference "FPGA Static Timing Analysis and Constraints (4): Timing
Constraints" groups two asynchronous domains only when every path between them
is synchronized (section 3.3.2). The files use its maximum delay constraint
(section 3.6) with the hold check cut instead, so that the bits of a Gray
pointer arrive within one ``core_clk`` period of each other and a crossing
that is not synchronized still shows. The modes are selected by case analysis
on the test ports, so no generated or virtual clock is needed. No path inside
one clock has more than one cycle, so the paired multicycle constraints of its
section 3.5 are not used.

==============================================================================
Hand-off Views
==============================================================================

The hand-off views are written by ``make views`` from the final database
(``6_final.odb`` and its GDS) into ``build/views``. Each corner has an
OpenROAD session of its own (flow/views.tcl), because with both corners loaded
the fast model took the slow clock-to-output delays. ``make views-check``
(scripts/views_check.tcl) then reads the views back, and ``make signoff`` runs
both. The following table gives the views, how each is made and what it is
good for.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - View
     - Made by
     - Good for
     - Not good for
   * - ``hoopoe_fsync.gds``
     - copy of the flow's final GDS
     - chip assembly and DRC
     - the SRAMs, which are empty cells, because the kit has no layout of its
       fakeram and fakeregfile macros
   * - ``hoopoe_fsync.v``
     - ``write_verilog`` without physical-only cells
     - chip netlist, STA, simulation with the scan chains
     - LVS, which needs the taps and decaps
   * - ``hoopoe_fsync_physical.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
     - chip LVS and power connection
     - simulation
   * - ``hoopoe_fsync.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - placement and routing at chip level. It has every pin with its
       shape and layer, the M9 supply pins, and obstructions over the whole
       outline on every layer that the block uses, which covers the PLL
       keep-out on M1 to M7.
     - routing over the block, because every layer from M1 to M9 is
       blocked
   * - ``hoopoe_fsync_slow.lib``, ``hoopoe_fsync_fast.lib``
     - ``write_timing_model`` at SS and FF, with the ``func`` constraints less
       their driving cell and port load (``hoopoe_fsync_model.sdc``), the
       corner's SPEF and propagated clocks; the input constraints then take
       the block's own derates (flow/views_model.tcl)
     - chip timing in ``func``: setup at the outputs, and setup and hold at
       the inputs. The delay arcs hold the block's clock latency and no OCV,
       so the chip's own derates apply to them. Read with ``read_liberty
       -max`` beside the model for minimum delay.
     - the test modes, which are handed over as their SDC files. Figures
       through the SRAMs rest on typical-only views and are estimates.
   * - ``hoopoe_fsync_slow_min.lib``, ``hoopoe_fsync_fast_min.lib``
     - the same model with each clock-to-output arc taken down to the
       output's earliest path (flow/views_model.tcl)
     - hold at the outputs, read with ``read_liberty -min``
     - setup at the outputs, and a session that reads it alone
   * - ``hoopoe_fsync_slow.spef``, ``hoopoe_fsync_fast.spef``
     - ``extract_parasitics`` on the final database
     - flat chip timing with ``hoopoe_fsync.v``
     - a second corner of RC, since the kit has one set of extraction rules
       and both files are the same
   * - ``hoopoe_fsync_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - copies of constraints/
     - flat chip timing of the block in each mode
     - a session whose time unit is not 1 ps, which the files refuse

Timing model
============

The timing model is written by ``write_timing_model`` of OpenSTA, which sets
the SDC's port delays, port loads and derates aside while it times the arcs.
Two limits follow from the way it writes them, and flow/views_model.tcl
closes both in the same session before the model is handed over.

* Each input has one setup and one hold constraint for each clock and data
  edge, written without OCV. A chip's derates scale the model's delay arcs
  but not its constraints, so those were optimistic by about 5% of the clock
  and data delays inside the block (up to 25.6 ps at SS on pass 7). Each
  constraint now takes the difference between the port's slack without the
  ``func`` derates and with them, timed with a zero input delay on the
  clock of the arc, as the model is.
* Each output has one clock-to-output arc, taken from its latest path, and
  a chip session reads the same arc for hold. On ``tx_tdata[0]`` the latest
  and earliest paths start at different registers of the reader, 194.7 ps
  apart at SS on pass 7. With a second arc of the same kind beside it in one
  library, OpenSTA still timed the earliest path on the first (a trial on
  the pass 7 views, minimum unchanged at 194.7 ps), so the earliest arcs go
  into a second library, the model for minimum delay: each arc less the difference between the latest
  and the earliest arrival at the port without derates, rise and fall.

A chip session reads ``hoopoe_fsync_<corner>.lib`` with ``read_liberty -max``
and ``hoopoe_fsync_<corner>_min.lib`` with ``read_liberty -min``, and applies
its own ``func`` derates to both. The input constraints then hold the block's
derates once, and the chip's derates reach the delay arcs only. A port held
by case analysis in ``func`` keeps its arcs as written. The model covers
``func`` only; the test modes are timed flat with the netlist, the SPEF and
the mode's SDC file.

Read-back
=========

The read-back reads the timing model and the abstract into OpenROAD under a
wrapper that instantiates ``hoopoe_fsync``, and the netlist view with the
SPEF view onto the kit's cells in a second session. It times the same ports
in both, under the same clocks with zero port delays, a 5 fF load and the
``func`` derates, and compares the setup and hold slack at seven inputs and
the maximum and minimum slack at seven outputs, at least one of each
functional clock. A missing view, a pin count that differs between the
netlist, abstract and model, an unannotated net or a keep-out not blocked in
the abstract fails the check at once. The port timing is judged in three
items a corner (input checks, latest and earliest clock-to-output), each by
its largest difference against a tolerance of 10 ps, and the items go to the
same verdict as the other own checks, so a miss passes only under a row of
signoff/pending and only up to the figure the row states. The case files
tests/cases/views_bad_* show it failing on a missing view, on a model made
slower than the block and on a model for minimum delay made faster than the
block. The input constraints agree with the block by construction, since
they are measured the same way, with zero input delays and the ``func``
derates; what the read-back adds there is that the constraints are read
back from the written files, under the clock of each arc.

The views of pass 10 were made by ``make views`` from its final database and
read back by ``make views-check``. The following table gives the largest
difference of the model's slack less the block's own over the sample ports,
with those of pass 9 beside them. A positive figure means the model is
optimistic.

=============================  ==========  ===========  ==========  ===========
Check                          SS pass 9   SS pass 10   FF pass 9   FF pass 10
=============================  ==========  ===========  ==========  ===========
input setup and hold           0.0         0.0          0.0         0.0
clock-to-output, maximum       6.7         6.6          8.7         8.7
clock-to-output, minimum       -6.4        -6.4         -8.2        -8.2
=============================  ==========  ===========  ==========  ===========

Every item is inside the tolerance, and none stands in the pending list. The
figures of pass 5, the read-back of the abstract and the change of the model
are in runs/views_model.rst.

==============================================================================
Open Items
==============================================================================

The sign-off command passes on the routed database of pass 10, its release
run included, and the own checks pass with an empty pending list. The
following table gives what integration should still know, with the latest
recorded figure. Every timing figure rests on the typical-only SRAM views
and is an estimate.

=========================  ======================================================  ==================
Item                       State                                                   Run
=========================  ======================================================  ==================
clock insertion margin     ``core_clk`` 348.5 ps in ``func`` and ``capture`` at    pass 10
                           SS against 350 ps, 1.5 ps to spare; ``shift``
                           (337.9 ps), rx and skew met
ingress of small frames    42 beats per 1000 rx cycles in steady state for         bench ``tiny``
                           one-beat frames of 24 flows, below the 1000 that
                           frames of 24 beats reach
hold margin                +2.1 ps at FF in ``capture`` on ``reg_wdata`` inputs    pass 10
                           after RVT swaps of their paths and registers; the
                           chip's input timing must leave that margin
=========================  ======================================================  ==================
