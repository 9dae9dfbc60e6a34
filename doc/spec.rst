==============================================================================
Hoopoe-FSYNC Frame Synchronizer Specification
==============================================================================

.. sectnum::
   :depth: 3

==============================================================================
Design
==============================================================================

Hoopoe-FSYNC is the compressed-domain frame synchronizer of the IP video
gateway. The gateway holds four instances, one for each 200 GbE ingest port.
Each instance receives the coded slices of up to 32 mezzanine-compressed flows,
stores them in DRAM in 64-byte units and retimes every flow to station time.
At each flow's output frame tick it sends the newest complete coded frame,
repeats the last one, or drops the oldest. Frames are only ever cut at coded
frame boundaries, and the block keeps coded slices, never pixels.

The block is one flat hard macro named ``hoopoe_fsync`` in ASAP7. It contains
twelve SRAM macros and about 96,000 standard cells, and it runs at 1.0625 GHz
at the slow corner (SS, 0.63 V, 100 C).

The number of flows is the top-level parameter ``NUM_FLOWS``, from 24 to 32.
It is 32 until the first synthesis and is then set to the value whose cell
count comes nearest 50,000. The first synthesis (run ``synth_flows``) found
every value above 50,000 cells, so ``NUM_FLOWS`` is 24. The frozen RTL still
synthesizes to 95,627 cells at 24 flows (run ``place_timing``, snapshot
07:05), so the value stands. The first estimate of about 50,000 cells is
corrected to this synthesis, and the planned size is 96,000 cells, so the
design is neither padded nor cut to reach a size. The memories keep their full size at every value,
and flow numbers are always 5 bits wide.

Data flow
=========

Slices arrive as AXI4-Stream packets on the north edge in the rx domain. Each
beat enters a two-clock crossing buffer. In the core domain the writer packs
the slices of each flow into that flow's ring of 64-byte units in DRAM, writes
them over the AXI4 memory port on the south edge, and records an index entry
for every slice. When a frame is complete, its slot is marked READY and the
timestamp locked loop stamps its completion time.

The tick evaluator visits one flow per core cycle. On a tick it picks a frame
and places the flow in the send queue. The reader walks the chosen frame's
index, reads the slices back over the memory port, and sends each slice as one
egress packet on the east edge. Station time and the register port also enter
on the east edge. The core clock enters on the west edge beside the PLL
keep-out.

Units
=====

Each unit is one module in its own file. The following table lists them with
their clocks and storage.

=================  ==========  ===================================================  ==========================
Unit               Clock       Function                                             Storage
=================  ==========  ===================================================  ==========================
``fsync_ingress``  rx          stream slave, input registers, slice checks          flops
``fsync_xbuf``     rx, core    crossing buffer, Gray pointers, sideband FIFO        4 x 128x64, flops
``fsync_writer``   core        slice writer, allocator, AXI4 write channels         flops
``fsync_slots``    core        slot table, write and read pointers, slice counts    flops
``fsync_index``    core        slice index banks, bank arbiter, write queue         4 x 2048x39
``fsync_tll``      core        time-shared timestamp locked loop                    flops
``fsync_sched``    core        tick evaluator, frame choice, send queue             2 x 32x46 (read side)
``fsync_reader``   core        index walk, AXI4 read channels, read buffer, egress  2 x 256x256
``fsync_time``     ref, core   station time transfer                                flops
``fsync_regs``     cfg, core   register port, control, status, context writes       flops
``fsync_occ``      core or rx  on-chip clock controller (OCC A on core, B on rx)    flops
=================  ==========  ===================================================  ==========================

Every macro and special cell sits behind a wrapper. The wrappers are
``fsync_sram_2048x39``, ``fsync_sram_256x256``, ``fsync_rf_128x64``,
``fsync_rf_32x46``, ``fsync_clk_gate``, ``fsync_clk_mux``, ``fsync_sync`` (bit
synchronizer) and ``fsync_rst_sync`` (reset synchronizer).

Throughput
==========

The block sustains one beat per rx cycle in and one beat per core cycle out.
The following table gives the rates that follow from the 256-bit beat.

=========================  =============  ===========
Path                       Clock          Rate
=========================  =============  ===========
ingress stream             781.25 MHz     200 Gb/s
writer and memory writes   1.0625 GHz     272 Gb/s
memory reads and egress    1.0625 GHz     272 Gb/s
=========================  =============  ===========

One beat per rx cycle is sustained while frames hold 24 beats (768 bytes) or
more on average over any ten frames. A frame becomes READY only when the TLL
accepts it at its flow's next visit, and complete frames are accepted in the
order in which they ended, so in the worst case one frame is completed every
32 core cycles (30.1 ns, 23.5 rx cycles). Up to 10 complete frames wait for
the TLL, after which the writer stops and ``rx_tready`` falls. Shorter frames
are taken at a lower rate. One-beat frames of 24 flows in turn enter at a
steady 42 beats per 1000 rx cycles. The bench run ``tiny`` measures 46.9 over
its first 1,440 such frames (1,440 beats in 30,735 rx cycles from the first
beat), because the crossing buffer and the TLL queue fill meanwhile. It then
measures 97.0 over 400 one-beat frames of one flow, counted from their first
beat (400 beats in 4,125 rx cycles). Most of those frames are dropped without
a memory write, because the flow's slots are held by its newest READY frame
and by frames waiting for the TLL, which the room rules cannot free.

The testbench's sustained workload measures three figures. ``rx_beat_permille``
counts rx beats accepted per 1000 rx cycles with ``rx_tvalid`` held high, over
a window of whole frames that are all stored. ``tx_beat_permille`` counts
egress beats per 1000 core cycles from the first egress beat of a busy period
to its last, while frames stay queued and ``tx_tready`` is high.
``tick_read_cycles`` is the largest uncontended tick-to-first-read count of the
pipeline table below. The specification's limits are 1000, 1000 and at most 7.
The memory behaviour that the first two assume is given in the integration
notes.

==============================================================================
Pipeline
==============================================================================

Two latencies are fixed by the architecture and set the shape of the core
pipeline.

Allocator loop
==============

Slices of one flow can arrive back to back, down to one beat each. The
allocator therefore adds a slice's length in units to the flow's write pointer
at the slice's last beat, and makes the next slice's start decision from the
result, in one core cycle. The pointer of the last updated flow is kept in a
bypass register, and the 32-way selection of the pointer of the next flow runs
one cycle ahead, outside the loop. The start decision needs two results of
compares (see Room rules): whether the pointer still leaves room for a
reservation before the ring end, and whether a reservation at the pointer or at
unit 0 stays short of the read pointer. For the bypass register both are
computed for every pointer and read pointer that the request can leave, before
the decision picks one, and are kept in flops beside the pointer. No compare of
a pointer is therefore left in the loop. For the slot table's view the ring-end
test is made one cycle ahead on the table's outputs. The view's read pointer
arrives too late for the same, so its room compares are made in the decision
cycle on registered copies. The slice reserve is 2^12 units, which lets each
room compare split into one compare of the low twelve bits, shared by both
tests, and compares of the upper bits with and without the reserve. The upper
bits with the reserve are registered beside the view. The plan estimated the
loop at about 575 ps of the 941 ps period.

Tick to first read
==================

An output tick must reach its first memory read within 7 core cycles when
nothing contends, which puts the flow context read and the index read in
series. The context row does not depend on station time, so every visit reads
it four cycles ahead and registers it, and the tick itself starts at the
compare with station time. The following table gives the pipeline. Each row
is the core clock edge at which the named register is loaded, counted from
the edge that starts cycle 0 of the visit, in which the core copy of station
time is compared.

====  ===================================================================================
Edge  Register loaded
====  ===================================================================================
-4    context read address, four positions ahead of the visit
-3    none, the 32x46 macros sample the address
-2    context row
-1    low halves of the next tick time plus the period and of the limit two periods back
0     flow of the visit, its next tick time, the high halves of those sums and the tick
      time less the guard band
1     compares of cycle 0 with station time and the eligibility stamp, and the slot view
2     tick decision, slot choice and index address of slice 0, from registers only
3     ring number of the tick's flow, while the 2048x39 macro samples the address
4     index entry with the low 13 unit bits of ``RING_BASE`` added to its unit offset,
      and the flow's ring start ``RING_BASE`` + f x R x 64 with its upper bits and their
      increment
5     ``mem_arvalid`` and the first read address, which is the ring start plus the index
      entry's unit offset, with the burst length formed from the entry and split at 4 KB
      and 16 beats
====  ===================================================================================

