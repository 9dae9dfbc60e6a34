==============================================================================
Hoopoe-FSYNC Design Review
==============================================================================

.. sectnum::
   :depth: 2

==============================================================================
Findings
==============================================================================

The plan of Hoopoe-FSYNC was checked before design work by working concrete
cases through it step by step: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the design itself. Only faults with a failing case were kept.
Each is listed below with its severity, its fix, and the testbench run
(``test=NAME``) or flow run that shows the fix. The plan and the specification
were corrected for every finding. A second reading of the corrected plan found
five more cases, listed as S1 to S5. S6 was found after the number of flows
was set to 24, and S7 and S8 by testbench runs. S10 to S12 come from the
layout and sign-off of run ``pass4``. Later changes to the architecture are
added to this table in the same form. G1 to G15 come from the independent
review of the clock gates of release 1.1 against the requirements and the
specification. T1 to T5 come from the review of the TLL step rule and of the
scheduler realignment against the requirements and the specification, where
T1 and T2 are the faults that those two changes mend. T6 is the pair of
lost-frame cases that the second change of the TLL rule mends, and T7 to T9
come from the review of that change. T10 is the lost-frame case that the third
change mends, and T11 to T14 come from the review of that change and of its
lock check against Q, which T11 led to. T15 is the set of lost-frame cases
that the fourth change, the stamp rule of LOCKED, mends, and T16 and T17 come
from the review of that change.

Severity ranks the consequence of the failing case, from high (normal
operation or the floorplan fails) to low (a figure, a margin or a rare
sequence is wrong). The following table gives every finding.

=====  ==========================================  ======  ==========================================  ===================
ID     Failing case                                Sev.    Fix, or reason for none                     Covered by
=====  ==========================================  ======  ==========================================  ===================
DR-1   The crossing buffer is shorter than a       high    Every slice start reserves one largest      ``ring``
       large slice, so bursts leave before the             slice (4096 units) against the ring end
       slice length is known. A 313-unit slice             and the read pointer. The start moves to
       that starts 72 units before the ring end            unit 0, or room is made, before the first
       writes 241 units into the next flow's               burst, and the real length is committed
       ring. The same happens over a frame kept            at the last beat.
       for a repeat.
DR-2   In a 1000-unit ring, A is SENT, B and C     high    Room is made only by freeing the oldest     ``ring``
       are READY and D fills from unit 900. D              slot that is not FREE.
       wraps and frees B, but the read pointer
       stays at A and D is dropped as well. Two
       frames are lost and no room is gained.
DR-3   A 24-bit unit address spans 1 GiB (43 ms    high    The index entry holds a 21-bit unit         ``ring``, long run
       of input) and a 15-bit length caps a                offset within the ring and an 18-bit        ``ring_high``, unit
       frame at 2 MiB. At 32 flows and 60 Hz               byte length (16 MiB frames). Rings reach    bench ``w_side_tb``
       every 13 MB frame is dropped while the              128 MiB on a 40-bit address, the ring       (``high_offset``)
       input figure still reads 1000.                      size has a minimum, and the input figure
                                                           counts stored frames only.
DR-4   Four 2048x39 macros stacked in one column   high    The macros stand side by side against the   run ``place_first``
       are 666 um tall in a die about 210 um               north edge east of the keep-out, as a
       tall.                                               band about 110 um wide with pin channels.
                                                           The logic region and the clock trunk are
                                                           planned around the band.
DR-5   OCC A (about 93 ps), 460 um of clock wire   high    A trunk under the index band taps the       runs ``pass2`` and
       out to an east tap and back to the index            banks on its way to a central tap, where    ``clock_report``:
       banks (about 130 ps) and a tree of three            the tree starts. ``scan_clk`` enters        skew met in every
       or four levels (about 130 ps) give about            beside ``core_clk``. Clock buffers and      mode, insertion
       400 ps with the late derate, against 350            the OCC cells may be SLVT, and a budget     missed (core 382 ps
       ps. ``scan_clk`` entering north of the              per stage is checked at trial placement.    at SS, rx 370 ps in
       keep-out adds about 45 ps in shift.                                                             shift)


DR-6   The 256x256 macros are single-port, so a    medium  Beats alternate between the two banks. A    ``workload``
       bank being filled cannot be drained.                beat is written in the cycle after it
       Whole-bank ping-pong runs at 512/(512 +             arrives, and an egress read that meets the
       L) of full rate, 83.7% at a read latency            bank being written waits a cycle, so the
       L of 100 cycles.                                    banks act as one 512-beat buffer. Reads
                                                           run ahead across frame boundaries.
DR-7   With the first slice at phase 0,            medium  The TLL stamps and filters the time at      ``tll``
       completion at 15.0 +/- 0.3 ms and the               which each frame becomes READY.
       tick at 15.2 ms, the first-slice phase
       is steady, yet the frame is ready for
       only some ticks. Repeat and drop
       alternate.
DR-8   A flow's first slice and its tick land in   medium  ``fsync_slots`` alone writes the slot       ``collide``
       one cycle. The writer frees slot 1 and              table, and applies the requests of one
       gives it to the new frame, and the                  cycle in a fixed order against the
       scheduler writes slot 1 back as FREE from           current state. An assertion checks that
       a stale read. The slot can be handed out            no slot fills two frames.
       twice.
DR-9   Z is SENT, A is chosen and ``tx_tready``    medium  A flow has at most one send queued or       ``drops``
       stays low for 20 ms. At the next tick               active. A newer choice replaces a queued
       nothing is READY, so a repeat of Z queues           send, a tick that finds the send active
       behind A and the output runs A, then Z.             is counted late, and a repeat sends the
       Each held period adds 32 queue entries.             last chosen frame.
DR-10  A core reset in the middle of a slice,      medium  The egress receiver must be reset with      ``rst_core``
       with ``tx_tready`` low, drops                       ``core_rst_n``, as the memory router
       ``tx_tvalid`` without ``tx_tlast``. The             must. The integration notes state the
       next slice joins the cut packet.                    rule.
DR-11  Flow 9 is disabled, given a phase 5 ms      medium  The first visit after an enable realigns    ``tll``
       later and enabled again. Its next tick              the next tick time from the context.
       time only ever advances by the period,
       so the new phase never applies.
DR-12  M6 and M8 both run east to west and M7 is   medium  M7 straps under the M8 grid join M6 to      run ``pass2``: grid
       kept for signals, so no M8 strap crosses            M8.                                         passes, ir misses
       an M6 strap. The upper grid is not                                                              on VSS (3.12%)
       joined to the lower one.

DR-13  The tick latency figure included time       low     The figure counts uncontended ticks only,   ``workload``
       queued behind other frames (about 65,000            and the pipeline is drawn edge by edge
       cycles). The first pipeline broke the               with 5 cycles.
       rule on raw SRAM outputs and needed all 7
       cycles.
DR-14  A queued frame gives no egress beat for     low     The egress figure counts from the first     ``workload``
       at least 5 + L + 3 cycles, so the figure            egress beat of a busy period to its last.
       over any finite window reads below 1000.
DR-15  With bursts padded to whole 64-byte         low     Bursts carry only the beats that hold       ``workload``
       units, a one-beat slice costs two write             data.
       beats, 1.47 write beats per core cycle at
       the full rx rate.
DR-16  A 59.94 Hz frame lasts 16,683,333.33 ns,    low     The output period and the next tick time    ``tll``
       so a period in whole nanoseconds drifts             carry 16 fraction bits.
       by 20 ns every second.
DR-17  A 92-bit context row written while its      low     Such a write is refused and sets a sticky   ``errors``
       flow is enabled can be read half new,               error bit. An access that finds the core
       and the fault is not reported.                      in reset returns 0 and sets another.
DR-18  A slot freed at its last read request can   low     The slot is freed after the last            ``collide``
       be rewritten while its read data is still           read-data beat of every send that refers
       in flight.                                          to it. An assertion checks it.
DR-19  A FILLING frame is dropped with writes      low     Bursts are numbered and a frame completes   ``drops``
       outstanding, and a new frame in the same            only when the in-order response count has
       slot becomes READY before the old writes            reached its last burst, so it also waits
       are answered.                                       for the dropped frame's writes.
DR-20  AXI4-Stream allows packets to interleave    low     A change of ``rx_tdest`` before             ``errors``
       by TDEST, which the writer cannot store.            ``rx_tlast`` is a protocol error and
                                                           drops the frame.
