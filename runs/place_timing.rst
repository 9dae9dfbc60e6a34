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

The following table gives the worst setup slack of ``core_clk`` and the
number of failing ``core_clk`` endpoints in each unit, with the cell count
of synthesis. The func and capture modes give the same ``core_clk``
figures, since the core logic and its budgets are the same in both.

================  ===============  ===============  ===============  ===============  ===============  ===============  ===============
Item              Snapshot 00:30   Snapshot 01:11   Snapshot 01:31   Snapshot 01:57   Snapshot 03:00   Snapshot 03:40   Snapshot 04:15
================  ===============  ===============  ===============  ===============  ===============  ===============  ===============
cells             92,951           90,877           90,558           91,772           93,526           94,005           93,491
func WNS (ps)     -349.5           -136.2           -96.9            -116.0           -171.6           -70.4            -69.3
func TNS (ns)     -166.4           -37.8            -15.6            -12.9            -17.1            -2.1             -2.6
failing           2,191            607              373              375              190              166              89
u_reader          -349.5 (607)     -136.2 (471)     -96.9 (329)      -116.0 (314)     -171.6 (167)     -58.3 (49)       -69.3 (38)
u_index           -267.4 (13)      met              met              met              met              met              met
u_slots           -245.9 (859)     -37.3 (34)       -12.0 (12)       -4.8 (1)         -30.5 (4)        met              met
u_sched           -185.1 (62)      met              met              met              -12.9 (1)        met              met
u_writer          -165.6 (580)     -52.5 (94)       -25.1 (26)       -39.4 (58)       -30.0 (15)       -70.4 (114)      -24.3 (34)
u_xbuf            -156.5 (16)      -64.4 (6)        -9.4 (6)         -17.2 (2)        -1.7 (1)         -14.2 (3)        -43.6 (15)
u_tll             -80.0 (48)       met              met              met              -2.9 (2)         met              -8.0 (2)
shift WNS (ps)    +226.6           +313.7           +58.5            +162.5           +304.1           +304.6           +296.1
rx_clk (ps)       +415.5           +455.6           +453.3           +472.7           +457.9           +479.8           +446.3
ref_clk (ps)      +2,936.6         +2,949.6         +2,948.5         +2,948.9         +2,948.6         +2,937.6         +2,946.5
cfg_clk (ps)      +5,498.0         +5,485.9         +5,498.1         +5,499.3         +5,421.9         +5,427.0         +5,469.8
scan_clk (ps)     +4,596.2         +4,574.0         +4,612.4         +4,589.0         +4,617.2         +4,538.2         +4,585.6
hold (ps)         +11.2            +11.2            +11.3            +11.2            +11.2            +11.2            +11.2
================  ===============  ===============  ===============  ===============  ===============  ===============  ===============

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
repaired. The hold figures of the snapshots are for ideal clocks.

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
(``u_xbuf.xb_scan_side``, -44 ps) remain. The goal of -47 ps was not
reached in this session. A run of 03:58 stopped in synthesis on a reader
copied while it was being edited, and gave no figures.