``tick_read_cycles`` counts the edges from edge 0 to the edge that raises
``mem_arvalid``. It is 5 against the limit of 7. When the burst queue is empty
the first burst is loaded straight into the ``mem_ar*`` port registers, and
its read-buffer check then assumes a full 16-beat burst. It is measured on
ticks that find the send queue empty, the reader idle and index bank 0 free.
The ring start depends only on the flow, so it is summed while the index
macro is read. The low 13 unit bits of the ring start are those of
``RING_BASE`` alone, and the index adds them to the entry's unit offset as it
registers the macro output at edge 4. The cycle before edge 5 then holds only
the 8-bit sum of the upper offset bits, the flow's ring start and that carry,
and the select of the ring start's upper bits.

Logic acts on a raw SRAM output only at edge 4 and at the egress output
entries, which load the raw read-buffer output through the bank select. In
those places the derated clock-to-output of about 240 ps is shown to fit. The
context row is registered at edge -2 without logic in front.
Every SRAM input comes from a flop placed within reach of the macro's pins,
with room for the hold buffers that the fakeram inputs need (about 50 ps at
every corner). The TLL arithmetic is pipelined as deep as it needs, because it
handles one event per frame. The register block and the station time paths are
slow.

==============================================================================
Memories
==============================================================================

The block contains twelve SRAM macros of four kinds. The following table gives
each, with its clocks and organisation.

================  ==================  =====  =====  =====  ==================================================
Function          Macro               Count  Write  Read   Organisation
================  ==================  =====  =====  =====  ==================================================
slice index       fakeram7_2048x39    4      core   core   bank = slice mod 4, row = {flow, slot, slice / 4}
crossing buffer   fakeregfile_128x64  4      rx     core   128 beats, 64 data bits of each beat per macro
read buffer       fakeram7_256x256    2      core   core   beats alternate banks, one 512-beat buffer
flow context      fakeregfile_32x46   2      cfg    core   one row per flow, 92 bits over both macros
================  ==================  =====  =====  =====  ==================================================

The fakeram macros are single-port. On a clock edge with the chip enable high
they write the row if the write enable is high, and the output takes the row's
old value. The output is not valid after an edge without a read, so the design
never uses it then. The fakeregfile macros write on the write clock through a
bit mask and read on the read clock, holding the output until the next read.
A read of a row that the other clock writes at the same moment is undefined,
and the design never makes one. The simulations use the project's own models
of all four macros, because the kit's fakeram model ORs a write into the row
and its fakeregfile models have other ports.

The kit's fakeram and fakeregfile Liberty views are typical only. Sign-off
derates them by 10%, and every figure that rests on them in this
specification is an estimate.

==============================================================================
Write Side
==============================================================================

Ingress and crossing buffer
===========================

The ingress registers every ``rx_t*`` input, checks each slice and writes one
entry per beat into the crossing buffer. A slice is one packet. The slice rules
and the protocol errors are given in the interface specification. After a
protocol error the ingress discards the rest of the packet and passes an abort
marker, a sideband-only entry that ends the open slice in error.

The crossing buffer holds 128 entries. The 256 data bits of an entry are split
over the four 128x64 macros, and its 16-bit sideband is kept in flops. The
sideband holds the flow number, the first-beat and last-beat marks of the
slice, the frame's first and last slice marks, the byte count of the last beat
less one, and the abort mark. The write and read pointers cross in Gray code
through two-flop synchronizers, and an entry is read only after the
synchronized write pointer has passed it.

Ring addressing
===============

Each flow owns a ring of 64-byte units in DRAM. The ring size R is
2^RING_SIZE units, with RING_SIZE from 14 to 21, so a ring holds 1 MiB to
128 MiB. Flow f's ring starts at byte address RING_BASE + f x R x 64 on the
40-bit memory address. The window therefore spans 32 rings whatever
``NUM_FLOWS`` is.

The smallest ring has 2^14 units because every slice start reserves 4096 units
(see Room rules). In a ring of 2^13 units that reservation leaves only the
lower half as a start range, and a start can return to unit 0 only while the
oldest live frame starts above unit 4096, which never holds once wp has passed
that unit. A flow would then stop storing frames. In a ring of 2^14 units,
starts reach unit 12288, so the oldest live frame can lie above unit 4096 when
wp wraps. The ring is sized for the flow's frames as the integration notes
give.

Every index entry holds the slice's unit offset within its ring (21 bits) and
its byte length (18 bits).

Largest frame
=============

A slice holds at most 8191 beats (262,112 bytes), so that it always fits the
4096 units reserved at its start. A frame holds at most 64 slices, because
the index row {flow, slot, slice / 4} gives each frame 16 rows in each of the
four banks. The largest frame is therefore 16,775,168 bytes (16.0 MiB). The
following table gives the highest rate that one flow can carry at common
frame rates, and the rate of 24 such flows.

================  ==========  ============
Frame rate (Hz)   One flow    24 flows
================  ==========  ============
24                3.22 Gb/s   77.3 Gb/s
25                3.36 Gb/s   80.5 Gb/s
30                4.03 Gb/s   96.6 Gb/s
50                6.71 Gb/s   161.0 Gb/s
59.94             8.04 Gb/s   193.1 Gb/s
60                8.05 Gb/s   193.2 Gb/s
================  ==========  ============

A full 200 Gb/s port shared evenly by 24 flows gives 8.33 Gb/s a flow, which
fits only at frame rates of 62.1 Hz and above. At 60 Hz such frames hold about
17.4 MB and every one of them is dropped.

A frame beyond the limit is never stored or sent. It is dropped in one of two
ways:

* A slice without the first-slice mark that arrives while the flow's open
  frame already holds 64 slices drops that frame when the writer takes the
  slice's first beat. The frame counts once in ``CNT_FRAMES_DROPPED`` and not
  as a protocol error. Its slot becomes FREE and wp returns to the frame's
  start unit, as for every frame dropped while filling. The 65th slice and
  every later slice of the flow are discarded, without a memory write or a
  count, up to the next slice with the first-slice mark.
* A slice that reaches its 8192nd beat is a protocol error, and the frame is
  dropped as the interface specification gives for protocol errors.

The slices written before the drop have used memory bandwidth and stay counted
in ``CNT_SLICES``. A tick that then finds no eligible READY frame of the flow
repeats its last chosen frame, as after any other drop.

Room rules
==========

The allocator keeps a write pointer (wp) and a read pointer (rp) for every
flow. wp is 22 bits wide so that it can hold R itself. rp is the start unit of
the oldest slot of the flow that is not FREE. The live data of the flow lies in
[rp, wp), wrapped at R. wp equals rp only when the flow holds no live data.

The writer cannot know a slice's length before its first burst leaves, because
the crossing buffer is shorter than the largest slice. Every slice start
therefore reserves one largest slice (4096 units) ahead of the pointer, and the
decision is made at the slice's first beat, before its first burst:

1. The candidate start c is wp when wp + 4096 <= R, and 0 otherwise.
2. When the slice starts a frame and the flow holds no other live frame, c is
   taken.
3. Otherwise the region [c, c + 4096) must stay short of the live data. When
   rp <= wp, c = wp is always allowed and c = 0 needs 4096 < rp. When rp > wp
   (live data wrapped), c = wp needs wp + 4096 < rp, and c = 0 is never
   allowed. The strict compare leaves at least one unit between wp and rp.
4. When the check fails, the allocator makes room and checks again. When no
   room can be made, the incoming frame is dropped.

At the slice's last beat wp becomes c + ceil(bytes / 64), and the next start
decision uses that value.

A frame's first slice also needs a FREE slot. When all four slots are taken,
the allocator makes room in the same way.

Making room frees the oldest slot of the flow that is not FREE, and only that
slot, in either of two cases:

* it is READY and is not the newest READY frame, or
* it is SENT, no send of the flow is queued or active, and at least two newer
  frames of the flow are READY.

Both count as dropped frames. The check is then made again. When the oldest
slot is in any other state, the incoming frame is dropped. Freeing any slot
other than the oldest would not move rp, so it would lose a frame and gain no
room.

Write bursts
============

The writer reads the sideband up to 16 entries ahead of the data, so it knows
each burst's length before it issues the address. A write burst ends at the
slice's last beat, after 16 beats, or at a 4 KB address boundary, whichever
comes first. It carries only beats that hold data, and its address is issued
only when all its beats are in the crossing buffer. Every write strobe is set
except on the slice's last beat, whose strobes are contiguous from byte 0.
Every write uses one AXI ID, so writes complete in order.

The W channel has two output entries, and ``mem_w*`` come from the entry at
the read pointer. A beat enters an entry only while the count of the previous
edge shows one free. A beat that finds both entries held is read again from
the crossing buffer, which costs about three core cycles of write bandwidth.
A stall that meets empty entries costs no beat, but in a back-to-back stream
one entry is always held, so each stall there loses those three cycles. The
write path sustains one beat per core cycle while ``mem_wready`` stays high.

Slice index
===========