DR-21  The ref domain has about 130 flops          low     The ref and cfg registers share one chain   run ``place_first``
       against about 690 in a balanced chain.              with a lockup latch, exempt from the        (check-floorplan),
                                                           balance rule.                               scan shift on run
                                                                                                       ``pass2`` (16
                                                                                                       chains pass)

DR-22  Choosing ``NUM_FLOWS`` nearest 50,000       none    No change, because the sizing rule is       run ``synth_flows``
       cells can give fewer than 32 flows where            part of the specification.                  (24 flows chosen)
       32 would close.
S1     Frames aborted while FILLING can use up a   high    A dropped FILLING frame returns the write   ``ring``
       ring, because the write pointer only                pointer to its start unit. All writes use
       advances or moves to 0. The flow then               one AXI ID, so late writes of the dropped
       finds no room and repeats one frame for             frame land before the new ones.
       ever.
S2     After an rx reset, the tail of a slice      medium  After an rx reset the ingress discards      ``rst_rx``
       cut by the reset passes as a whole slice.           every beat through the first
                                                           ``rx_tlast``. A slice that starts right
                                                           after the reset is lost as well.
S3     An rx reset in the middle of a slice        high    A burst is issued only when all its beats   ``rst_rx``
       leaves an issued write burst without its            are in the crossing buffer. After an rx
       data, which stalls the memory port.                 reset the buffer keeps them until the
                                                           writer has completed every issued burst
                                                           and collected every response, and only
                                                           then takes new slices.
S4     After a cfg reset alone the core still      medium  A cfg reset clears the core's flow          ``rst_cfg_ref``
       has its flows enabled, so a context row             enables, and context writes are refused
       can be written while the core reads it.             until the core acknowledges. A cfg reset
                                                           therefore stops every flow.
S5     Room could be made only from a READY        medium  Room is also made by freeing a SENT         ``drops``
       oldest slot. With a SENT frame oldest,              oldest slot when no send of the flow is
       new frames were dropped and the stale               queued or active and at least two newer
       frame was sent again.                               frames are READY.
S6     With 24 flows, a full 200 Gb/s port         high    No change. The limit follows from the four  ``drops`` (a frame
       shared evenly at 60 Hz brings frames of             2048x39 index macros that the requirement   of 65 slices),
       about 17.4 MB. A frame holds at most 64             fixes, whose rows give a frame 64 slices    ``errors`` (a slice
       slices of 262,112 bytes (16.0 MiB), so              for 32 flows of four slots, and whose       of 8195 beats)
       every frame of every flow is dropped.               entries hold an 18-bit length. A larger
                                                           frame needs another index organisation.
                                                           One flow still carries 8.05 Gb/s at 60 Hz
                                                           and 24 flows 193.2 Gb/s. The
                                                           specification states the largest frame,
                                                           the rate it allows at common frame rates
                                                           and the drop of a larger frame.
S7     A flow with a ring of 2^13 units            high    The smallest ``RING_SIZE`` is now 14. A     ``ring_min``, kept
       (``RING_SIZE`` 13) sends one frame of               4096-unit reservation leaves only half of   out of the sign-off
       1000 units a period. Every slice starts             a 2^13 ring as a start range, while in a    list (a write of 13
       at or below unit 4096, and a wrap to unit           2^14 ring starts reach unit 12288. A        reads 14, two wraps
       0 needs the oldest live frame to start              write below 14 is stored as 14. The wrap    of a 2^14 ring)
       above unit 4096, which never holds. Once            rule is unchanged.
       the write pointer passes unit 4096, every
       new frame is dropped and the flow repeats
       its last frame.
S8     One-beat frames of 24 flows in turn at      medium  No change. The ingress figure is stated     ``tiny``, kept out
       the full rx rate enter at 47 beats per              for frames of 24 beats (768 bytes) or       of the sign-off
       1000 rx cycles, and of one flow at 97.              more on average, and a coded frame of a     list, fails
       Each frame becomes READY only at its own            flow at 1 Gb/s and 60 Hz holds about
       flow's visit, once in 32 core cycles, and           2 MB. Taking more than one frame a visit
       the frames behind it wait in order.                 would change the completion order that
                                                           the specification states.
S9     Two flows with one-slice frames that tick   high    The reader is told of a tick only when      ``collide``, held
       2 or 3 cycles apart. The second tick finds          bank 0 was claimed and the index made the   responses 120 ns
       the send queue busy, so bank 0 is not               tick read. Any other send reads slice 0     and 2 us before
       claimed and no tick read is made, but the           through the walk.                           the tick
       reader still takes the last tick read's
       entry as its own and sends the other
       flow's first slice.
S10    The rtl check of run ``pass4`` leaves       low     Byte 0 of every beat is valid, so           every bench run;
       ``tx_tkeep[0]`` and 30 reader registers             ``tx_tkeep[0]`` is tied high and only bits  the rtl check is
       unproved. Synthesis drops the flops of              31 to 1 are stored. The first mark of the   not yet run
       ``out_keep[0][0]`` and ``out_keep[1][0]``,          tick tag, always 1, is a constant in the
       which hold 1 after their first load, but            same way.
       the proof starts from any state, where
       they can hold 0.
S11    In run ``pass4``, 16 pins at SS exceed the  medium  Beats alternate between the banks, so each  assertion in
       320 ps slew limit after the threshold swap          group of four byte lanes takes its own      ``u_reader`` in
       ECO, all loads of one repair buffer                 copy of the landing beat's bank, 8 flops    every bench run,
       (BUFx24, 146 pins) in the reader, on a net          that toggle with ``load_ptr``. Each copy    placed fan-out
       not traced back to the RTL. The largest             drives 32 data bits.
       select of the reader, the bank select of
       its output entries, drives all 256 data
       bits from one flop.
S12    In run ``pass4`` the send queue head        medium  The scheduler keeps a second head register  assertion in
       ``sq_flow`` drives the scheduler's visit            with the same input and enable, and only    ``u_sched`` in
       compare, the reader and the slot table              the reader and the slot table view load     every bench run,
       view. Its wire to the reader's walk start           it. It has a reset so that synthesis keeps  placed timing
       loses 95 ps after routing, and setup                both flops. The timing of the send handoff
       misses by 66.7 ps on ``walk_busy`` and              is unchanged. The copy still feeds the
       ``tick_tag``.                                       24-way slot select and the slice select,
                                                           so only the visit compare loads leave the
                                                           net, and the placed slack of both
                                                           endpoints fell (table below).
S13    In run ``pass4`` the VSS drop is 3.107% at  medium  M7 straps stand every 10.8 um instead of    tree-stage drop
       the flow-context macro ``u_ctx_a``, whose           21.6 um, and the M7 and M9 columns are      map, signoff ir
       current runs about 10 um along three M6             shifted so that a VSS and VDD pair crosses  on the next
       straps to an M7 column 21.6 um away (drop           each flow-context macro. The M9 supply      routed pass
       map, runs/ir_grid.rst).                             pins move 8.6 um east with them.
S14    The tree stage spends its hold buffer       medium  After the tree each chain is reordered by   ``hold-classes``,
       share on scan hops (7,952 of 18,508                 clock-tree leaf, ends and the lockup        ``scan-shift``,
       buffers), because a hop at FF has only 15           latch kept, and scan inputs are repaired    signoff hold at
       to 25 ps of hold slack against a 22 ps              to 10 ps after every other endpoint is      FF on the next
       margin even on one leaf.                            repaired to 22 ps. 2,107 hops still join    routed pass
                                                           two leaves, and the loss from the tree
                                                           stage to routed FF was 11 to 20 ps in the
                                                           earlier passes, so 10 ps is not yet shown
                                                           to hold for them.
S15    The plan's clock trunk on M6 and M7 with    low     The trunk was built and taken out again     ``clock-report``
       double width and spacing cannot be drawn:           (runs/clock_entry.rst). The tree builder    on the next
       twice the width is not a legal M6 or M7             roots the core tree at the middle of the    routed pass
       width of the kit, no layer range holds one          registers, so a trunk to that point only
       net in the global router, and the trunk             adds wire. Core insertion stays open.
       made core insertion 35 ps later at the
       tree stage.
S16    In run ``pass5``, 13 pins at FF exceed the  medium  The read pointer of the address queue has   assertion in
       320 ps slew limit, all loads of one repair          three copies, one for each third of the     ``u_writer`` in
       buffer (BUFx10, 101 pins) on bit 1 of the           39-bit entry. Each copy counts from its     every bench run,
       writer's address queue read pointer                 own output with the same clear and pop, so  electrical check
       ``aw_head``, which selects all 35 address           synthesis keeps all three. An assertion     on the next
       bits and the 4 length bits of the entry.            compares the copies.                        routed pass
