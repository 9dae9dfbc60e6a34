==============================================================================
Placed Timing by Unit
==============================================================================

.. sectnum::

Method
======

Each snapshot of the RTL, constraints and flow scripts was taken through
``make place NUM_CORES=4`` in a separate checkout. The legal placement
(``3_place.odb``, after ``repair_design`` and detailed placement, with the
scan flops stitched) was then timed in an OpenROAD session of its own in each
mode. The session reads the slow-corner Liberty of every threshold and the
typical-only SRAM views, the mode SDC as written, with its 5% derates and
its uncertainties, and placement parasitics from ``estimate_parasitics
-placement``. Clocks are ideal and no setup repair has run, so the figures
are the raw slack that the clock tree and timing repair start from. Figures
on paths through the SRAM macros rest on their typical view with a 10%
derate, so they are estimates.

Snapshots
=========

The following table gives the RTL of each snapshot, either a commit or the
working tree at the time named, with the cell count of synthesis and the
worst setup slack, total negative slack and failing endpoints of
``core_clk``. The func and capture modes give the same ``core_clk``
figures, since the core logic and its budgets are the same in both. The
goal for the RTL is a worst slack of -47 ps (5% of the period) or better.

==========  ===============  ======  ========  ========  =======
Snapshot    RTL              Cells   WNS (ps)  TNS (ns)  Failing
==========  ===============  ======  ========  ========  =======
00:30       533fdbd          92,951  -349.5    -166.4    2,191
01:11       tree of 01:11    90,877  -136.2    -37.8     607
01:31       tree of 01:31    90,558  -96.9     -15.6     373
01:57       tree of 01:57    91,772  -116.0    -12.9     375
03:00       tree of 03:09    93,526  -171.6    -17.1     190
03:40       7061348          94,005  -70.4     -2.13     166
04:15       tree of 04:14    93,491  -69.3     -2.56     89
05:48       tree of 05:48    93,691  -69.8     -0.56     24
06:18       tree of 06:18    95,488  -16.8     -0.05     4
06:50       tree of 06:50    95,546  -35.1     -0.57     70
07:05       e2da844          95,627  -57.6     -2.14     106
09:50       11236d4          96,180  -20.3     -0.23     27
12:55       a1696ba          96,441  -54.4     -1.37     73
15:55       d57d528          95,987  +6.1      0         0
18:50       6c89514          95,970  -22.3     -0.03     3
==========  ===============  ======  ========  ========  =======

The next table gives the worst ``core_clk`` slack in ps by the unit that
holds the endpoint, with the number of failing endpoints in parentheses.

==========  =============  ============  ============  ============  =============  ============  ===========
Snapshot    u_reader       u_index       u_slots       u_sched       u_writer       u_xbuf        u_tll
==========  =============  ============  ============  ============  =============  ============  ===========
00:30       -349.5 (607)   -267.4 (13)   -245.9 (859)  -185.1 (62)   -165.6 (580)   -156.5 (16)   -80.0 (48)
01:11       -136.2 (471)   met           -37.3 (34)    met           -52.5 (94)     -64.4 (6)     met
01:31       -96.9 (329)    met           -12.0 (12)    met           -25.1 (26)     -9.4 (6)      met
01:57       -116.0 (314)   met           -4.8 (1)      met           -39.4 (58)     -17.2 (2)     met
03:00       -171.6 (167)   met           -30.5 (4)     -12.9 (1)     -30.0 (15)     -1.7 (1)      -2.9 (2)
03:40       -58.3 (49)     met           met           met           -70.4 (114)    -14.2 (3)     met
04:15       -69.3 (38)     met           met           met           -24.3 (34)     -43.6 (15)    -8.0 (2)
05:48       -24.1 (7)      met           met           -14.9 (1)     -69.8 (16)     met           met
06:18       -14.7 (1)      met           met           met           -16.8 (3)      met           met
06:50       -9.3 (28)      met           met           met           -35.1 (42)     met           met
07:05       -9.3 (2)       met           met           met           -57.6 (103)    met           -2.9 (1)
09:50       -13.0 (11)     met           -20.3 (2)     met           -13.4 (14)     met           met
12:55       -54.4 (43)     met           -25.2 (8)     met           -12.9 (22)     met           met
15:55       +29.3          met           +39.3         +29.3         +6.1           +32.7         +29.1
18:50       met            met           met           -2.2 (2)      -22.3 (1)      met           met
==========  =============  ============  ============  ============  =============  ============  ===========