Each slice has one index entry: the unit offset in bits [38:18] and the byte
length in bits [17:0]. Entries are spread over the four banks by slice number
(bank = slice mod 4), and the row is {flow[4:0], slot[1:0], slice / 4}, which
gives 64 slices a frame. Reads always win a bank. The writer's entries wait in
an 8-entry queue, and a write waits while a read holds its bank.

Frame slots
===========

Each flow has four frame slots. ``fsync_slots`` alone writes the slot table,
the pointers and the per-slot slice counts. Within one cycle it applies the
scheduler's tick request first, then the reader's requests, then the writer's,
each against the state that the earlier ones left.

The following table gives the slot states.

=======  =====  ==========================================================
State    Code   Meaning
=======  =====  ==========================================================
FREE     0      holds no frame
FILLING  1      a frame is being written
READY    2      complete, stamped, not chosen
CHOSEN   3      chosen by a tick, its send is queued or active
SENT     4      sent, the flow's last chosen frame, kept for a repeat
=======  =====  ==========================================================

Each flow also keeps a send record (none, queued or active, with its slot and
repeat mark) and the slot of its last chosen frame. The following table gives
every transition.

================  ==============================================================  ============
Transition        Cause                                                           Counted as
================  ==============================================================  ============
FREE to FILLING   first slice of a frame, after the room rules                    none
FILLING to READY  stamp accepted by the TLL, see below                            frame ready
FILLING to FREE   frame dropped while filling, or flow disabled                   frame dropped
FILLING to FREE   protocol error in the frame's first slice                       none
READY to CHOSEN   chosen by a tick                                                none
READY to FREE     older than the frame that a tick chooses                        frame dropped
READY to FREE     freed by the room rules, or flow disabled                       frame dropped
CHOSEN to SENT    last read-data beat of the send received                        frame sent
CHOSEN to FREE    last read-data beat of the send received, flow disabled         frame sent
CHOSEN to FREE    queued send replaced by a newer choice                          frame dropped
SENT to CHOSEN    repeat chosen by a tick                                         repeat
SENT to FREE      a tick chooses a new frame, or flow disabled                    none
SENT to FREE      freed by the room rules                                         frame dropped
================  ==============================================================  ============

The writer numbers its write bursts and counts their responses, which return
in order on the single AXI ID. A frame is complete when its last slice has
ended, its last index entry is in the macro, and the response count has reached
the number of its last burst. Complete frames are offered to the TLL in the
order in which their last slices ended, and a frame becomes READY in the cycle
that the TLL accepts it.

A FILLING frame whose last slice has not ended is dropped when a first slice of
a new frame arrives before its last slice, on a protocol error or abort, on a
65th slice, on an rx reset, and when a slice cannot get room. The drop returns
wp to the frame's start unit and frees the slot at once. A new frame can fill
the slot at once, but it cannot become READY before the late responses of the
dropped frame are in, because it waits for every earlier burst. All writes use
one AXI ID, so the dropped frame's late writes land before the new frame's
writes to the same units.

A slice without the first-slice mark for a flow that has no FILLING frame is
a protocol error. After a drop, the flow's slices are discarded up to the next
first slice.

A slot whose send is queued or active is CHOSEN, and no rule frees a CHOSEN
slot except the replacement of a queued send, which has no read in flight, and
the end of a send of a disabled flow. A slot is therefore never freed before
the last read-data beat of every send that refers to it.

Disabling a flow
================

When a write to ``FLOW_ENABLE`` clears a flow's bit, and any slice of the flow
that is being written has ended, the flow's FILLING and READY slots become
FREE, each counted as a dropped frame. A complete frame still waiting for the
TLL counts as FILLING. Its SENT slot becomes FREE without being counted, and
its last chosen frame is forgotten. A send of the flow that is queued or active
is completed, because reads cannot be abandoned, and its slot then becomes FREE
instead of SENT. Write bursts already issued complete as usual, and their
responses still hold back later frames as above. A disable leaves wp where it
is, also when it drops a frame whose last slice has not ended. rp follows the
oldest slot that is not FREE, and equals wp when none is left. While the bit is
clear the writer discards the flow's slices, as the interface specification
gives.

When the bit is set again, the first visit realigns the flow's ticks and the
TLL starts again from its first step.

==============================================================================
Ticks
==============================================================================

Station time
============

The ref side samples ``st_time`` at its port register, holds it and toggles a
flag. The core side synchronizes the toggle, loads the held value into its
64-bit copy of station time and toggles an acknowledge back, after which the
ref side samples again. The core copy is marked valid after the first transfer
since a core or ref reset. It moves in steps of a few ref cycles and lags
station time by up to about 40 ns. No tick is evaluated while the core copy is
not valid.

A value of ``st_time`` registered at a ``ref_clk`` edge is held at the next
``ref_clk`` edge, if the previous transfer has been acknowledged, and is loaded
into the core copy at the third ``core_clk`` edge after that (two synchronizer
stages and the load). This is the earliest that a tick can be seen. A visit
compares the core copy in its cycle 0, so the earliest edge 0 of a tick is
that load edge, and ``tick_read_cycles`` measured at the ports counts from it.

Tick evaluator
==============

The evaluator steps a free-running 5-bit position counter once per core
cycle, so every flow is visited once in 32 core cycles (30.1 ns) whatever
``NUM_FLOWS`` is. A position that is not below ``NUM_FLOWS``, or whose flow is
disabled, reads nothing and does nothing. The context row of a flow is read
only when the flow is enabled at edge -4 of the pipeline table, and the visit
is made only when it is still enabled in cycle -1, so a flow is first visited
up to 36 cycles after its enable is applied.

Each flow keeps its next tick time in flops, modulo 2^34 ns and with 16
fraction bits of a nanosecond. The output period in the flow context has 16
fraction bits as well, so a rate such as 59.94 Hz (16,683,333.33 ns) does not
drift. A visit compares the core copy of station time with the next tick time:

* On the first visit after the flow is enabled, or when the core copy has
  passed the next tick time by a whole period or more, or when the next tick
  time lies more than two periods ahead of it, the flow is realigned. The next
  tick time becomes the first time phase + k x period strictly after the core
  copy in cycle 1 of this realigning visit, for any integer k, so k is
  negative when the phase lies ahead of the core copy. Missed ticks are not
  replayed. A step of station time that changes its bits [63:31] by anything
  other than 0 or +1 realigns every enabled flow, because the shorter tick
  time could otherwise alias.
* Otherwise, when the core copy has reached the next tick time, the visit is a
  tick at tick time T (the integer part of the next tick time), and the next
  tick time advances by one period.

A tick is decided up to one visit interval and the station time lag after its
station time. The first tick after a realignment can be decided later, as
given in the next section. The decision is taken from the flow's slot states,
send record and last chosen frame as they stand between edges 0 and 1 of the
visit, and is applied at edge 3. To keep that view exact, the reader starts no
send of the flow at edges 1 to 3. A request of the writer to free a slot of
the flow, to make room or for a disable, is checked in the cycle in which it
reaches the slot table and applied two edges later. It is not applied, and the
writer makes it again, when it reaches the table in cycles -1 to 2 of the
visit, or in the cycle in which a send of the flow ends or the cycle after. A
frame that becomes READY, or a send that ends, at edge 1 or later is not seen
by the tick.

Realignment
===========

One serial divider computes the next tick time of every realigned flow. The
realigning visit writes the core copy of its cycle 1 into the flow's next tick
time, which is not used as a tick time until the flow is aligned again, and
the flow then waits for the divider. The idle divider takes the first waiting
flow that reaches cycle 1 of its visit, so waiting flows are taken in cyclic
order of flow number. It loads the period, the phase and the stored time when
the flow's context row next passes, rebuilds the 64-bit visit time from the 34
stored bits and the core copy, and writes the next tick time when the flow's
visit comes round again. The upper bits of the visit time are those of the
core copy, less one when the low bits have wrapped since the visit. A step
back of station time never crosses a multiple of 2^31 ns without a jump, so a
visit time above the core copy is rebuilt exactly too.

The following table gives the divider's steps for one flow, counted in core
cycles from cycle 1 of the visit at which the flow is taken.

==========  ===================================================================
Cycle       Step
==========  ===================================================================
0           flow taken
1 to 29     wait for the context row, loaded with the stored time in cycle 29
30          visit time rebuilt from the stored time and the core copy
31 to 32    offset from the phase and its magnitude
33 to 112   80 quotient bits over 64 integer and 16 fraction bits
113 to 115  remainder corrected and added to the visit time
116 to 128  wait for the flow's visit, next tick time written in cycle 128
129         divider idle
==========  ===================================================================