S17    In run ``pass5`` the OCC control flops      medium  Each PLL clock port drives one BUFx12 SLVT  signoff clocks and
       hang on the ``core_clk`` and ``rx_clk``             beside its pin, which drives the OCC flops  electrical, OCC
       port nets with no buffer, and one clock             and the OCC clock gate. Each SRAM clock     simulation on the
       pin reads 83.7 ps of slew at TT, on a               pin gets a buffer of its own beside the     next routed pass
       ``cfg_clk`` leaf that also drives a flow-           nearest leaf driver of its clock, fed from
       context macro's clock pin.                          that driver's input.
S18    Core insertion misses 350 ps at SS in       medium  Clock nets that drive no register or macro  ``clock-report``
       every mode (375.8 ps, run ``pass5``), and           clock pin (the tree above its leaves, the   on the next
       rx in shift (369.2 ps). The tree is                 port nets and the ``scan_clk`` chains) are  routed pass
       routed on M4 and M5 at about 20 ohm/um.             routed on M6 and M7, whose resistance is
                                                           about 60% of M4 and M5. Leaf nets keep the
                                                           signal layers. The ``scan_clk`` chain
                                                           buffers stand 100 um apart instead of 70.
S19    Scan hops between two tree leaves are       low     Hops whose two flops share a leaf are       signoff hold at
       repaired to 10 ps of hold at the tree               repaired to 10 ps, and every other scan     FF on the next
       stage, which is not shown to cover the              input (between leaves, from a lockup latch  routed pass
       skew that routing adds between leaves               or from a ``scan_in`` port) to the full
       (S14).                                              22 ps margin.
S20    In run ``pass6``, 97 pins at SS, 97 at TT   medium  The low index bits of the read-ahead        assertion in
       and 125 at FF exceed the 320 ps slew                select have one copy for each quarter of    ``u_reader`` in
       limit, on three repair-buffer nets behind           the 128 burst records (four copies of 5     every bench run,
       ``u_reader.ahead_ptr`` and                          bits), and the frame index one for each     electrical check on
       ``ahead_frame_ptr``, which select every             half of the 32 frame records (two copies    the next routed
       record of the burst and frame record                of 4 bits). The top bits of ``ahead_ptr``   pass
       arrays (bits 0 and 1 of ``ahead_ptr`` feed          and ``ahead_frame_ptr`` pick the group.
       about 770 and 1,540 mux selects).                   Each copy counts from its own output, and
                                                           an assertion compares the copies with the
                                                           pointers. Bit 1 of each record copy still
                                                           feeds about 390 selects. The other 13 pins
                                                           at SS (24 at TT, 47 at FF) are loads of a
                                                           repair net on the core reset to
                                                           ``u_slots``, which this fix does not
                                                           change; the slew repair after global
                                                           route (flow/grt_post.tcl) serves it.
S21    Core insertion still misses 350 ps at SS    low     After the tree, each buffer of the core     ``clock-report`` on
       in func and capture (356.9 ps, run                  tree whose output drives only buffers, at   the next routed
       ``pass6``). A BUFx12 stage above the                least three of them, becomes a BUFx24       pass
       leaves drives 16 buffers (48 fF) with 57            (flow/clock_upsize.tcl). Leaf buffers and
       ps of output slew.                                  stages of one or two loads keep BUFx12. On
                                                           the tree of ``pass6`` this swaps 88 BUFx12
                                                           SLVT buffers and no buffer of rx, of the
                                                           ``scan_clk`` chains, of the OCC or of an
                                                           SRAM clock pin.
S22    Core insertion 364.6 ps at SS in func       low     Before global routing (flow/grt_pre.tcl),   ``clock-report`` on
       and capture on passes 7 and 8. Global               a register more than 20 um from its leaf    run ``pass9``
       routing set aside the rule of the                   buffer moves to the nearest leaf buffer of
       south-east level-2 net (GRT-0273, one               its clock, when that one is within 20 um
       overflow in the gcell of a load buffer's            and at most half as far (four core
       pin) and routed it on M4 and M5 (244 um),           registers on the tree of pass 8). A trial
       where every other net above the leaves              global route then reads its congestion
       lies on M6 and M7; and the latest                   reports, and a clock buffer or inverter
       register hung on a leaf buffer 40 um                in a gcell that a clock net cannot clear
       away, across a read-buffer macro.                   moves to the middle of its cell of the
                                                           power grid, between the M5 strap pairs
                                                           and the M6 straps, for up to three
                                                           rounds.
S23    After S22, core insertion 351.0 ps at SS    low     A clock ECO on the filled database (``make  ``clock-report`` and
       (``pass9``): every register over the                eco-clock``, flow/eco_clock.tcl) makes      signoff slack on
       limit hangs below a BUFx12 that drives 18           BUFx24 each BUFx12 tree stage with three    runs ``pass9`` and
       leaf buffers and one dummy load, which              or more buffer loads and dummy loads        ``pass10``
       the S21 rule passes over. Hold in                   directly above a register later than 347
       capture at FF -0.67 ps on                           ps at SS, legalizes, routes the touched
       ``reg_wdata[27]`` with every cell of its            nets again and refills. On ``pass9`` its
       path already RVT.                                   detailed route stopped with DRT-1231 on an
                                                           untouched scan input pin. Since
                                                           ``pass10`` the nets of abutting cells are
                                                           routed again too, a pin named in DRT-1231
                                                           has its net routed again in a new attempt
                                                           (three at most), and the ECO runs in the
                                                           final stage ahead of the threshold swaps:
                                                           348.5 ps on ``pass10``. A register that
                                                           ends a path still under the hold margin
                                                           after the hold rounds is swapped LVT to
                                                           RVT and timed in every mode and corner
                                                           (flow/eco_fast.tcl).
S24    Core insertion 408.9 ps and skew 111.0 ps   medium  A core tree stage with 20 or more stage     ``clock-report`` on
       at SS in func on the routed trial                   loads is split into four copies at its      run ``pass12``
       ``pass11`` (signoff's extracted SS                  place, each driving a quarter of its loads
       parasitics). A quadrant stage of the core           (flow/clock_upsize.tcl). At global route
       tree drove 32 stages and 109 fF, and its            the core registers then lay at 338.9 ps on
       net took 124 ps to the far stages.                  average and 379.4 ps at the latest,
                                                           against 364.8 and 395.9 ps with a level of
                                                           four buffers below the stage
                                                           (runs/pass12.rst).
S25    ``mem_wdata`` missed setup by up to 46 ps   medium  After global placement the data entries     signoff slack on
       at global route: with clock gates in place          and the cells on their way to their pins    run ``pass12``
       of their load multiplexers, the writer's            are moved to the pins' x inside the south
       512 data entries were placed 150 um north           edge, and the select's buffers to the
       of their pins, and the select                       middle of their loads
       ``u_writer.out_read`` ran north and back.           (flow/global_place_post.tcl, spec
                                                           section Pins).
S26    On the gated tree the watched clock gates   medium  The core root buffer and the first          ``make occ-sim`` on
       passed capture pulses 496 to 500 ps high            branching stage are inverters (INVx8,       run ``pass12``
       at SS in the OCC simulation, over the               CKINVDCx20), so the trunk between them
       494.1 ps of its window: every SLVT buffer           carries the inverted clock and the
       of the tree is slower falling than rising           mismatch cancels (timer at a gate output:
       (3 to 3.5 ps).                                      473.3 ps against 491.1 ps).
S27    The final stage's ECO sessions read the     low     flow/eco_load.tcl sources                   signoff slack in
       shift SDC without holding the clock gates           flow/clock_gate_case.tcl after the mode     shift on run
       open, so OpenSTA left the registers behind          SDC, as the other flow sessions do.         ``pass12``
       the gates unclocked there and the swap
       checks did not time them in shift.
S28    After the swap ECO, hold -0.72 ps at FF in  low     An endpoint still under the hold margin     signoff slack on
       every mode on one scan hop, from                    then gets an RVT launching register         run ``pass12``,
       ``u_reader.gen_page[28]`` to the SI pin of          (flow/eco_fast.tcl, commit 23bdc5b): +2.2   final stage of
       the moved writer entry                              ps, setup +14.9 ps unchanged.               23bdc5b
       ``u_writer.out_data[367]``, with its
       path's cells and its capturing register
       already RVT (pass 12).