The last table gives the other clocks and modes, as worst slack in ps. The
shift column is the worst setup slack over every clock of that mode,
``scan_clk`` is taken in capture, and hold is the worst over all clocks
with ideal clocks. No other clock failed in any snapshot.

==========  =======  =======  ========  ========  ========  =====
Snapshot    Shift    rx_clk   ref_clk   cfg_clk   scan_clk  Hold
==========  =======  =======  ========  ========  ========  =====
00:30       +226.6   +415.5   +2,936.6  +5,498.0  +4,596.2  +11.2
01:11       +313.7   +455.6   +2,949.6  +5,485.9  +4,574.0  +11.2
01:31       +58.5    +453.3   +2,948.5  +5,498.1  +4,612.4  +11.3
01:57       +162.5   +472.7   +2,948.9  +5,499.3  +4,589.0  +11.2
03:00       +304.1   +457.9   +2,948.6  +5,421.9  +4,617.2  +11.2
03:40       +304.6   +479.8   +2,937.6  +5,427.0  +4,538.2  +11.2
04:15       +296.1   +446.3   +2,946.5  +5,469.8  +4,585.6  +11.2
05:48       +353.6   +424.9   +2,936.7  +5,498.4  +4,604.0  +11.2
06:18       +276.8   +414.5   +2,949.2  +5,476.8  +4,542.0  +11.2
06:50       +309.0   +444.6   +2,948.4  +5,463.4  +4,618.2  +11.2
07:05       +285.7   +478.6   +2,946.5  +5,461.4  +4,606.5  +11.2
09:50       +335.2   +496.8   +2,938.3  +5,471.8  +4,605.0  +11.2
12:55       +324.9   not read not read  not read  not read  not read
15:55       +312.7   +457.9   +2,919.7  +5,480.5  +4,568.0  +11.3
18:50       +329.3   +453.9   +2,947.7  +5,476.9  +4,543.0  +11.2
==========  =======  =======  ========  ========  ========  =====

Constraints after the clock tree
================================

A clock tree was built on the placement of 23:37 in a scratch session, with
the flow's settings and no repair, and timed with ``::clock_tree_built`` set,
so that every clock is propagated and the port budgets take a reference
pin. In shift the four domain trees meet only at the ``scan_clk`` port, and
the crossings missed hold by up to 192 ps::

   u_time.u_request_sync.meta$_SDFF_PP0_/D    853.74   661.55  -192.19 (VIOLATED)
   u_ref_rst_core.stage1_n$_DFF_PN0_/RESETN   881.42   743.84  -137.57 (VIOLATED)

The functional hold repair cannot see these paths, since they are crossings
there. In shift ``scan_en`` holds the SE pin of every scan flop at 1, so a
scan flop stores SI and never D, and test mode selects the reset port over
every reset synchronizer. The shift SDC therefore checks no hold at the D
pins of scan flops reached from a crossing, nor removal at the synchronizer
stages. Under the shift case analysis all 18,586 SE pins evaluate to 1, and
the synchronizer stages reach no register. Every SDC now also propagates its
clocks once the tree is built. With these files, ``signoff run --early`` on
the 01:31 placement passed lock, placement, constrained, exceptions and sdc,
and the flow check passed in all three modes on the 01:57 placement. On the
routed database of the first pass to GDS, read with its slow-corner SPEF,
the worst shift hold with these files is -56 ps at the ``reg_rdata``
outputs, which is for the hold repair of the flow. The sign-off run of that
database with the earlier shift file had found -170 ps at a synchronizer
first stage.