The divider takes its next flow in cycle 128 + d, where d (1 to 32) is the
distance in flow numbers from the flow just written to the next waiting one. A
flow is therefore taken at most 128 J cycles after its realigning visit, where
J is the number of other flows whose next tick time is written before it,
counting one that is in the divider at the visit. Each other flow is taken at
most once before it, so J is at most the number of other flows that realign
during its wait, and never more than ``NUM_FLOWS`` less one. The first visit
after the write comes 32 cycles later. The first tick after a realignment is
therefore decided at most 128 J + 160 core cycles after the realigning visit,
or at its usual time when that is later.

A division is abandoned when the core copy of its flow's enable bit is clear
in any of its cycles 1 to 128, and the divider is idle in the next cycle. It
then takes the first waiting flow from the position of that cycle, not from
the abandoned flow, so flows behind the abandoned one in cyclic order can be
passed over for one turn. A division abandoned in its cycle c adds at most c
rounded up to a multiple of 32, and so at most 128 core cycles, to the bound
of every flow that waits during it, and is not counted in J. A division
abandoned because station time jumped or lost its valid flag adds nothing,
since that ends the wait of every flow. The following table gives the bound
when every flow realigns together and no division is abandoned.

=============  ======  ============  ==============
``NUM_FLOWS``  J       Core cycles   Time
=============  ======  ============  ==============
24             23      3,104         2.92 us
32             31      4,128         3.89 us
=============  ======  ============  ==============

The first tick after a realignment is made however far the core copy has
passed it, and its frame is chosen for its own tick time. With a period
shorter than the wait, that tick is made late and the next tick time then
advances by one period, as after any tick. The following visits apply the
rules of the previous section, so a next tick time that the core copy has
passed by a whole period realigns the flow again, and the ticks between are
not replayed. The tick times of a flow therefore lie on its phase grid and
increase from one tick to the next unless station time steps back. A jump of
station time, the loss of its valid flag or a disable ends the wait, and the
flow's next visit realigns it again.

Tick decisions
==============

On a tick the scheduler reads the flow's slots and send record and takes
exactly one of the following decisions.

=========  ================================================  ================================================
Decision   Condition                                         Action
=========  ================================================  ================================================
new        an eligible READY frame exists, no send active    newest eligible frame to CHOSEN, older READY
                                                             frames and the previous last chosen frame freed,
                                                             queued send now refers to it, or a send queued
repeat     no eligible READY frame, no send pending, last    last chosen frame SENT to CHOSEN, a repeat send
           chosen frame SENT                                 queued
hold       no eligible READY frame, send queued              nothing changes
late       send active                                       counted as a late tick, nothing changes
=========  ================================================  ================================================

A replaced queued send keeps its place in the send queue. A flow therefore has
at most one send queued or active, and a held egress can neither reverse the
order of frames nor fill the queue.

Eligibility and the TLL
=======================

The TLL is shared by all flows and handles one event per frame. It takes the
core copy of station time s in the cycle that it accepts a frame, and keeps
for each flow a frame period P, a completion time F, an earlier gap Q, a loop
state and the stamp of the newest frame. Once a frame has been seen, the
predicted completion is F + P and the error is e = s - (F + P), with F and P
as stored before the frame. The gap s - F is the time since the last frame
while the loop is not locked. The filter of the LOCKED state sets F to
F + P + e / 8 and P to P + e / 32, and stamps the frame at s when e < 0 and
at the new F otherwise. The new F lies after s exactly when e < 0, so the
stamp is the earlier of the two. Every other update stamps the frame at s.
No frame is therefore stamped after its completion, whatever period the loop
holds. The following table gives the loop states.

=============  ==============================================================
State          Meaning
=============  ==============================================================
NONE           no frame since the flow was enabled
ONE            one frame seen, F holds its time and P is unknown
PROVISIONAL    P holds the latest gap, or was kept through a late step
CONFIRMING     P holds a gap that agreed with the gap or kept period before
               it, and Q holds that gap or period
LOCKED         P is filtered
=============  ==============================================================

A frame steps when its error lies outside -P / 8 to P / 8 in PROVISIONAL and
CONFIRMING, or outside -P / 4 to P / 2 in LOCKED, where P is the flow's stored
period. The compare is strict on both sides, so an error of exactly a bound
does not step. The bounds are rounded down to a multiple of 1/32 ns, the
resolution of e. The following table gives the update for each state and
error.

=============  =========================  ======================  =============
State          Error                      Update                  Next state
=============  =========================  ======================  =============
NONE           any                        F = s                   ONE
ONE            any                        P = s - F, F = s        PROVISIONAL
PROVISIONAL    -P / 8 <= e <= P / 8       Q = P, P = s - F,       CONFIRMING
                                          F = s
PROVISIONAL    e > P / 8 or e < -P / 8    P = s - F, F = s        PROVISIONAL
CONFIRMING     -P / 8 <= e <= P / 8,      P = median of Q, P      LOCKED
               s - F - Q within the same  and s - F, F = s
               bounds
CONFIRMING     -P / 8 <= e <= P / 8,      Q = P, P = s - F,       CONFIRMING
               s - F - Q outside them     F = s
CONFIRMING     e > P / 8 or e < -P / 8    P = s - F, F = s        PROVISIONAL
LOCKED         -P / 4 <= e <= P / 2       filter                  LOCKED
LOCKED         e > P / 2                  F = s, P kept           PROVISIONAL
LOCKED         e < -P / 4                 P = s - F, F = s        PROVISIONAL
=============  =========================  ======================  =============

Until the loop locks, every frame is stamped at its completion. The loop locks
once two successive gaps have each agreed within P / 8 with the gap before
them, or with the period kept by a late step, and the second also with the
first, and takes as P the median of those three. A late step in LOCKED keeps
P, because the gap since the last frame can span several skipped periods, and
the next frame is checked against the kept period. The early bound is P / 4 in
LOCKED, so a source that skipped every other frame long enough to lock on
twice its period steps at its first frame back on its cadence (e = -P / 2).

The following cases are relearned without a late stamp. Each frame is stamped
at its completion from the first irregular frame until the loop locks again,
and the loop locks on the source's own period.

* A single frame early by more than P / 4 steps early. The two frames after it
  step, on the gap across it and back to the source's period, and the loop
  locks at the fourth frame after it.
* Skipped frames followed by a frame late by d step late with P kept. The loop
  locks at the second frame after it when d is not more than P / 9, and at the
  fourth otherwise.
* After the enable the loop locks at the fourth frame. A skip between the first
  and second frame delays the lock to the fifth frame, and an early second
  frame to the sixth at most. A first frame early by more than P / 8, up to
  P / 7, leaves Q further than P / 8 from the later gaps and delays the lock to
  the fifth frame.

A frame displaced by d changes two adjacent gaps, one by d and the next by -d,
so the median of three gaps is one that it left alone, and the loop locks on
the source's period when one frame up to the lock is displaced within the
agreement bound. The frame that locks, displaced by d, leaves F off the
cadence by d, and when it is early the frames after it are stamped up to
7 d / 8 before their completion. Two successive displaced frames can leave
two equal gaps, and the median then takes them, so the loop locks on a period
off by up to P / 16. While that period is long the frames after them are
stamped at their completion, and while it is short before it, by up to
0.225 P over displacements within P / 8, in steps of P / 80, of frames k and
k + 1 for k from 0 to 7 after the enable. Frames 0 and 1 early by 0.125 P and
0.065 P lock on 1.06 P at frame 3, and the loop stays locked with P within 1%
of the source period from frame 27. In LOCKED a frame up to P / 4
early is stamped at its completion, and the frames after it up to 0.036 P
before theirs. A frame up to P / 2 late is stamped up to 7/16 of P before its
completion, and the frames after it up to 0.021 P before theirs.

A change of the source period by g, with the loop locked on P and a source
without jitter, is relearned as the following table gives. Frames are counted
from the first at the new period, and a stamp is early when it lies before
the frame's completion.

=========================  ======================================================
Change                     Loop response
=========================  ======================================================
g < -P / 4                 frame 1 steps to the new period, frame 2 confirms it,
                           frame 3 locks, every frame is stamped at its
                           completion
-P / 4 <= g < -0.066 P     filtered until one frame steps early (frame 2 below
                           -32 P / 237), the frames after it take, confirm and
                           lock the new period within three frames, stamps up
                           to 0.061 P early
-0.066 P <= g < 0          filtered, P follows by e / 32 a frame
0 < g <= 0.146 P           filtered, P follows by e / 32 a frame
0.146 P < g <= P / 2       filtered until one frame steps late with P kept
                           (frame 2 above 32 P / 117), the frames after it
                           take, confirm and lock the new period within three
                           frames, stamps up to 0.47 P early
g > P / 2                  frame 1 steps late with P kept, frames 2 and 3 take
                           and confirm the new period, frame 4 locks, every
                           frame is stamped at its completion