S29    Two V1.S.2 markers (V1 corner to corner)    medium  Gate leaves are cut until an ICGx5 drives   signoff drc on run
       inside ICGx8DC gate copies, whose pins lie          them (load under 12 fF), so no DC gate      ``pass13``: clean
       on M2 over V1 cuts of their own (pass 12).          is used (flow/clock_leaves.tcl); the        (134 windows)
                                                           stages above the leaves are BUFx12f.
S30    With 1,391 leaf drivers the tree builder    medium  A two-load tree stage on a net of four or   tree stage of run
       put 64 stages of fanout two below the               more stage loads is taken out, and the      ``pass13``: latest
       quadrant stages, which then drove 16 loads          quadrant stages split into copies again     391.3 ps, mean
       each and were not split: core mean 374.7            (flow/clock_upsize.tcl).                    351.6 ps
       ps, latest 418.1 ps at the tree stage.
S31    Global routing built the clock stage        medium  A routing alpha of 0.95 on every clock      clock report of run
       nets as trees of least wire: the net of             net whose loads are all tree buffers        ``pass14``: latest
       clkbuf_2_2_0_core_clock_copy2 reached a             (flow/grt_pre.tcl), so their trees run      361.0 ps, skew
       load 65 um away over about 150 um, 60 ps            close to shortest paths from the driver.    80.9 ps at SS
       after the copy, and held the latest core
       registers (367.8 ps at SS, pass 13).
S32    The final stage's hold sessions ran at      low     A hold swap session for each mode at SS     signoff slack on
       FF only, and shift missed hold at SS by             as well as FF (flow/eco_fast.tcl, target    run ``pass14``
       1.26 ps on the routed pass 14.                      eco-swaps): one input buffer to RVT, +9.5
                                                           ps.
S33    The shift session at global route of pass   medium  The final stage moves each hold cell whose  signoff slack on
       15 put an HB4xp67 after the mem_awready             farthest load lies over 40 um away beside   run ``pass15``
       port, 55.8 um from its load, for 17.9 ps            that load and routes the touched nets
       of hold at FF on the port path to the               again (flow/eco_hold_move.tcl). Setup at
       mem_awaddr gate enables. Driving the wire           SS before the swaps -8.7 ps, and no mode
       it took 160 ps at SS, and func missed               needed a hold swap after the move.
       setup by 48 ps at the global-route
       estimate. The session times only shift.
S34    On the routed pass 15 four register clock   medium  Each leaf buffer is sized for its load,     signoff clocks on
       pins on core_clock_leaf_17 read 66.3 ps of          its Liberty clock pin caps plus 0.164 fF a  run ``pass16``
       slew at TT against 60 ps                            micron of width and height and 0.076 fF a
       (u_index.bank_addr[1][5] the worst). The            pin (the fit to pass 15's extracted leaf
       leaf, a BUFx3 sized for its 12 flops,               nets), as the buffer whose SS delay at
       drives four of them 25.5 um east of it,             that load comes closest to a full BUFx6f
       within the 40 um diameter that the leaf             leaf's (flow/clock_leaves.tcl).
       rule allows, on 12.3 fF of extracted wire.
S35    On the trial tree of this RTL, global       medium  Global route repairs setup again on its     global route of run
       route read -48.7 ps of setup at SS after            own parasitics, to 10 ps, LVT first and     ``pass16``
       +30.3 ps at the tree stage (pass 15: -14.4          SLVT swaps after, before the hold sessions
       ps). The writer's paths from                        (flow/grt_post.tcl). The trial then read
       u_writer.bypass were launched 89 ps after           +10.3 ps, and +10.4 ps after the hold
       their capture registers at the                      sessions.
       global-route estimate, and the tree stage
       had repaired them on the placement
       estimate, whose clock arrivals differ by
       branch.
S36    The final stage of pass 16 left hold at     medium  The final stage lists every LVT cell that   signoff slack on
       -0.3 ps at FF in shift on                           drives a loaded clock net as a candidate    run ``pass16``
       u_regs.wdata_q[19], whose path from                 SLVT swap, timed in every mode and corner
       reg_wdata[19] was RVT throughout after the          with the others (flow/eco.tcl). The cfg
       hold swaps. Its capture clock passed                and ref multiplexers took it, and hold in
       u_cfg_clock_mux.u_mux, an AO22x2 LVT from           shift at FF read +2.1 ps.
       synthesis that took 32.9 ps there, while
       the tree stage gives the OCC multiplexers
       SLVT.
S37    On the routed pass 16 the core registers    medium  The final stage gives each core leaf        ``clock-report`` on
       came from 269.9 to 355.3 ps at SS in func,          driver whose registers all come more than   run ``pass16``
       85.3 ps of skew against 80, the earliest            76 ps before the latest the LVT or RVT
       behind ICGx2 copies of one flop and BUFx2           twin of its SLVT cell, keeping none that
       leaves near the root, which the tree                clocks a register within 2 ps of the
       builder balances by their inputs alone.             latest (flow/eco.tcl, and make
                                                           leaf-balance as a what-if report).
S38    On the routed pass 17 the final stage       medium  The lookup escapes the brackets of the      signoff electrical
       stopped in its FF session of func: the one          instance name (flow/eco_fast.tcl). The      on run ``pass17``
       data pin over the slew limit,                       final stage then runs the load split of
       u_reader.bq_addr[4]$_DFF_P_/D, was named            flow/eco_slew.tcl after the swaps, with
       with bare bus brackets, and the database            each buffer halfway between the driver and
       lookup found no net. The net, from                  its load group, and routes the touched
       place11771 (BUFx5) 142 um away to three             nets again.
       loads, stayed 54 ps over the 320 ps limit
       after the swaps, which cannot mend a slow
       wire.
G1     The gate wrapper fixes ICGx2_ASAP7_75t_L,   high    The tree stage gives each gate and each of  clock-report at the
       which the flow neither resizes nor swaps.           its copies the SLVT gate cell that suits    tree stage and
       At a leaf load of 16 fF it is 29 ps slower          its load, and a gate stands in the place    global route (runs/
       than a BUFx12 SLVT leaf at SS, so the               of a leaf buffer (spec, Clock gates).       clock_tree_power.rs
       latest register of pass10 (348.5 ps, now                                                        t)
       behind u_reader.gen_entry[3].u_gate) would
       reach about 379 ps.
G2     ICGx2_L reaches the 60 ps clock pin slew    high    A bank larger than one leaf is served by    signoff clocks,
       limit at TT at 15.5 fF, while one reader            copies of its gate, each with a bounded     clock-report
       output entry has 296 flops (136 fF of               load.
       pins).
G3     eco_clock_pick stops (invalid command name  medium  The clock ECO leaves the final stage; the   Makefile since
       NULL) when a gate drives a late register.           insertion margin comes from the tree.       commit fca739c
G4     The SRAM clock buffers of cts_post may      medium  Each SRAM clock buffer is placed beside     tree stage log of
       hang a macro clock pin on a leaf net that           the nearest buffer leaf, never a gate       ``pass11``: all 18
       a gate drives, so the macro is clocked              leaf.                                       beside buffer
       only when that bank loads.                                                                      leaves
G5     207 gate enables carry the core reset,      medium  Timed at the tree stage and global route    slack at SS after
       whose fan-out was the worst path of pass2,          and repaired with the stage's setup         the tree and after
       and a gate endpoint has 55 to 65 ps less            margin.                                     routing
       time than the data pin it replaces.
G6     The enables of the writer's address queue   medium  Kept; the spec gives their budget (about    signoff slack,
       read pointer and mem_awaddr take                    450 ps of the port's 533 ps).               mem_awready to the
       mem_awready from the port.                                                                      gate
G7     Port registers of mem_* and tx_* split      medium  Gate cells sized so that a gate leaf and a  signoff clocks
       between gate leaves and buffer leaves,              buffer leaf have the same delay (G1).
       which puts the 30 ps window of the clocks
       check at risk.
G8     Gating alone is estimated at about 44 mW    medium  Leaf stage sized for power and dummy loads  signoff power and
       of standard-cell power against the goal of          removed (runs/clock_tree_power.rst).        goals
       41 mW.