Not checked
===========

These sessions load the slow corner only, so hold at the fast corner was
not timed. No snapshot went through setup repair or a clock tree, and the
scratch tree of the constraints section was neither legalized nor
repaired. The hold figures of the snapshots are for ideal clocks. The
slack after repair quoted for the 07:05 snapshot was read from the flow's
log and was not timed in a session of this method.

Snapshot 00:30
==============

The worst path ends at the burst address of the reader and runs 26 levels
from ``u_reader.tick_entry``::

   u_reader.tick_entry$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)       114
   ...
   u_reader.gen_addr[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)      1240
   data required time                                            890
   slack (VIOLATED)                                             -350

The select between a tick entry and a queued entry feeds the 28-bit page
increment and the 4 KB split in the same cycle. The scheduler acts on the
raw flow context read (240 ps of clock to output) through a 9 to 13 stage
carry chain (``u_index.bank_addr`` -267 ps, ``u_sched.align_clear``
-185 ps). The slot table decodes the writer's request into every row in the
cycle that updates the row (``u_slots.row_state``, 288 endpoints at
-217 ps). Synthesis merged the writer's copy of the ring base with equal
bits of the reader's ``tick_base``, so the writer's 35-bit address add
starts at a flop placed by the reader (``u_writer.aw_fifo_addr`` -166 ps).
Many of the long paths are chains of 9 to 16 MAJx2 cells, which is how ABC
maps these adds and compares. A resynthesis with ``ABC_CLOCK_PERIOD_IN_PS``
at 650 in place of 941 gave the same 92,951 cells, since the speed script
of ABC takes no delay target.

Snapshot 01:11
==============

The scheduler reads the flow context four cycles ahead of the visit into
registers and splits its sums over two cycles, the slot table selects its
rows with one-hot vectors from flops, and the reader keeps its own copy of
the ring settings and steps the page in a generator cycle of its own. The
scheduler, the timing loop and the index bank registers then meet timing,
and the worst path is an input port::

   tx_tready (in)                                                 565
   place14827/Y (BUFx2_ASAP7_75t_L)       fan-out 51              888
   u_reader.tx_tdata[90]$_DFFE_PP_/D                             1016
   slack (VIOLATED)                                              -136

Only two gates of logic lie between ``tx_tready`` and the 256 load enables
of the egress register. The rest is the fan-out tree as ``repair_design``
left it, so this path is for placement and timing repair. The reader's ring
start sum still ripples through nine MAJx2 cells (``u_reader.entry_addr``,
79 endpoints at -86 ps). The writer's copy of the ring base is now merged
with the reader's, so ``u_writer.aw_fifo_addr`` starts 26 ps short at a flop
by the reader.

Snapshot 01:31
==============

The reader's burst records and the writer's sideband read, view bypass and
address add were split or registered, and the writer's ring settings load
only while every flow is disabled, which also keeps synthesis from merging
them with the reader's. Every path worse than -45 ps now starts at the
``tx_tready`` port. Its pin sits at the north end of the ``tx_*`` group,
146 um of wire from its input buffer by the egress logic::

   tx_tready (in)                        fan-out 1     129      599
   input1000/Y (BUFx2_ASAP7_75t_L)       fan-out 2      49      648
   u_reader.frame_egress[4]$_SDFFE_PP0P_/D                      982
   slack (VIOLATED)                                             -97

A placement of the same RTL with the handshake pins moved to the middle of
their data pins cut the port net to 37 ps, but the enable logic spread
further and the slack came to -94.2 ps, so the pins stayed where they are.
The remaining paths of the writer, the slot table and the crossing buffer
are within 25 ps.

Snapshot 01:57
==============