=========================  ======================================================

While P follows by e / 32, a growth of g raises the error to about 3.7 g
before it decays, by a factor of about 0.94 a frame, and stamps are up to
3.2 g early. A shrinkage of g stamps its frames up to 0.93 g early. The
bounds -0.066 P and 0.146 P are rounded to 0.001 P. P comes
within 1% of the new period after up to 39 frames. An early stamp shortens the
guard band by as much, so repeat and drop can alternate until P has settled.
The figures of this section come from scripts/tll_cases.py, a model of the
rule in real numbers.

A READY frame is eligible at tick time T when its stamp plus the flow's guard
band is not later than T. A frame is not eligible until its stamp is written.
The guard band keeps a frame that completes close to a tick, with jitter, on
the same side of that tick at every period, so repeat and drop do not
alternate. A filtered early frame is stamped at its completion, so the guard
band must keep the cadence clear of the tick less the guard band by more than
the largest early displacement expected. Otherwise an early frame leaves one
tick sooner than the frames around it, and the frame before it is dropped and
the early one repeated. With completions jittered uniformly within -j to j
about the cadence, the stamps of a locked loop lie 0.24 j before the cadence
on average, with a standard deviation of 0.38 j, from j before to 0.81 j
after it.

The TLL works in nanoseconds modulo 2^32 ns. It keeps F and the stamp with 3
fraction bits and P and Q with 5 fraction bits, and only the stamp of each
flow's newest stamped frame. In LOCKED, where Q is not otherwise used, Q
holds the completion of an early frame, which is then the stamp. An older
READY frame completed earlier, so it is eligible whenever that stamp is. The
error e is formed with 5 fraction bits, and e / 8 and e / 32 shift it right
with its sign, so both round toward minus infinity in steps of 1/32 ns. The
new F is then rounded down to its 3 fraction bits. The stamp is rounded up to
a whole nanosecond, and the rule above is compared exactly in nanoseconds
over a span of about 2 s either way. A frame found eligible at one visit
stays eligible, so a READY frame that waits longer than that span is not
lost. The TLL accepts a frame when the frame's flow comes to its visit
position, once every 32 core cycles, and stamps it then. A frame accepted for
the current visit is not yet eligible at that visit.

==============================================================================
Send Queue and Egress
==============================================================================

The send queue is a FIFO of flow numbers, 32 entries deep, in tick order. A
flow enters it when a tick queues a send and the flow has none pending. The
reader takes the flows in order. Its send becomes active when the reader takes
it, and the reader's index walk and read requests then run ahead across frame
boundaries while the egress sends one frame at a time.

Each read burst starts at RING_BASE + f x R x 64 + offset x 64, and bursts are
split at 4 KB and at 16 beats. Reads use one AXI ID and return in order. A
read address is issued only when the read buffer has room for every beat
outstanding. Returned beats alternate between the two 256x256 banks (beat n in
bank n[0], row n[8:1]). Every arriving beat is written in the next cycle
through one write register shared by both banks. An egress read that would hit
the bank being written waits a cycle, after which reads and writes keep to
opposite banks, so at full rate each single-port bank takes one write and one
read in every two cycles. Space for a beat is reserved when its read is issued
and freed when the beat leaves its bank for an egress output entry or skid
entry. These five entries hold up to five beats beyond the 512, so up to 517
beats can be issued and not yet sent.

The two banks act as one 512-beat buffer. Every burst is checked as a full
16-beat burst against 512 beats less 32, because a burst enters the buffer
count one cycle after its address. The buffer therefore covers about 480
cycles of memory latency at full egress rate. The reader tracks at most 128
read bursts between their address and the egress, so at a latency of L cycles
the egress runs at full rate only while the bursts average at least L / 128
beats (1.2 beats at 150 cycles). Longer runs of one-beat slices are sent at a
lower rate.

Each slice leaves as one egress packet. The send is done, and the slot goes
from CHOSEN to SENT, when the frame's last read-data beat has been received.
The egress port has two output entries, and ``tx_t*`` come from the entry at
the read pointer. Three skid entries stand in front of them. A beat read from
a bank goes to a free output entry, or to a skid entry while both output
entries are full or a skid entry holds an earlier beat, and the oldest skid
entry moves to an output entry whenever one is free. A bank read is issued
only while the five entries have a place for its beat beside the bank reads
in flight, so no beat is dropped. A beat reaches the port three cycles after
its bank read is issued at the earliest.

The egress sends one beat per cycle while ``tx_tready`` is high. At full rate
three beats are read ahead of the port, one in an output entry and two in the
bank read. During a stall the bank reads go on until all five places are
taken, so up to two more beats are read ahead. A stall of one, two or more
cycles therefore costs no idle cycle after ``tx_tready`` returns while beats
wait in the read buffer. Each read cycle that is lost after the stall, for
want of a place or to a wait for the bank being written, uses up one of the
extra beats. A wait for the bank being written follows a gap in the arriving
read data, and it costs one idle cycle when no extra beat is read ahead.

The egress starts a busy period only when 8 beats, or a whole frame, are in
the read buffer. The wait applies whenever the read side has emptied, which
is when no beat is reserved in the buffer. It is needed because the walk's
read of slice 1 reaches the memory port about 6 cycles after the tick's read
of slice 0, and a send that follows another waits up to 3 cycles for its
flow's visit to end. A frame of one-beat slices would otherwise leave idle
cycles early in the busy period. The first beat therefore leaves up to about
8 cycles later than its data allows.

The egress serves frames in tick order. When ticks of many flows fall
together, the last flow's frame waits for every frame queued before it. With
aligned ticks and 24 flows whose frames are at the largest size, 23 frames
take about 11.3 ms at the egress rate of 34 GB/s. The last flow's frame
therefore starts up to about 11.3 ms after its tick. In general, a frame
starts after its tick by at most the total size of the frames queued ahead of
it divided by the egress rate, plus the memory latency and the fill of the
first 8 beats.

==============================================================================
Clocking and Modes
==============================================================================

Clocks
======

Every clock is created on its port under the port's name. The following table
gives the clocks.

============  =========  ===========  ===================================  ================================
Clock         Side       Period (ns)  Source                               Reaches
============  =========  ===========  ===================================  ================================
``core_clk``  west       0.941176     core PLL, through OCC A              core domain
``rx_clk``    north      1.28         MAC, through OCC B                   rx domain
``ref_clk``   east       6.4          PTP block, through a test mux        station time registers
``cfg_clk``   east       10           register fabric, through a test mux  register block, context writes
``scan_clk``  west       10           test controller                      every domain in shift, ref and
                                                                           cfg domains in capture
============  =========  ===========  ===================================  ================================

The four functional clocks are asynchronous to one another. In capture,
``core_clk``, ``rx_clk`` and ``scan_clk`` are asynchronous to one another.
The setup uncertainty is 28 ps on ``core_clk``, 38 ps on ``rx_clk`` and 3% of
the period on the others. The hold uncertainty is 8 ps on every clock.

Crossings
=========

Every crossing between clock domains is one of the following.

=======================  ===========  ==============================================================
Crossing                 Domains      Method
=======================  ===========  ==============================================================
crossing buffer          rx to core   Gray pointers through two-flop synchronizers, entries qualified
station time             ref to core  held data qualified by a synchronized toggle, toggled back
register handshake       cfg to core  request and acknowledge with held data in both directions
flow context             cfg to core  macro written on cfg_clk, read on core_clk under the enable rule
resets                   all          ``fsync_rst_sync`` and synchronized peer copies
=======================  ===========  ==============================================================

The flow context crossing is safe because the core never reads the row of a
disabled flow and a context write to an enabled flow is refused. The rules are
given with the register map in the interface specification.

Modes
=====

The three modes are set by the ports ``test_mode`` and ``scan_en``. The
following table gives their case values and the clocks of each register
group.

===========  =============  ===========  ================================  ================
Mode         ``test_mode``  ``scan_en``  core and rx registers             ref and cfg
===========  =============  ===========  ================================  ================
``func``     0              0            ``core_clk``, ``rx_clk``          ``ref_clk``,
                                                                           ``cfg_clk``
``shift``    1              1            ``scan_clk`` through the OCCs     ``scan_clk``
``capture``  1              0            two pulses of ``core_clk`` and    ``scan_clk``
                                         of ``rx_clk``
===========  =============  ===========  ================================  ================

In capture, the crossings between core and rx are synchronized and not timed.

OCC behaviour
=============