G9     A gate leaf about 10 ps later than a        medium  G1's sizing, and hold repaired at global    hold at FF in every
       buffer leaf at FF takes that much hold              route in every mode.                        mode, make hold-
       from copies into gated banks (wq_wp to                                                          classes
       row_wp, push data to reader entries) and
       from scan hops into gated flops.
G10    No netlist simulation takes a gated clock   medium  The OCC simulation also watches one gate    make occ-sim
       through shift, capture and back to shift.           of each gated unit and one on cfg_clk.
G11    The TLL stage 1 and 2 registers now load    low     Valid-gated stages are read only behind     bench, signoff rtl
       only when their valid bit is set, and               their valid bit, so no port changes (spec,  and equiv
       seen1 has no default out of view; the               Clock gates).
       reader's record fields load during reset.
G12    The spec kept every crossing register       low     The spec names only the crossing list's     signoff crossings
       ungated, while u_time.core_time and the             sources and the synchronizer stages.
       core side of the register handshake are
       gated.
G13    A duty counted in core cycles does not fit  low     A bank's duty counts its own clock's        none needed
       the banks on cfg_clk.                               cycles.
G14    In RTL with scan_en high the gated banks    low     The spec says that RTL in shift is not a    make scan-shift
       load on every edge, where 1.0 held them.            model of the block; the netlist shifts its
                                                           chains.
G15    An unpacked array with one gated clock per  high    Such arrays are packed, or written through  synthesis, signoff
       entry becomes a memory with several write           a concatenation, so that they map to        size
       clocks, which synthesis leaves unmapped.            flops.
T1     One flow with a 20 us output period and     medium  Loop states NONE, ONE, PROVISIONAL and      ``r_tick_tb`` runs
       guard band 0, frames complete 4 us before           LOCKED. A frame steps outside P / 4 in      ``skip``,
       each tick. The source skips frame 4 and             PROVISIONAL, and in LOCKED when late by     ``early``,
       completes frame 6 300 ns late. Frame 5              more than P / 2 or early by more than       ``first`` and
       steps and takes P = s - F = 40 us, frame 6          P / 4. A late step in LOCKED keeps P, and   ``period``
       is filtered to 17.2 us after its                    every other step takes P = s - F (spec,
       completion, tick 6 repeats frame 5 and              Eligibility and the TLL). The states
       frame 6 is dropped at tick 7.                       before the lock and their bounds are now
                                                           those of T6.
T2     24 flows at a 40 us period, each with a     medium  The realigning visit stores its core copy   ``rst_cfg_ref``
       SENT frame, tick 150 + 250 i ns after               in the flow's ring row, the divider
       ``ref_rst_n`` rises from 110 ns of reset.           rebuilds the visit time from it, and the
       The divider took the core copy when it              first tick after a realignment is made
       started a flow, so flows queued behind              however late, at most 128 J + 160 core
       others were aligned after a later core              cycles after the visit (spec,
       copy, and flows 0 and 1 lost their ticks            Realignment). Abandoned divisions are
       (22 sends instead of 24).                           covered by T5.
T3     Flow 9 at 20 us, frames 4 us before each    medium  The early step bound in LOCKED is P / 4,    ``r_tick_tb`` runs
       tick. The source skips frames 4, 6 and 8.           and the late bound stays P / 2. Frame 10    ``resume``,
       Frame 5 steps late with P kept, frame 7             steps to P = 20 us and is stamped at its    ``resume_first``
       steps in PROVISIONAL to P = 40 us, and              completion, and frame 11 locks the loop.    and ``jitter``
       frame 9 (e = 0) locks the loop on 40 us.            Early jitter between P / 4 and P / 2 in
       Frame 10, back on cadence, has e = -P / 2,          LOCKED now steps, while a frame 0.2 P
       is filtered and stamped 17.5 us after its           early is still filtered (spec, Eligibility
       completion, tick 10 repeats frame 9 and             and the TLL). Under the rule of T6 the
       frame 10 is dropped at tick 11. After an            runs skip frames 4, 6, 8 and 10
       enable, frames 0, 1, 3 and 5 lose frame 6           (``resume``) and 2, 4 and 6
                                                           (``resume_first``) to lock on 40 us.
       in the same way.
T4     Output period 25 us, guard band 39          low     The spec now gives the response to each     ``r_tick_tb`` run
       (4.99 us), frames complete 2 us before              size of period change. Growth by more than  ``period`` for
       each tick, and the source runs at 20 us             32 P / 117 (about 0.27 P) and shrinkage by  growth above P / 2,
       and then at 25 us. Each frame at the new            more than P / 4 are relearned within four   none for smaller
       rate lies within the bound, is filtered             frames. Smaller changes, this case among    changes
       and stamped up to 0.37 P before its                 them, are followed only by the slow
       completion, and every third or fourth               filter, with stamps up to about P / 2
       frame steps late with P kept. P reaches             early and P within 1% after up to 46
       25 us about 30 frames later, the stamps             frames. A faster relearn needs an RTL rule
       swing by about 9 us across the guard band,          that corrects P without a step, and its
       and four frames of frames 18 to 59 are              own review.
       dropped (none with a steady 25 us source).
       The spec says that a growing period is
       relearned within three frames with every
       frame stamped at its completion. The first
       holds only for growth by more than P / 4
       and the second by more than P / 2.
T5     32 flows at 40 us realign together when     low     No RTL change. The spec now gives the       none in the tree
       station time becomes valid, and the latest          bound with abandoned divisions. A division
       first tick is decided 4,128 cycles after            abandoned in its cycle c adds at most c
       its realigning visit, on the bound. Flow 8          rounded up to a multiple of 32 core
       is disabled 60 cycles into its division             cycles, and never more than 128, to every
       and enabled 60 cycles later. The idle               flow that waits during it (spec,
       divider takes the next waiting flow from            Realignment).
       the position of the abort, so flows 2 and
       3 go ahead of flows 9 to 31, and flow 1 is
       decided 4,224 cycles after its visit with
       J = 31, 96 over the bound. Flow 30 does
       the same with flow 5 disabled.
T6     One flow at 20 us, guard band 0, frames 4   medium  Loop states NONE, ONE, PROVISIONAL,         ``r_tick_tb`` runs
       us before each tick, frame 5 complete 6 us          CONFIRMING and LOCKED. Until the loop       ``early_cadence``
       early. Frame 5 steps to P = 14 us, frame 6          locks, every frame takes P = s - F and F =  and
       steps to P = 26 us, and frame 7, back on            s, with bounds of P / 8, and the loop       ``late_after_skip``
       cadence with e = -6 us, is filtered in              locks on the latest gap after two
       PROVISIONAL and stamped 5.25 us after its           successive agreements. LOCKED is unchanged
       completion, so ticks 5 to 8 send 5, 6, 6,           (spec, Eligibility and the TLL).
       8. With frames 1.5 us before each tick,                                                         bench run ``tll``
       frame 4 skipped and frame 5 3 us late,                                                          (flows 5 and 6)
       frames 6 to 8 are stamped up to 2.6 us
       late and ticks 6 to 9 send 5, 6, 7, 9.
T7     After the enable, frames at 0, P, 2P - P /  medium  Mended by T10.                              see T10
       17, 3P, 4P. Frame 3 enters CONFIRMING with
       P = 16/17 P, frame 4 agrees on the bound,
       and the loop locks on 18/17 P. Frames on
       the cadence are then stamped up to 0.19 P
       after their completion, where the spec
       said that one irregular frame misleads
       only the check of the next.
T8     The top-level reference model and the loop  medium  Both models follow the rule of T6.          bench,
       model of ``r_tick_tb`` still follow the                                                         ``r_tick_tb``
       rule before T6, so the bench's pass says
       nothing of the change. Frames at 0, 1,
       2.05 and 3 ms are stamped 2.00625 ms in
       the model and 2.05 ms by the RTL.
T9     The spec omitted the followers of a frame   low     Spec figures corrected, each printed by     ``tll_cases.py``
       late by up to P / 2 in LOCKED (stamped up           scripts/tll_cases.py.
       to 0.072 P late, as before T6), said that
       the growth row locks after three frames
       (two for 0.146 P to 0.169 P), and gave the
       lock after an early second frame as the
       fifth or sixth frame (the fourth to
       sixth).