The reader counts its egress records one cycle late and loads ``tx_tdata``
whenever the port is free, so ``tx_tready`` reaches fewer gates and its
worst path rose to -42 ps. The ring start sums of the reader and the writer
were cut into 7-bit and 9-bit pieces with the carries selected, but each
piece takes its carry from the one before, and synthesis maps that chain of
selects as a ripple of MAJx2 cells::

   u_reader.ring_base[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          94
   _121543_/Y ... _121549_/Y (7 x MAJx2_ASAP7_75t_L)          579-859
   u_reader.entry_addr[0][33]$_DFFE_PP_/D                      1000
   slack (VIOLATED)                                             -116

The worst slack fell back by 19 ps while the total improved. A lookahead
across the pieces, or a register between the piece sums and the select,
was proposed to the owners.

Snapshot 03:00
==============

This run took the reader before its bench had run, and the bench then passed
on the same files, so the run stands for the tree of 03:09. The reader
drives the egress port from two output entries, which removes every path
from ``tx_tready``, and forms the ring start with a lookahead across its
pieces. The lookahead added more levels than it removed::

   u_reader.ring_base[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)         135
   ... 21 levels ...
   u_reader.mem_araddr[31]$_DFFE_PP_/D                          1061
   slack (VIOLATED)                                             -172

Half as many endpoints fail as at 01:57, but the worst slack is 56 ps
lower. Since the ring settings change only while every flow is disabled,
the ring start of the flow can be registered a cycle ahead, which leaves
the offset add alone in the cycle of the index data.

Snapshot 03:40
==============

The reader went back to 13-bit pieces for the ring start, which now meet,
and kept the two output entries. This is the best placement of the session,
at -70.4 ps against the goal of -47 ps. The worst path is the writer's wrap
test, a rippled compare of the write pointer with ``ring_limit``, which
then fans out to the whole update stage::

   u_writer.ring_limit[2]$_SDFFCE_PP0P_/QN (SDFHx1_ASAP7_75t_L)   69
   ... 11 AO21, AO221 and AO222 levels ...
   u_writer.wq_wp[0]$_DFF_P_/D                                   951
   slack (VIOLATED)                                              -70

The reader's ``tick_entry`` fan-out to the first burst length follows at
-58 ps. Both were sent to their owners.

Snapshot 04:15
==============

The writer's wrap test is now a flop beside the view, and the reader forms
the burst split for each source side by side and selects last. Both groups
meet, and 89 endpoints fail, at -69.3 ps::

   u_reader.ring_base[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          65
   ... 23 levels ...
   u_reader.mem_araddr[39]$_DFFE_PP_/D                           960
   slack (VIOLATED)                                              -69

The tick address sum of the reader (``mem_araddr``, ``bq_addr`` and
``gen_page``, 31 endpoints) and the crossing buffer's scan select
(``u_xbuf.xb_scan_side``, -44 ps) remain, so this RTL missed the goal of
-47 ps. A run of 03:58 stopped in synthesis on a reader copied while it
was being edited, and gave no figures.

Snapshot 05:48
==============

The reader registers the ring start of the ticked flow two cycles ahead of
the index data, so the cycle of the index entry holds only the 21-bit offset
sum. The crossing buffer reads its even and odd sideband words into
registers of their own, and the late advance of the writer only selects
between them. The slot table finds the oldest and the first slot by
comparing every pair of slots at once. The reader's worst path rose from
-69.3 to -24.1 ps, and the scan select and the writer's view meet. The
worst path is then the ready of the memory write channel::

   mem_wready (in)                                                402
   place13276/Y (BUFx6f_ASAP7_75t_L)                               689
   place13275/Y (BUFx2_ASAP7_75t_L)                                772
   u_writer.commit_entry[6]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)   955
   slack (VIOLATED)                                               -70

``mem_wready`` decided in the same cycle whether a beat was taken or read
again, and that decision steered the read and commit pointers of the
crossing buffer. Placement puts those registers beside the crossing-buffer
macros, about 240 um of wire from the pin on the south edge.

Snapshot 06:18
==============

The writer now drives the write channel from two output entries, and
decides whether a beat can land from the entry count of the previous edge,
so ``mem_wready`` reaches only the entry count, the read select and
``mem_wvalid``. The scheduler registers its two fraction tests one ring
stage earlier. Four endpoints fail, and the goal is met::

   u_writer.view_read_ptr[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       64
   ... 11 levels of the room compare ...
   _115811_/Y (OR5x1_ASAP7_75t_L)                                  758
   u_writer.slice_beats[12]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L)   902
   slack (VIOLATED)                                               -17

Snapshot 06:50
==============

This tree differs from the frozen RTL only by the reset of the end marks in
the reader's burst records. The writer is the same as at 06:18, yet its
worst path, from ``u_writer.post_read_ptr`` into the beat data and the
slice records, came to -35.1 ps, so placement alone moves these paths by
about 20 ps.

Snapshot 07:05
==============

This snapshot is the record for the frozen RTL (commit e2da844, with the
outline frozen at 285.228 by 228.150 um in cbb1b2a). The same session on
the placement that the flow made of that commit gave identical figures.
The worst slack is -57.6 ps, so the goal is missed by 10.6 ps. All but three
of the 106 failing endpoints start at ``u_writer.e3_post``, the bypass
register of the allocator's one-cycle pointer loop::

   u_writer.e3_post[61]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)           77
   ... 12 levels of the room compare against the read pointer ...
   _104782_/Y (INVx2_ASAP7_75t_L)                                 664
   place12212/Y (BUFx2_ASAP7_75t_L)       fan-out 9                741
   _114266_/Y (OA31x2_ASAP7_75t_L)        fan-out 25               877
   _114278_/Y (AND4x1_ASAP7_75t_L)                                941
   u_writer.wq_rows[17]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)         941
   slack (VIOLATED)                                               -58