Each OCC passes its PLL clock through a clock gate (``fsync_clk_gate``) and
then a clock mux (``fsync_clk_mux``) whose other input is ``scan_clk``. The
mux select is ``test_mode`` and ``scan_en`` taken straight from the ports, so
that case analysis selects the clock of each mode. The mux is built from fixed
cells without synchronizers, so its select may change only while both inputs
are low. The closed gate keeps the PLL side low, and the tester keeps
``scan_clk`` low. In ``func`` the gate is open. In ``capture`` the fall of
``scan_en`` is synchronized in the PLL domain by two flops, the gate then opens
for exactly two full PLL cycles, and it stays closed until ``scan_en`` rises
and falls again. Each capture therefore gives exactly two full-width pulses of
the PLL clock, and no other pulse appears in shift or when ``scan_en``
changes. When ``test_mode`` rises, the PLL clock runs on for up to three cycles
until the synchronized ``test_mode`` closes the gate.

The OCC's control flops run on the raw PLL clock in every mode, so
``core_clk`` and ``rx_clk`` run in all three modes. The control flops are
reset while the synchronized ``test_mode`` is low and are not on scan chains.
The ref and cfg domains each have a clock mux that selects ``scan_clk`` when
``test_mode`` is high. The tester's rules for the OCC are given in the
integration notes.

Clock gates
===========

Registers that hold their value in most cycles are clocked through a clock
gate of their own (``fsync_clk_gate``). A bank is a group of registers of one
unit, on one clock, that load under one condition. A bank is gated when it
holds at least 8 bits and its load condition is off in more than half of its
clock's cycles in the sustained workload. Smaller or busier banks keep a load
enable in front of each flop. Arrays that are written one entry at a time,
such as the per-flow tables, have one gate for each entry. Pipeline stages
whose contents are read only behind their own valid bit (stages 1 and 2 of the
TLL) load only when that bit is set, which is their load condition.

The gate's enable is the bank's load condition and nothing else, so the
registers behind it load on every gated edge. A synchronous reset of a bank is
part of its load condition. Every gate other than the two OCC gates takes
``scan_en`` on its test enable, so in ``shift`` every gate is open and each
scan register sees every ``scan_clk`` pulse. In ``capture`` ``scan_en`` is low
and the gates act as in ``func``. Synchronizer stages, reset synchronizers,
the OCC control flops and the source registers that the crossing list of the
sign-off configuration names are not gated. Registers that a synchronized
handshake loads on the receiving side (``u_time.core_time``, the core side of
the register handshake) are ordinary banks of their own clock.

The RTL has no scan multiplexers, since scan flops are swapped in on the
placed database. In an RTL simulation with ``scan_en`` high every gated bank
therefore loads on each edge, where the netlist shifts its chains. RTL
behaviour in ``shift`` is not a model of the block.

In the layout a gate stands at the leaf level of its clock's tree, beside its
bank, in the place of a leaf buffer. A bank larger than one leaf is served by
copies of its gate, each placed among the registers it drives. A gated
register therefore has as many stages between the clock port and its clock pin
as an ungated one, and insertion through a gate stays within the budget of
section Clock insertion.

The gate's latch closes at the rising edge of the gate's own clock pin, which
is one leaf stage earlier than the clock pins of its bank. The enable is
launched by registers on the same tree and must meet the latch setup at that
earlier edge, so it has one period less the leaf stage delay, the latch setup
and the setup uncertainty. Each enable is therefore built from registers
through a short decode (a valid bit and an index compare), never from an SRAM
output or through an adder. Two enables also take an input port: the writer's
address queue read pointer and ``mem_awaddr`` load on a pop, which needs
``mem_awready``. Of the 533 ps that the memory port's budget leaves inside the
block, about 450 ps remain for that enable once the earlier gate clock and the
gate's larger setup are taken off. The same difference of one leaf stage adds to the
hold margin of the enable.

==============================================================================
Resets
==============================================================================

Each domain has its own active-low reset port (``core_rst_n``, ``rx_rst_n``,
``ref_rst_n``, ``cfg_rst_n``). A reset is asserted asynchronously and released
through ``fsync_rst_sync`` on the second edge of its clock. The core reset then
passes a two-stage pipelined tree, so the core ports go idle at the third
``core_clk`` edge after ``core_rst_n`` falls. The rx, ref and cfg registers
are reset at the first edge of their clocks. At power-up the synchronized
``test_mode`` in each OCC has no reset and starts unknown, so it can hold the
OCC's clock gate closed for the first two edges of its PLL clock. From
power-up the rx registers are therefore reset at up to the third ``rx_clk``
edge, and the core ports go idle at up to the fifth ``core_clk`` edge. The
core reset reaches the rx, ref and cfg domains, and the ref and cfg resets
reach the core domain, through a peer copy on the other clock. The port falls
at any time against that clock, and the registers that decide on the copy
must all see it at one edge, so the copy passes two more flops of that clock.
It is asserted on the second edge after the fall, its registers are reset at
the third, and it is released on the fourth edge after the rise.
``rx_tready`` therefore falls at the third ``rx_clk`` edge after
``core_rst_n`` falls. Functional flops have synchronous active-high resets,
because no ASAP7 scan flop has an asynchronous reset. The macros have no
reset. In test modes every reset synchronizer is bypassed to its port.
Releases may come in any order and at any time.

Minimum length
==============

A reset must be seen at an active edge by every flop behind it, in every
domain that it reaches. The deepest path is three edges long (the two stages
of the core reset tree or of a peer copy, and the flop they clear), and a
clock's first edge after the assertion can come one period later, so four
periods of the slowest clock reached cover every reset with the synchronizers
and handshakes behind it. The specification sets one minimum of 100 ns for every reset, which is at least
ten periods of the slowest clock reached. The following table gives the clocks
that each reset reaches.

==============  ==============================================  ==============  ================
Reset           Domains cleared                                 Slowest clock   Periods in 100 ns
==============  ==============================================  ==============  ================
``core_rst_n``  core, and the peer side of every core crossing  ``cfg_clk``     10
``rx_rst_n``    rx, and the core side of the crossing buffer    ``rx_clk``      78
``ref_rst_n``   ref, and the core copy's valid flag             ``ref_clk``     15
``cfg_rst_n``   cfg, and the core's flow enables                ``cfg_clk``     10
==============  ==============================================  ==============  ================

Reset of one domain alone
=========================

A reset of one domain clears that domain and the crossing logic on both sides
of each of its crossings, so that pointers and handshakes restart together. No
port accepts a transfer while the logic behind it is in reset.

A **core reset** clears the core domain, the core side of every crossing and,
through synchronized copies, the rx side of the crossing buffer, the ref side
of the station time transfer and the cfg side of the register handshake.
``rx_tready`` is low, and the memory and egress ports are idle. The register
port still answers every request, and a request to a core register returns 0
and sets ``ERROR.core_reset_access``. Every frame in the block is lost, and
the counters restart from 0. After the reset the ingress discards every beat
through the first ``rx_tlast``, as after an rx reset. The memory-side router
and the egress receiver must be reset with ``core_rst_n``, because AXI4 and
AXI4-Stream give a master no way to abandon a burst or a packet.

An **rx reset** clears the ingress and the rx side of the crossing buffer at
once. A write burst is issued only when all its beats are in the crossing
buffer, so no issued burst is cut. The core side keeps the buffer's contents
until the writer has completed every issued burst with its data and collected
every response. The writer discards the entries that it has not taken, and
drops every frame whose last slice has not ended, because slices of any flow
waiting in the buffer are lost with the cut one. Only then is the core side of
the crossing buffer released and new slices accepted, and ``rx_tready`` stays
low until then. A frame whose last slice has ended is kept, also while its
write responses are outstanding, and becomes READY as usual. After the reset
the ingress discards every beat up to and including the first ``rx_tlast``,
because the tail of a slice cut by the reset cannot be told from a whole slice.
A slice that starts in the first cycle after the reset is therefore lost too.
Ticks and sends go on.

A **ref reset** clears the ref side of the station time transfer and the core
copy's valid flag. The core side is cleared at the third ``core_clk`` edge
after ``ref_rst_n`` falls, so a transfer whose toggle the first synchronizer
stage has taken by the first ``core_clk`` edge after the fall is still loaded
into the core copy, and a later one is not. The core copy keeps its last
loaded value through the reset. No tick is evaluated until the first transfer
after the reset, and every enabled flow is then realigned as on its first
visit.

A **cfg reset** clears the register block, any request in progress (it gets no
acknowledge), and the cfg side of the handshake and of the context write path.
The core clears all its flow enables, so a cfg reset stops every flow, and it
acknowledges through the handshake. Until that acknowledge every context write
is refused and every request to a core register is held. The ring base and
size are kept.

==============================================================================
Floorplan
==============================================================================

Outline
=======