T10    One flow at 20 us, guard band 0, frames of  medium  The loop keeps Q, the gap that P replaced   ``r_tick_tb`` runs
       two slices 3 us before each tick, frame 3           on entry to CONFIRMING, and locks on the    ``lock_late``,
       1 us later. Frame 3 locks the loop on P =           median of Q, P and the new gap. One frame   ``confirm_early``
       21 us with F 1 us off the cadence, and the          displaced within the agreement bound moves  and ``displaced``,
       filter lags the stamps of frames 4 to 11            two adjacent gaps in opposite directions,   bench run ``tll``
       by up to 3.3 us, so ticks 7 to 11 send 6            so the median is a gap that it left alone.  (flows 7 to 9)
       (a repeat), 7, 8, 9, 10 and frame 11 is             Displaced at the locking frame, it leaves
       dropped. With frames 2.5 us before each             F off by d, and the frames after it are
       tick and frame 2 1 us early, frame 3 locks          stamped at most 7 d / 8 late.
       on the 21 us gap after frame 2 and ticks 7
       to 14 each send the frame before the
       newest.
T11    Locked at 20 us, frame 20 0.3 P early (it   medium  The lock also asks the new gap to agree     ``r_tick_tb`` run
       steps) and frame 21 0.074 P early. The              with Q within P / 8, and a gap apart from   ``step_then_displaced``
       gaps 1.226 P and 1.074 P agree in turn,             Q alone confirms again (Q = P, P = the
       and the median lock of T10 takes 1.074 P            gap). Both cases lock one frame later on
       (21,480 ns); the frames after it are                P. The check sums the registered gap, Q
       stamped up to 0.22 P late, where the rule           and P / 8 in stage 3, beside the median
       before T10 locked on P. After a skip, a             compares.
       late step of 0.2 P and a frame 0.074 P
       late, the median took 0.926 P.
T12    Two successive displaced frames before the  medium  Mended by T15. The lock still takes the     see T15
       lock that leave two equal gaps: after the           equal gaps, since a median of three gaps
       enable, frames 0 and 1 early by 0.125 P             cannot tell two displaced frames that
       and 0.065 P (both within the bound) lock            leave two equal gaps from one displaced
       on 1.06 P, and frame 3 early by 0.216 P             frame at the lock. No stamp lies after its
       (it steps) and frame 4 by 0.108 P lock on           frame's completion, and every tick sends
       1.108 P. Over the review's grid of frame 3          its own frame.
       and 4 displacements, 8,273 of 150,400
       cases lock on a wrong P (17,176 with T10
       alone, 45 with the rule before T10). The
       filter then stamped the frames after them
       up to 0.19 P and 0.24 P late.
T13    Rarer cases of T12's kind. An early step    low     Mended by T15 as for T12, with the stamps   see T15
       of 0.25 P to 0.284 P followed by a frame            at or before completion. The lock's period
       0.112 P to 0.142 P early locks on up to             and timing are as listed.
       1.142 P. A disagreement in CONFIRMING 0.13
       P early leaves Q at 1.13 P, which the lock
       takes when the locking frame is 0.005 P to
       0.13 P late. Of 60,000 random sequences
       with three irregular frames, 15 lock later
       and worse than with T10 alone. With 6%
       jitter the lock comes at frame 3.71 on
       average, against 3.49 before T11.
T14    The top-level reference model and the loop  medium  Both models and the script follow the rule  bench,
       model of ``r_tick_tb`` locked on the                of T11. The README and the RTL comments     ``r_tick_tb``,
       latest gap after T10, so the bench's pass           were brought to it.                         scripts/tll_cases.py
       said nothing of the median (335 of 1,996
       random locks differ), and ``r_tick_tb``
       run ``bound`` failed on the RTL of T10.
       scripts/tll_cases.py modelled the rule
       before T10 and printed figures that the
       spec no longer gave.
T15    One flow at 20 us, guard band 0, frames of  medium  In LOCKED a filtered frame is stamped at s  ``r_tick_tb`` runs
       two slices. Frames 3 us before each tick,           when e < 0 and at the new F otherwise,      ``two_early``,
       frames 0 and 1 2.5 us and 1.3 us earlier:           which then lies at or before s. The         ``step_two_early``,
       the loop locks on 21.2 us, ticks 7 to 14            completion goes to Q, which LOCKED does     ``two_late``,
       each send the frame before the newest and           not read, and a one-bit ring S marks Q as   ``late_then_early``,
       frame 14 is dropped. Frames 4 us before             the stamp. Every other update stamps at s,  bench run ``tll``
       each tick, frame 3 4.32 us and frame 4              so no stamp lies after its frame's          (flows 11 to 14),
       2.16 us earlier: locked on 22.16 us, frame          completion. The filter, the steps and the   ``tll_cases.py``
       9 is dropped. Frames 2 and 3 1.2 us and             lock are unchanged. Over the grid of two
       2.4 us late: locked on 21.2 us, frame 10            successive displacements within P / 8
       is dropped. Frames 2 us before each tick,           (frames k and k + 1, k = 0 to 7, 3,528
       frame 1 0.7 us late and frame 2 0.7 us              cases) no later frame is stamped after its
       early: locked on 20.7 us, frame 13 is               completion, against 111 cases stamped more
       dropped. A period taken too long at the             than the larger displacement after it
       lock by d made the filter stamp later               before.
       frames up to about 3.2 d after their
       completion.
T16    Guard band 5 us, loop locked at 20 us,      medium  None. A rule that never stamps after the    ``r_tick_tb`` run
       frames 0.1 us after the tick less the               completion must stamp an early frame at it  ``guard_early``
       guard band, so each leaves at the next              or before it, so early displacements are
       tick. Frame 20 0.2 us early was filtered            no longer absorbed. The spec states that
       and stamped 0.175 us after its completion,          the guard band must keep the cadence clear
       still after the tick less the guard band.           of the tick less the guard band by more
       It is now stamped at its completion and             than the largest early displacement
       leaves at its own tick, so frame 19 is              expected, and gives the stamps' spread
       dropped and frame 20 repeated. With                 under jitter.
       completions jittered uniformly within j =
       0.05 P and the cadence 0.4 j after the tick
       less the guard band, 803 repeat and drop
       pairs in 3,900 frames against 63 with the
       filtered stamp.
T17    The README's list of weaknesses still gave  low     README brought to the rule.                 README
       the stamps up to 0.19 P and 0.24 P late
       after two displaced frames, which the rule
       of T15 no longer makes.
=====  ==========================================  ======  ==========================================  ===================

==============================================================================
Coverage
==============================================================================

Every finding from DR-1 to DR-20 and S1 to S8 has a testbench run that works
its failing case through the whole block, named above by its ``test``
argument. The ``ring`` run does not reach unit offsets above 2^20, so that
part of DR-3 rests on the long run ``ring_high``, which is kept out of the
sign-off list for its run time, and on the write-side unit bench. The twelve
runs of the sign-off list pass at their own seeds in the sign-off bench check,
which gives the result of record. Runs at other seeds were not repeated after
the three RTL changes that followed the freeze, except ``workload`` at seeds 1
to 6. The
``workload`` run gives ``rx_beat_permille`` 1000 at a read latency of 150 core
cycles. Its ``tx_beat_permille`` read 999 with 24 flows (998 before that),
from seven idle cycles in the first busy period, which one flow of one-beat
slices opens. The walk's read of slice 1 reached the address port about 6
cycles after the tick's read of slice 0 (5 idle cycles), and at the switch to
the next flow's send the scheduler waited for that flow's visit to end (2
idle cycles). The egress now starts a busy period only with 8 beats or a
whole frame buffered, and the figure is 1000 at seeds 1 to 6. The idle cycles
move ahead of the first beat, so each busy period ends 5 to 8 ns later
than before. Its ``tick_read_cycles`` of 7 is an upper bound taken at
the ports, which includes part of the wait for the flow's visit, and the
pipeline itself takes 5 edges.

The first placement (run ``place_first``) shows the index band of DR-4 in
place, and its floorplan check finds the shared ref and cfg chain of DR-21.
The same check failed there on the balance of the core and rx chains (10.7%
against 10%), which DR-21 does not cover. A later legal placement, not yet
recorded as a run, passed it at 6.5%, and the stitch of run ``pass2``
reports 2.0%. On the routed design of run ``pass2`` the floorplan check
passes with chains of 1,310 or 1,311 core registers, 1,285 rx registers and
the shared chain of 366, and the scan shift simulation passes all 16 chains,
the shared chain with its lockup latch included. The crossings check of the
same run found the first stage of a synchronizer ahead of that lockup latch,
and the stitch now ends the ref part on another register, which has not been
through layout.