The compare adds the slice reserve to the write pointer and compares the
sum with the read pointer in one ripple, and its result is decoded into
the 24 request rows of the slot table. The buffer and the last two gates
of the path take 222 ps at small sizes, which timing repair can size. The
writer has not changed since 06:18, and its worst slack over the last three
placements ranges from -16.8 to -57.6 ps. The clock tree
stage of the same flow run reports a worst setup slack of -0.18 ps after
its repair, read from its log with placement parasitics. The remaining
endpoints are the reader's ``gen_low`` and ``mem_araddr`` from the index
data (-9.3 ps) and one ``u_tll.ring_f`` bit (-2.9 ps). With the
constraints unchanged since the clock tree section, ``signoff run --early``
on this placement passed lock, placement, exceptions, constrained and sdc.

Snapshot 09:50
==============

The writer now decides the room of a bypassed request for every pointer
that the decision can leave, and keeps the result in a flop beside the
pointer (``post_room``). For the slot table's view, the upper bits of the
pointer plus one are registered a cycle ahead, and one 12-bit compare of
the low bits serves both room tests, since the slice reserve is 2^12. A SAT
proof in Yosys showed the split compare equal to the old one for every
input, and a random Verilator run of the old and the new writer side by
side, 12 seeds of 2 million cycles, matched every output in every cycle.
The same session repeated the 07:05 figures exactly on the unchanged RTL
before it timed the new one. The goal is met, with 27 endpoints failing.
The worst path runs from ``u_writer.wq_rows[5]``, whose flop drives a long
unbuffered wire (149 ps from clock to output), to ``u_slots.free_valid``.
The writer's own worst endpoints are ``post_room[0]`` (-13.4 ps) and
``slice_beats`` (-11.8 ps), both behind the fan-out of the bypass select.
The former worst paths of the loop now have slack (``wq_rows`` from
``e3_post`` +105.1 ps, ``e3_post`` itself +84.9 ps). The path to
``u_slots.free_valid`` had +59.6 ps at 07:05 and did not change in logic.
The global placement of the same flow (``make ci-flow``) read -24.2 ps in
func and capture and +282.4 ps in shift.

The reader change of commit b1c91ae (an emptied egress waits for 8 beats
or a whole frame) was timed only at global placement, without the writer
change. Its own paths had +204 ps or more there, and the worst paths of
both netlists were the old writer loop (-54.4 ps before, -86.7 ps after,
from a different mapping of the same writer logic).