The die is a rectangle 1.25 times as wide as tall, and its size follows from
the synthesized netlist. The floorplan stage sums the areas of the standard
cells and of the twelve macros of the netlist, before the scan flops are
swapped in, and sizes the core so that this sum fills 54% of the core area
less the keep-out. The core lies 1.08 um (four rows) inside the die on every
side, so the die height h in um solves (1.25 h - 2.16)(h - 2.16) = core area.
The core height is then rounded up to whole rows (0.27 um) and the die width
to whole sites (0.054 um). The floorplan check holds the die to the frozen
outline below, the aspect ratio within 0.01 of 1.25 and the starting
utilization at most 1 point above 54%.

The outline was fixed at RTL freeze (commit e2da844) from the synthesis of
the frozen RTL at ``NUM_FLOWS`` 24. The following table gives its
derivation.

================================  =======================
Item                              Value
================================  =======================
standard-cell area                12,717 um2
macro area                        20,462 um2
sum at 54% utilization            61,443 um2
core PLL keep-out                 2,400 um2
core area needed                  63,843 um2
core, 837 rows                    283.068 x 225.990 um
die                               285.228 x 228.150 um
core less keep-out                61,571 um2
starting utilization              53.89%
================================  =======================

The frozen die size is set in the floorplan settings (``FSYNC_DIE_SIZE`` in
``flow/floorplan.mk``), and the floorplan stage uses it in place of the
derived outline. The stage still prints the outline derived from the current
netlist, so that a drift from the starting utilization shows. After the freeze
the RTL changes only for a reason given by a report, a review finding or a
failing test. The clock gates of release 1.1 removed about 12,000 enable
multiplexers, and the synthesis of commit 980c4cf fills the frozen outline to
51.35% (11,154 um2 of standard cells), which the outline keeps as spare room.

The macro area adds 4 x 20.33 x 166.6 um (index), 2 x 33.25 x 84.0 um (read
buffer), 4 x 8.36 x 33.6 um (crossing buffer) and 2 x 6.08 x 16.8 um (flow
context).

The core PLL keep-out is 40 um deep and 60 um tall, measured from the die's
west edge and centred on the die height, so it spans y = 84.1 to 144.1 um of
the frozen outline. It is a hard placement blockage with routing obstructions
on M1 to M7, and the rows across it start at its east edge. Only the M8 and M9
grid crosses it. Signals are routed on M1 to M7, and M8 and M9 carry power.

Macro placement
===============

Data moves north to south on the write side and south to east on the read
side, and the macros are placed along that flow. Every macro of the kit has
all its pins on one edge, the west edge in orientation R0. The following table
gives their places.

================  ======  ===========  ==========================================================
Macros            Count   Orientation  Place
================  ======  ===========  ==========================================================
slice index       4       R180         against the north core edge, bank n at x = 42.0 + 27.33 n
                                       um, each followed by its 7 um pin channel
crossing buffer   4       R180         one row with its top 30 um below the north core edge,
                                       evenly spaced from 14 um east of the index band to 14 um
                                       from the east core edge
flow context      2       R180         14 um apart, centred on the east region, midway between
                                       the read buffer and the crossing buffer
read buffer       2       R180         15 um above the south core edge, bank 0 against the last
                                       index channel, bank 1 with its east edge 20 um from the
                                       east core edge
================  ======  ===========  ==========================================================

Every macro is placed firm with a 2 um halo, and its M4 pins lie on M4
tracks.

The four index macros form a band about 110 um wide. Each is followed on its
east side by a pin channel of about 7 um that holds that bank's address and
data flops and the hold buffers of its inputs. R180 puts each index macro's
clock pin at its south end, toward the core tree. The band uses the edge that
the keep-out already spoils, and leaves a strip beneath it, about 57 um tall,
and the whole region east of it for the logic that serves the pins. The writer
and slot table lie in the middle of the east region, the scheduler and the
flow context beside them. The memory write logic uses the strip under the
band, near the south pins. The register block and station time logic sit by
their east pins. The east region holds most of the standard cells, so its
density is checked from the first placement.

Pins
====

Each interface has its pins on the side of its neighbour. The following table
gives the pin count of each side.

=====  ===================================================================  =====
Side   Ports                                                                Pins
=====  ===================================================================  =====
north  ingress stream, ``rx_clk``, ``rx_rst_n``                             300
south  memory port                                                          656
east   egress stream, station time, register port, ``ref_clk``,             450
       ``cfg_clk``, ``ref_rst_n``, ``cfg_rst_n``
west   ``core_clk`` just south of the keep-out, ``scan_clk`` beside it,     37
       ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
=====  ===================================================================  =====

North and south pins are on M5, east and west pins on M4, each bus in bit
order. The north pins run from 7 um east of the index band to 2 um from the
east corner, with ``rx_clk`` and ``rx_rst_n`` in the middle. On the south edge
the write channels lie west of the east edge of the index band and the read
channels east of it. The east edge holds, from south to north, the egress
stream, then ``ref_clk``, ``ref_rst_n`` and ``st_time``, then ``cfg_clk``,
``cfg_rst_n`` and the register port. On the west edge ``core_clk`` is 1 um and
``scan_clk`` 2 um south of the keep-out, with the other pins spread below
them.

After global placement the writer's 512 data entry registers, with the cells
between each of them and its ``mem_wdata`` pin, are moved to their pin's x a
few microns inside the south edge, and legalization spreads them there. With
clock gates in place of their load multiplexers nothing else holds them at
the port: global placement put them about 150 um north, where the path from
the entry through the output multiplexer to the pin missed the output budget.
Their inputs come from the crossing buffer's read port and have the whole
cycle. The buffers that global placement put on the entries' select net
(``u_writer.out_read``) are then moved to the middle of their loads, from the
last of the tree back to the first, since they stood where the multiplexers
had been.

Clock structure
===============

``core_clk`` enters on the west edge just south of the keep-out, and OCC A
stands at its pin. OCC B stands at the ``rx_clk`` pin on the north edge. Each
of the two ports drives one BUFx12 SLVT buffer beside its pin, and that
buffer drives the OCC control flops and the OCC clock gate, so no register
hangs on a port net and the gate's enable comes from flops on the gate's own
clock net. The clock gate and multiplexer of each OCC are SLVT cells, because
they lie on the insertion path. An INVx8 SLVT inverter beside the multiplexer
of OCC A drives the root net of the core tree, since the multiplexer cell
alone cannot drive the wire to the middle of the core, and the first stage of
the core tree with more than one load is a CKINVDCx20, so that the trunk
between them carries the inverted clock. Every SLVT buffer is slower falling
than rising at SS and widens the high phase by about 3 ps; with the two
inversions the high phase at the core's clock gates stays within the OCC
simulation's 5% window in capture (global route of the gated tree: 473.3 ps
at a gate output by the timer, against 491.1 ps with buffers only).

The core and rx trees are built behind the OCC multiplexers only, and the
OCC control flops are not balanced against the registers. The registers of
each tree are first cut into leaves of at most 24 flops within 40 um (width
plus height). A leaf of ungated flops is driven by an SLVT buffer chosen by
its size (BUFx6f for a full leaf, down to BUFx2), so that every leaf has
about the same delay, and a leaf of a clock gate's bank by a copy of that
gate, sized for its load. The stages above the leaves are SLVT BUFx12,
placed at most 100 um apart; a stage whose load reaches 40 fF with its wire
is a BUFx24, and a stage that drives 20 or more stages is split into four
copies on its own input net, each driving a quarter of its loads from
where the stage stood. The trees are planned across the macros and legalized
afterwards. The SRAM clock pins are taken off the tree while it is built.
Each then gets a BUFx6f of its own beside the nearest buffer leaf of its
clock, fed from that leaf buffer's input, so that a macro is clocked with
the registers around it and its 25 fF pin does not load a leaf. Clock nets that drive no register or macro clock pin (the
tree above its leaves, the port nets and the ``scan_clk`` chains) are routed
on M6 and M7, and the leaf nets on the signal layers. The plan's
trunk of large buffers under the index band was not kept, because a trial at
placement (run ``insertion_trial``) spent about 200 ps on it against a share
of 70 ps.

``scan_clk`` enters beside ``core_clk`` and is buffered at its pin, and that
buffer drives the multiplexer of OCC A. A chain of BUFx12 SLVT buffers, one
every 100 um, carries ``scan_clk`` from there to OCC B and to the ref and cfg
clock multiplexers, so the insertion delay in ``shift`` stays close to the
functional one.

Power grid
==========

The grid has M1 and M2 rails under the cell rows and M5 and M6 straps. M6 and
M8 both run east to west, so M7 straps are placed under the M8 grid to join M6
to M8. M8 and M9 straps carry the block's supply pins, which are the M9
straps. Each macro is reached by M5 straps over its M4 supply pins. The M7
and M9 columns are aligned so that a VSS and VDD pair crosses each
flow-context macro, since these narrow macros would otherwise send their
current about 10 um along the M6 straps to the nearest column
(runs/ir_grid.rst). The following table gives the straps.