DR-22 is settled by the first synthesis (run ``synth_flows``), whose cell
count was above 50,000 at every value, so the rule gave 24 flows, the case
that the finding describes. For DR-12, the grid check of sign-off passes on
the routed design of run ``pass2``, and the static drop check passes on VDD
and misses on VSS, with 3.124% at the flow-context macro ``u_sched.u_ctx_a``
against 3%. The macro power in the drop check rests on typical-only views,
so the drop is an estimate. DR-12 stays open on that figure.

DR-5 is open. A trial of the core clock trunk and tree at placement (run
``insertion_trial``) missed the 350 ps insertion limit, because the trunk
alone takes far more than its share of the budget. The passes to layout
build the stock tree on the nets behind the OCC multiplexers, with SLVT
BUFx12 buffers and buffered ``scan_clk``, and without the trunk. The
project's clock report on the routed design of run ``pass2``, with extracted
parasitics and propagated clocks, gives the following insertion delay and
skew against the limits of 350 ps and 80 ps.

=======  ========================  ========================  =======================
Mode     ``core_clk`` SS, FF, TT   ``rx_clk`` SS, FF, TT     Skew SS, core and rx
=======  ========================  ========================  =======================
func     382, 260, 302 ps          218, 135, 163 ps          72, 29 ps
shift    374, 257, 298 ps          370, 249, 291 ps          72, 29 ps
capture  382, 260, 302 ps          218, 135, 163 ps          72, 29 ps
=======  ========================  ========================  =======================

Skew meets its limit in every mode and corner. The core clock misses the
insertion limit at SS in every mode, by 24 to 32 ps, and ``rx_clk`` misses it
in shift by 20 ps. In pass 1 the core clock had 595 ps and 103 ps of skew.
DR-5 stays open.

S6 is decided without a change to the design. The ``drops`` run sends a frame
of 65 slices and checks that it is dropped, counted once in
``CNT_FRAMES_DROPPED`` and never sent, and that the flow's later frames are
stored. The ``errors`` run sends a 65th slice on every flow, and a slice of
8195 beats, the other way in which a frame can exceed the limit.

S7 is fixed by a change of the specification, which raises the smallest ring
size to 2^14 units. The ``ring_min`` run reads ``RING_SIZE`` 14 after reset and
after a write of 13, then sends a slice of 8191 beats from unit 12288 and
frames across two wraps of a 2^14 ring, each of which must be sent at its
tick. It passes with the smallest ring size of 14 and fails, with 803 check
failures, on the RTL with the old minimum of 13.

S8 is decided without a change to the design. Its run ``tiny`` stays listed as
a miss of the requirement's ingress rate for frames shorter than 24 beats.

S10 to S15 were reviewed against the requirements by working cases through
each change. No functional fault was found in S10 to S12: the lane copies of
S11 and the head copy of S12 share the reset and enable of the registers they
stand for, and the tie of S10 holds for every beat, since the ingress rejects
a last beat without byte 0. Two open points remain. The 146-pin net of S11 was
not traced to the RTL, and the ``meta`` array of the reader fits the loads of
that net as well as the output data select does, so S11 is judged only by the
electrical check of the next routed pass. S12 does not remove the slot select
from the walk start path, so its routed setup decides whether a registered
view of the head flow's row is needed.

The fifth pass to GDS (runs/pass5.rst) settled four of these rows. The rtl
check passes with no pending row (S10). No data pin exceeds the slew limit at
SS or TT, and the 13 pins over it at FF load a writer net, not the reader's
(S11). The walk start path of S12 is still the worst before the ECO, at
-42.9 ps against -66.7 ps in pass 4, and the ECO meets it with threshold
swaps. The static drop is 1.91% (S13), and the worst routed hold at FF is
+3.9 ps, on a scan input (S14).

S10 to S12 change the RTL without a change of behaviour at the ports. With
all three, the sign-off bench passes 19 of 19 items, and the mutants check
catches 29 of 30 mutants of the whole draw and 17 of 20 of the control draw.
The new registers moved the draw, whose control part now holds a mutant that
leaves ``row_send`` of ``u_slots`` out of the core reset, and no bench run
catches it. After synthesis both head registers and all 8 lane copies remain,
and no flop stands for byte 0 of ``out_keep`` or for the first mark of the
tick tag. The rtl check has not been run on the changes, since it needs a
routed database.

A legal placement of the three changes (``make place NUM_CORES=4``) was timed
at SS in the func mode, with ideal clocks and placement parasitics, against
a placement of the RTL before them that was made and timed the same way. The
following table gives the figures.

==================================  ======================  =========================
Figure                              Before                  After
==================================  ======================  =========================
worst ``core_clk`` setup slack      -22.3 ps, ``u_writer``  -66.4 ps, ``u_tll``
``walk_busy`` setup slack           +45.3 ps                +23.0 ps
tick tag setup slack                +48.5 ps                +21.5 ps
largest load count in ``u_reader``  158 (bank select)       112 (``ahead_frame_ptr``)
cells at synthesis                  95,970                  96,179
==================================  ======================  =========================

The worst path after the change starts at ``u_tll.ring_f``, whose logic did
not change, on a flop that drives 19 fF before its first buffer. The walk
start path of S12 still runs through the decode of the slot table view, which
the reader's copy feeds, and its buffers moved with the placement. No reader
pin other than a scan input exceeds 320 ps at placement in either case, so
S11 and S12 can only be judged after routing, which has not been run.

S16 to S19 were reviewed against the requirements by working cases through
each change, with a Yosys run of the writer, the sign-off bench runs, the
``w_side_tb`` unit bench and a fault planted in one pointer copy. The three
read pointer copies of S16 are cleared and advanced together, so each equals
the single pointer in every cycle after reset, and synthesis keeps all nine
flops. No bench run varies address bits 39 to 27 within the queue, so a fault
in the copy for those bits passed all twelve sign-off runs. The assertion
that compares the copies was added for that reason. The port buffers of S17
carry the OCC control flops and the OCC clock gate together, so the gate's
enable still comes from flops on its own clock net and the pulse sequence is
unchanged, at a cost of about 7 ps of core insertion at SS. The 25 fF clock
pin of an SRAM is about the load of a leaf, so a macro on its own buffer is
clocked within a few picoseconds of the registers beside it. No clock gate
lies below a tree root, and a macro whose nearest leaf has no buffer driver
stays on that net, which the tree stage log shows. The clock layer range of
S18 binds only clock nets that drive no register or macro clock pin, which
the first text of that row overstated. The power straps take about 13% of the
M6 tracks and 11% of the M7 tracks, and the keep-out blocks both layers as
before, so no floorplan or grid rule is broken. Each clock pin on M4 or M5
now needs a via stack to M6, two of them next to the keep-out, which only
detailed routing can show. A hop of S19 counts as one leaf only when both
flops have their clock pins on one net, found by walking back through
buffers and inverters to the first cell with a clock pin. Hops from the
lockup latch or a ``scan_in`` port, and any hop that the walk cannot resolve,
take the full margin. The OCC netlist simulation, the gating check and the
routed hold at FF were not part of that reading and come from the sixth pass.

S20 and S21 were reviewed against the requirements by working cases through
each change, with a Yosys run of the reader, the sign-off design and bench
checks before and after a fault planted in one frame select copy, reads of the
synthesized, placed and routed databases of ``pass6`` and of the first
placement with the copies, and the selection of S21 applied to the tree
database of ``pass6`` without legalization. Every select copy of S20 is
cleared with its pointer and advances under the same ``ahead_fill`` and frame
end conditions, so it equals the low bits of that pointer in every cycle after
reset, and the records read ahead are those of the single select. Synthesis
keeps all 20 record and 8 frame select flops. With one frame select copy held
still, the assertion on the frame copies stopped all twelve sign-off runs. Of
the pins over the slew limit in ``pass6``, 13 at SS and 47 at FF are loads of
a repair net on the core reset to the slot table, which the first text of S20
and of the sixth pass placed behind the reader selects. Bit 1 of each record
copy still drives 387 pins, against 1,541 for bit 1 of ``ahead_ptr``. At
placement the largest repair net behind a copy has 94 loads (135 behind the
single select) and the longest spans 47 um (71 um), so only the routed pass
can show the slew. The selection of S21 swaps 88 BUFx12 SLVT buffers of the
core tree of ``pass6`` (the root, the four second-level stages and 83 stages
above the leaves). The LVT repeater between the OCC multiplexer and the root
has one load and is kept. No clock gate lies below the OCC, and a BUFx24 has
the pins A and Y of the BUFx12. The tree holds only SLVT buffers, so the SLVT
share does not change. The swap leaves 95 overlaps and 11 cells outside their
rows, and timing repair runs on that placement before the legalization at the
end of the tree stage. From the Liberty tables at SS, the 88 swaps add about
0.5 mW of clock power and 18 um2 of cell area. Layout, the mutant run and the
OCC simulation were not run, and the 342.8 ps core insertion of S21 rests on
the swap applied to the routed ``pass6`` database without legalization or new
routing.