Snapshot 12:55
==============

This snapshot holds all three RTL changes after the freeze (the split room
compare, the reset of ``slice_beats`` and the egress start rule) and the
stitch change. It was taken on the CI checkout of commit a1696ba with ``make
place NUM_CORES=4``, and timed with the CI flow check on the legal placement
(``make ci-flow CHECK_LEGAL=1``) and a session of this method for the
worst path and the units. The other clocks and hold were not read. The goal
is missed by 7.4 ps, on the reader's tick address sum::

   u_reader.tick_start[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)          68
   ... 9 levels of the offset and ring start select ...
   _118555_/Y (MAJx2_ASAP7_75t_L)                                  485
   ... 3 more carry stages ...
   _118560_/Y (OA21x2_ASAP7_75t_L)        fan-out 4                659
   place11996/Y (BUFx6f_ASAP7_75t_L)      fan-out 4                689
   place11995/Y (BUFx6f_ASAP7_75t_L)      fan-out 4                715
   u_reader.mem_araddr[36]                                    slack -54

The reader's tick address logic did not change after 09:50, where the
reader's worst path had -13.0 ps. The egress start rule changed other
logic of the same unit. The writer loop keeps its
margin (-12.9 ps worst in the writer). The clock tree stage of the same RTL
(runs/pass2.rst, section Third Pass) repaired setup to -1.22 ps.

Snapshot 15:55
==============

The index now adds the low 13 unit bits of ``RING_BASE`` to the tick
entry's unit offset as it registers the macro output, in the cycle before
the entry reaches the reader. Those bits of the flow's ring start are the
base's own, so the reader is left with an 8-bit sum of the upper offset
bits, the flow's ring start and the carry, and the select of the upper
address bits. The index keeps its own copy of the base bits, delayed as the
reader's copy is, so the two agree in every cycle. The bench passed with
the change (19 of 19 items, ``tick_read_cycles`` still 7), as did the unit
benches of the index and the reader, which were extended for the new port.

The 12:55 snapshot was taken again on a new machine from commit 6ba1afe and
gave the same -54.4 ps, so the placement repeats at a fixed thread count.
The snapshot of commit d57d528 was then taken the same way and timed in
each mode. The burst address endpoints that failed before now have room
(``mem_araddr`` +74.4 ps, ``gen_page`` +38.2 ps), and the worst path is the
writer's room compare::

   u_writer.bypass$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)              66
   place15620/Y (BUFx10_ASAP7_75t_L)      fan-out 19               104
   ... 18 levels of the room compare and the post select ...
   u_writer.post_room[1]$_DFFE_PP_/D                               885
   slack                                                          +6.1

The index's new sum starts at the macro output (about 240 ps, derated
typical view), and its worst endpoint has +140.9 ps. Every clock
meets in every mode, with hold at +11.3 ps on ideal clocks in func. The
figures per unit above are the worst slack of each unit, all positive, and
the snapshot meets the goal of -47 ps with 53 ps to spare.
The flow check of CI (``make ci-flow``) on the global placement of the same
checkout gave +4.1 ps in func and capture and +253.3 ps in shift.

Snapshot 18:50
==============

The scheduler now passes a tick to the reader only when the index made the
tick read (doc/design_review.rst, S9). The change is one register input in
``u_sched``, and the snapshot was taken the same way on a checkout of commit
6c89514. Placement moved the writer's room compare from +6.1 to -22.3 ps
on one endpoint, the same path as before::

   u_writer.bypass$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)              74
   place15762/Y (BUFx10_ASAP7_75t_L)      fan-out 71               166
   ... 22 levels of the room compare and the post select ...
   u_writer.post_room[1]$_DFFE_PP_/D                               912
   slack                                                         -22.3

This lies within the goal of -47 ps, with 24.7 ps to spare. The reader
meets, and every other clock meets in every mode.