=====================  ===========  ===========  ==================================================
Layer                  Width (um)   Pitch (um)   Use
=====================  ===========  ===========  ==================================================
M1, M2                 rail         row          cell rows
M5                     0.12         5.4          core grid
M5 over macros         0.12         2.16         macro supply, vias to M4 and M6
M6                     0.288        5.4          core grid
M7                     0.544        10.8         joins M6 to M8, every second one under an M9 strap
M8, M9                 1.6          21.6         upper grid, M9 carries the pins
=====================  ===========  ===========  ==================================================

Vias above M6 use the cut pitches that the kit's rules need, 0.34 x 0.08 um
from M6 to M7 and 0.114 um from M8 to M9.

==============================================================================
Budgets
==============================================================================

Clock insertion
===============

The specification's limits for ``core_clk`` and ``rx_clk`` in every mode are
80 ps of skew and 350 ps of insertion delay from the port to a flop through
the OCC. The following table shares the insertion delay of ``core_clk`` at SS
with the 5% late derate. The same budget holds for the path of ``scan_clk``
through OCC A in shift, and covers ``rx_clk`` and the ``scan_clk`` route to
OCC B.

===========================  ======
Stage                        Budget
===========================  ======
port buffer                  20 ps
OCC A (clock gate and mux)   80 ps
root buffer and tree         210 ps
margin                       40 ps
total                        350 ps
===========================  ======

The clock buffers and the OCC clock cells are SLVT to meet it. The budget is
checked at trial placement and after the clock tree is built.

Insertion delay is the latest rising clock arrival at a register clock pin
behind the OCC, measured from the clock port (``scan_clk`` in ``shift``) with
the port's driving cell, the 5% late derate and propagated clocks. Skew is the
latest of those arrivals less the earliest. The OCC control flops and the
macros are not counted. Both figures are taken on the routed design in every
mode at the SS, FF and TT corners.

Ports
=====

Every port has a flop next to it, and budgets count from the mean clock
arrival at the port registers. Minimum input delay and output hold are 0 ps.
Every port is driven by a BUFx2_ASAP7_75t_R and loaded with 5 fF. The
following table gives what is left inside the block for each budgeted port,
after the external delay and the setup uncertainty.

==============================  ==========  ===========  ===========  ===========
Ports                           Clock       Period (ps)  External     Inside
==============================  ==========  ===========  ===========  ===========
``rx_t*`` inputs                rx_clk      1280         560          682
``rx_tready``                   rx_clk      1280         620          622
``mem_*`` inputs and outputs    core_clk    941          380          533
``tx_t*`` outputs               core_clk    941          500          413
``tx_tready``                   core_clk    941          470          443
``st_time``                     ref_clk     6400         3000         3208
``reg_*`` inputs and outputs    cfg_clk     10000        4000         5700
==============================  ==========  ===========  ===========  ===========

These budgets bind in ``func`` and ``capture``. In ``capture`` the ``st_time``
and ``reg_*`` ports are timed on ``scan_clk``. The scan ports, and the
functional ports in ``shift``, carry the project's own budgets, set in the
sign-off configuration.

Power and IR drop
=================

The specification's static IR-drop limit is 3% of the supply on each rail. It
is computed with 3.0 mW for each 2048x39 or 256x256 macro and 1.0 mW for each
128x64 or 32x46 macro, 24 mW for the twelve macros, plus the standard cells at
the activity of the sustained workload. The macro figures rest on typical-only
views and are estimates.

Cells and thresholds
====================

SLVT cells are at most 35% of all cells, counted over the standard cells that
have a function (taps, fillers and decaps are left out). LVT is used first,
and SLVT only where a path needs it. The following table gives the plan's
estimates beside the synthesis of the frozen RTL (commit e2da844) and the SLVT
share of the routed design of the second pass to layout (run ``pass2``). The
cell count is almost twice the first estimate, mostly per-flow state in the slot
table and on the read side, and the planned size of 96,000 cells follows the
synthesis at 24 flows.

=========================  =================================  ======================
Item                       Estimate, 32 flows                 Measured, 24 flows
=========================  =================================  ======================
cells                      48,000 to 55,000                   95,627
flops                      about 11,000                       20,001
standard-cell area         about 8,000 um2                    12,717 um2
macro area                 20,462 um2                         20,462 um2
macro power                24 mW (estimate)                   not measured
SLVT share                 at most 35%                        1.77%
=========================  =================================  ======================

==============================================================================
Test
==============================================================================

Scan chains
===========

Scan flops are swapped in and stitched on the placed database by the project's
own script, because the flow's scan commands do not serve ASAP7. There are 16
chains (``scan_in[15:0]`` to ``scan_out[15:0]``). Chains 0 to 14 hold the core
and rx registers, core chains first, split between the two domains so that no
move of one chain from a domain to the other would shorten the longest chain.
Each of them stays in one domain, and the chains of each domain are balanced
within 10%, measured as the longest less the shortest over the longest.
Chain 15 holds the ref and cfg registers, with a lockup latch (``DLLx1``)
where it passes from one domain to the other. That chain holds too few flops
to be balanced and is exempt from the balance rule. In the placed design of
run ``pass16`` it holds 366 registers, the 13 core chains 1,468 or 1,469 and
the two rx chains 1,285 each.

Each domain is cut into vertical strips of equal flop count, west to east, and
each strip is walked as a serpentine in 5 um bands. After the clock tree is
built, the flops inside each chain are put in the order of their clock-tree
leaf, with the first and last flop of the chain and the lockup latch's
neighbours left in place, so that most hops join two flops of one leaf. Scan
inputs whose two flops share a leaf are repaired to a hold margin of 10 ps,
after every other endpoint is repaired to 22 ps, and every other scan input
(a hop between leaves, from the lockup latch or from a ``scan_in`` port) to
22 ps (runs/hold_classes.rst). No chain ends on a
register whose fan-in, up to four gates deep, holds a register of another
domain, so no chain ends on the first stage of a synchronizer. The SDFH scan
flops have only an inverted output, so the chains invert. The OCC control
flops and the reset synchronizers are left off the chains. The OCC clock gates
keep their test enable tied low, because a gate held open in shift would pass
PLL pulses when ``scan_en`` falls. Any other clock gate takes ``scan_en`` on
its test enable.

Simulations
===========

The project's own scripts run three simulations on the netlist, in Icarus
Verilog. The following table gives each, with its netlist and its pass rule.

=============  ===========  ==========================================================================
Simulation     Netlist      Pass rule
=============  ===========  ==========================================================================
scan shift     routed       256 random bits through each of the 16 chains come out delayed by the
                            chain's stitched length, inverted when that length is odd
four-state     synthesized  every flop and macro starts unknown, the four resets are held for
                            100 ns, and for 1 us of idle inputs and one register read the outputs
                            ``rx_tready``, ``mem_awvalid``, ``mem_wvalid``, ``mem_bready``,
                            ``mem_arvalid``, ``mem_rready``, ``tx_tvalid`` and ``reg_ack`` are never
                            unknown, nor ``mem_wlast`` and ``tx_tlast`` while their valid is high
OCC            routed       through ``func``, test entry, shift, capture, shift, capture, shift, test
                            exit and ``func`` under the tester rules of the integration notes, each
                            OCC gives exactly two full-width PLL pulses per capture, no PLL pulse in
                            shift, at most three PLL pulses after ``test_mode`` rises and none once
                            the gate has closed, and no runt pulse. Each watched clock gate passes
                            every ``scan_clk`` pulse of a shift at full width and nothing else,
                            exactly the two pulses of its OCC (the one ``scan_clk`` pulse on
                            ``cfg_clk``) in a capture with its enable high and nothing with it low,
                            no edge within 2 ns of a ``scan_en`` change in test and no runt when
                            ``scan_en`` falls at test exit
=============  ===========  ==========================================================================

The four-state simulation runs on the synthesized netlist, because an RTL
``if`` or ``case`` takes an unknown condition as false and would hide the
unknowns that it looks for.

The OCC simulation watches one clock gate of each unit and clock that has
gates, the first by instance name, and finds them in the netlist by cell type
and by tracing each gate's clock pin back to its OCC or test mux. Every unit
with gates on ``core_clk`` (``u_slots``, ``u_index``, ``u_writer``, ``u_tll``,
``u_sched``, ``u_reader``, ``u_regs`` and ``u_time``) and ``u_regs`` on
``cfg_clk`` must have one, or the simulation fails. No reset is applied, so
the bench holds the enable of each watched gate high in the first capture and
low elsewhere.

The testbench is self-checking and is written from this specification and the
interface specification. One of its runs is the sustained workload that
measures the throughput figures and gives the activity for power.