Two changes came after that reading and were not part of it. The tree
script also swaps every LVT or RVT buffer of the core tree for its SLVT twin,
which takes in the LVT repeater between the OCC multiplexer and the root (46
ps at global route on a trial placement of the copies, 27 ps as SLVT on
``pass6``). And slew is repaired a second time after global route, on its
parasitics with a 20% margin (flow/grt_post.tcl), since the placement
estimate fell short of routed slew on these nets (``pass6``: 359 ps at
global route, 428 ps routed); that repair is also what the reset net of S20
gets.

The seventh pass to GDS (runs/pass7.rst) settled S20 and left S21 open. No
pin of the reader is over the slew limit at any corner, and the only slew
miss of the routed design, on a 103-load repair net of the slot table at FF,
was mended by threshold swaps in the final stage. Core insertion at SS is
364.6 ps in func and capture and 354.0 ps in shift, against 356.9 ps and
346.2 ps in pass 6, so the BUFx24 stages of S21 did not give on the routed
design what the swap gave on the routed database of pass 6 without new
routing (342.8 ps). The latest registers hang below the level-2 buffer of
the south-east quadrant, whose net reaches loads up to 90 um away at the
south edge; global routing logged that it set the net's non-default rule
aside (GRT-0273); the net keeps the rule in the database, but global routing
had also moved it to M4 and M5, which the reading behind S22 found later.
The miss stands in signoff/pending.

S22 was worked out on the routed database, route guides and DEF of
``pass8`` and on trial global routes of its global-route database, with
OpenSTA sessions that grouped each register's late arrival at SS by the
level-2 buffer above it. The level-2 net of the south-east quadrant was the
only net above the leaves with most of its wire below M6, and its overflow
sat at a crossing of the M5 and M6 power straps; moved away from it, the
load buffer let the net route on M6 and M7. The leaf rule moves four
registers, whose hold and setup are then repaired at global route in the
functional mode and by the final stage's swaps in every mode, like any other
register. Scan order is not changed by it: the chains stay in the order of
the tree stage, so a hop of S19 counted as one leaf may now cross two
leaves, with only the global-route and final-stage repairs behind it. The
ninth pass (runs/pass9.rst) applied S22; its results are given there.

S23 was judged on the routed database of ``pass9`` in an OpenSTA session
that swapped the BUFx12 above the latest registers to a BUFx24 without new
routing (347.6 ps). Its detailed route stopped with DRT-1231 on pass 9 on the
scan input of ``u_reader.r_index[6]``, a register that the ECO had not
moved. The tenth pass (runs/pass10.rst) ran the ECO in the final stage: its
first attempt stopped on the same pin, and the second, with that pin's net
routed again too, ended with no violation. Core insertion at SS is then
348.5 ps in func and capture and 337.9 ps in shift, with the latest register
in the north-west quadrant, below a stage that the ECO does not swap; the
margin to 350 ps is 1.5 ps.

The sixth pass to GDS (runs/pass6.rst) settled S17 to S19 and left S16 and
the electrical check open. The clocks check passes in every mode with no
register on a port net and no clock pin over 60 ps at TT (S17). Core
insertion fell from 375.8 ps to 356.9 ps at SS and rx in shift from 369.2 ps
to 328.0 ps (S18), so only core insertion in func and capture still misses
350 ps. Routed hold is +5.5 ps at FF (S19). The writer's 101-pin net of
pass 5 is gone (S16), but three repair-buffer nets behind the reader's
metadata selects (``ahead_ptr``, ``ahead_frame_ptr``) and one on the core
reset to the slot table put 110 pins at SS and 172 at FF over the 320 ps
slew limit. Those selects have the same fault as
S11 and S16, and their copies by load group need a pass from synthesis.

T1 to T5 were found by working cases through the specification and the RTL of
``fsync_tll`` and ``fsync_sched``. Each failing case was then run in a unit
simulation of the two units with the slot table, frame source and reader
models of ``r_tick_tb``, and those simulations are not in the tree. The
following held in them without a change. A visit time is rebuilt exactly when
station time steps 3 us forward across a multiple of 2^34 ns during the wait,
and when it steps 500 us back. Five forward steps of 2 s during the wait, 10 s
in all and beyond the 2^33 ns that the rebuild covers, leave a tick time that
aliases more than two periods ahead of the core copy, so the first aligned
visit realigns the flow again and it then ticks on its phase grid. After three
such steps the first tick is made at a tick time 6 s old, as the specification
allows, and the next visit realigns the flow. With 32 flows realigning
together, the latest first tick is decided 4,128 cycles after its realigning
visit, which is the bound. With 32 flows at the shortest output period of 1
us, ticks are lost only in the first 4 us, and every flow then ticks once a
period. The bounds P / 4 and P / 2 are rounded down to 1/32 ns, and the error
is a multiple of 1/32 ns, so the strict compare of the specification holds
exactly. The P ring is left unwritten only by the first frame and by a late
step in LOCKED, and a disable returns the loop to NONE. The runs ``drift``,
``guard``, ``skip``, ``early``, ``first`` and ``period`` of ``r_tick_tb``
pass. The sign-off design check passes 14 of 14 items on the same RTL, and the
bench check 18 of 19, where ``errors`` at seed 4 reads ``CNT_FRAMES_DROPPED``
3 against 5 in the reference model, which this review did not trace. A 24-flow
build of the scheduler, coverage, mutants, synthesis and timing of the two
changes were not run for this review.

T3 was closed by the early bound of P / 4 in LOCKED. The runs ``resume`` and
``resume_first`` of ``r_tick_tb`` work its two failing cases and fail on the
RTL before the change, each with its frame back on cadence stamped 17,500 ns
after its completion, a repeat at that tick and one drop. With the change they
pass, as do ``drift``, ``guard``, ``skip``, ``early``, ``first``, ``period``
and ``jitter``, whose frame 0.2 P early is filtered with the loop locked. The
responses to a period change in the specification (T4) were computed with a
bit-level model of the loop update, for a source without jitter, in steps of
10 ns on a 20 us period up to the step thresholds and at spot values above
them. Only ``period`` checks one of them in simulation. The bound of T5 was
derived from the divider's states and checked with a cycle model of the
divider order over every start position, abandoned flow and abandoning cycle.
An RTL simulation of 32 flows agreed with it at ten abandoning cycles, and is
not in the tree. The sign-off design check passes 14 of 14 items on this RTL,
and the bench check 18 of 19, where ``errors`` at seed 4 reads
``CNT_FRAMES_DROPPED`` 3 against 5 as before. The top-level reference model
still steps at P / 2 on both sides without the PROVISIONAL state.

T15 to T17 come from a review of the stamp rule of T15 in its first
arrangement (commit 9207f55), in which Q held F in LOCKED and the F ring the
stamp. An integer model of the specification's rule, written for the review,
was run against ``fsync_tll`` over 32 flows, half of them starting near the
2^32 ns wrap, with periods from 1 us to 20 ms, jitter up to P / 3, skips,
period changes and one-cycle disables: about 3.45 million frames in six seeds
with no difference in any stamp, loop state or row, and no stamp after its
completion. Two mutated copies of the unit gave about 16,000 differences
each, and ``r_tick_tb`` failed 7 to 18 of its 21 runs on each of four. The
figures of the specification's TLL section were compared with
scripts/tll_cases.py and agree. The arrangement of commit ec10188, with F
kept as before and the early frame's completion in Q marked by the S ring,
was then run against the same model (six seeds, 1.27 million frames, no
difference; 26,331 differences with S held at 0). The top-level bench and
the scheduler's RTL were not part of that review, whose figures for T16 come
from a model of eligibility of its own.

The following were worked through and found to hold without a change: the OCC
sequence through shift, capture and back to shift, the crossing-buffer depth
against the synchronizer lag, the station time transfer, the allocator loop
(about 575 ps of the 941 ps period), the port budgets with a flop at every
port, the macro area and outline, the pin counts and the SLVT share.
