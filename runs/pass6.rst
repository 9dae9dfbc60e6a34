==============================================================================
Sixth Pass to GDS
==============================================================================

.. sectnum::

Run
===

The sixth pass began as ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
on a clean checkout of commit 742d22a. It holds the RTL change S16 (three copies
of the writer's address queue read pointer), the clock port and SRAM clock
buffers of S17, clock routing on M6 and M7 above the leaves with the
``scan_clk`` chain step of 100 um (S18, runs/clock_layers.rst) and the scan
hop hold classes of S19 (doc/design_review.rst). Every stage ran on 8
threads, detailed routing included, with nothing else heavy beside it.

That run ended SIGNOFF FAIL with data pin slew the only miss (section
Sign-off). The routed slew ECO of commit 91d934f was then added to the final
stage, and ``make final NUM_CORES=8`` was run on a copy of the same build at
that commit. The content stamps left every stage up to detailed routing in
place and ran the final stage again: fill, threshold swaps, the slew ECO,
the final report and the GDS. The sign-off run and the own checks of the
final database follow in sections Slew ECO and Final Sign-off.

Every timing figure below rests on the typical-only Liberty views of the
SRAMs and is therefore an estimate.

Stages
======

The following table gives each stage's run time and figures from the flow's
logs. Setup is the worst slack of the functional mode at SS, hold the worst
of the session's corners. The tree-stage rows use placement parasitics, the
global route row global-route parasitics, and the later rows the extracted
design.

======================  ========  =========  ========  =========  ==============================
Stage                   Time      WNS (ps)   TNS (ns)  Hold (ps)  Notes
======================  ========  =========  ========  =========  ==============================
synthesis               5 min                                     95,963 cells
floorplan, placement    9 min
clock tree and repair   5 min     -39.6                -84.5      before repair
                                  +35.5                -48.7      after repair
hold, shift             4 min                          -58.8      +14.7 after, 7,922 cells added
hold, capture           3 min     +32.6                +12.2      +14.7 after, 124 cells added
hold, func              3 min     +33.3                +14.7      +14.7 after, 0 cells added
global route            14 min    -39.8                +6.7       overflow 0, 918,985 um
detailed route          71 min                                    0 violations, about 38 GB
fill, threshold ECO     6 min     -56.3                +5.5       227 swaps, none rejected in any
                                                                  mode or corner
final report, GDS       6 min     +21.3      0         +5.5       extracted, SS and FF
======================  ========  =========  ========  =========  ==============================

Detailed routing ran seven iterations, with 35,196, 4,167, 2,536, 48, 14, 14
and 0 violations.

The tree stage placed 12,371 hold cells (``make hold-classes`` on the tree
database), against 12,431 in pass 5. The following table gives them by
class and session.

==========  =========  =====  ========  =====  ======
Session     Scan hop   Macro  Crossing  Func   Total
==========  =========  =====  ========  =====  ======
tree        0          1,663  0         2,662  4,325
shift       2,199      1,484  2         4,237  7,922
capture     6          2      0         116    124
func        0          0      0         0      0
all         2,205      3,149  2         7,015  12,371
pass 5      405        3,730  2         8,294  12,431
==========  =========  =====  ========  =====  ======

The scan hops between leaves, now repaired to 22 ps, took 1,800 more
buffers than in pass 5. The macro inputs took 581 fewer, since each SRAM is
now clocked by a buffer of its own beside its nearest leaf. 17,870 of the
19,971 hops join two flops of one leaf after the chains were reordered.

Clock Tree
==========

The tree stage log shows the two port buffers and the 18 SRAM clock
buffers::

   cts_pre: core_clk_port_buf drives 8 pins (DFFHQNx1_ASAP7_75t_L ICGx2_ASAP7_75t_SL)
   cts_pre: rx_clk_port_buf drives 8 pins (DFFHQNx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL)
   cts_post: u_sched.u_ctx_a.u_macro/wclk on u_sched.u_ctx_a.u_macro_wclk_clock_buf beside clkbuf_leaf_22_cfg_clock, 22.624 um away
   cts_post: u_sched.u_ctx_a.u_macro/rclk on u_sched.u_ctx_a.u_macro_rclk_clock_buf beside clkbuf_leaf_690_core_clock, 5.764 um away
   cts_post: u_sched.u_ctx_b.u_macro/wclk on u_sched.u_ctx_b.u_macro_wclk_clock_buf beside u_sched.u_ctx_a.u_macro_wclk_clock_buf, 22.988 um away

The write clock of the second flow-context macro found the first macro's new
buffer nearest, so its buffer is fed from the same leaf input as that one and
is a sibling of ``clkbuf_leaf_22_cfg_clock`` as well.

At global route, with the estimate of runs/clock_layers.rst, the latest core
register was clocked 396.7 ps after the port in func (439.3 ps in pass 5) and
the latest rx register 359.9 ps after ``scan_clk`` in shift (405.5 ps). The
routed figures are in section Own Checks.

Routed Timing
=============

The global route missed setup by 39.8 ps on the reader's output entry
metadata, launched from ``u_reader.ahead_ptr[1]``, whose net reaches 291
loads through three repair buffers::

   u_reader.ahead_ptr[1]$_SDFFE_PP0P_/QN    fan-out 7       532.0
   place16172/Y (BUFx24_ASAP7_75t_L)        fan-out 135     606.8
   place16163/Y (BUFx5_ASAP7_75t_L)         fan-out 59      781.4
   place16160/Y (BUFx10_ASAP7_75t_L)        fan-out 97      896.2
   ... 10 levels of the metadata select ...
   u_reader.ahead_meta[1][2]$_DFFE_PP_/D                    1277.2
   slack (global route)                                      -39.8

The routed design before the threshold ECO missed setup by 56.3 ps at SS on
the same kind of path. The ECO swapped 227 cells to SLVT and took setup to
+21.3 ps. Each of its six check sessions (func, shift and capture at SS and
FF) found no endpoint worse::

   eco: before setup -56.3 ps, hold 38.8 ps at SS in func
   eco: round 4, 0 endpoints under 10 ps, 225 swaps so far, setup 20.1 ps
   eco: 125 pins over the slew limit before, 110 after
   eco_check: round 1, func fast, 227 swaps, setup 143.75 -> 143.75 ps, hold 5.45 -> 5.45 ps, 0 endpoints worse, 0 swaps rejected

The walk start path of S12 (``u_sched.sq_flow`` to ``u_reader.walk_busy``),
the worst path of pass 5, is not among the 40 worst endpoints of the global
route, which are the reader's output entry metadata. Its own slack was not
read.

Sign-off
========

The ``signoff run`` of ``make signoff`` on commit 742d22a ended::

   SIGNOFF FAIL hoopoe_fsync (not signed off): 25 passed; failed: clocks; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every clocks item passed, and the check failed only on its pending row of
pass 5, which no longer had a miss. The tree has a buffer between each clock
port and every register, and no clock pin exceeds 60 ps at TT. The port
buffer item of electrical passed. Its open items were data pin slew in every
mode::

   slew/func/SS  110 pins over; worst place13958/A 0.4061 ns (at most 0.32)
   slew/func/TT  121 pins over; worst place13958/A 0.4111 ns (at most 0.32)
   slew/func/FF  172 pins over; worst place13958/A 0.428 ns (at most 0.32)

Setup (+21.3 ps at SS) and hold (+5.5 ps at FF) passed in every mode and
corner, as did rtl, equiv, lvs, drc, ir (1.92%, 13.5 mV), crossings, gatesim,
bench, coverage, mutants and the goals (die area 65,074.8 um2).

Slew ECO
========

The pins over the limit are loads of four repair-buffer nets. Three are in
the reader, behind the read selects of its output entry metadata; the
fourth, net13785, is a repair net on the core reset to the slot table
(``u_slots``), as a later reading of the routed database found (row S20 of
doc/design_review.rst; the first text of this record placed it behind the
reader selects too). The placement had bought each of them one repair tree,
whose last buffers drive 69 to 135 pins over long wires::

   net13960  94 pins  place13962 BUFx12f  <- u_reader.ahead_ptr[0]
   net16203  96 pins  place16205 BUFx10   <- u_reader.ahead_frame_ptr[1]
   net13785  69 pins  place13787 BUFx10   <- a chain of repair buffers on the core reset
   net16170 136 pins  (over at FF only)

The threshold swap ECO had already given these drivers SLVT cells, which
took the count at SS from 125 pins to 110 only, because the wire itself is
slow. The cause in the RTL is the same as S11 and S16, a select flop that
drives a whole entry, and its fix (copies by load group) needs a new pass
from synthesis. The routed ECO of flow/eco_slew.tcl mends the symptom on the
routed database: it splits the loads of each net over the limit into groups
of at most 24 pins by halving along the longer spread, puts a BUFx6f at the
middle of each group, legalizes, clears the wires of every net on a new or
moved cell, and routes those nets again by incremental global and detailed
routing.

``make final NUM_CORES=8`` at commit 91d934f, on a copy of the build, split
the four nets into 20 groups and routed 155 nets again::

   eco_slew: net13960, 93 loads in 4 groups
   eco_slew: net16203, 95 loads in 4 groups
   eco_slew: net13785, 68 loads in 4 groups
   eco_slew: net16170, 135 loads in 8 groups
   eco_slew: 20 buffers inserted
   eco_slew: 155 nets routed again
   [ERROR DRT-1231] Pin u_slots.row_slices\[1\][17]$_DFFE_PP_/SE does not have access point

The detailed router stopped in its first iteration, at 40% with 362
violations and 37.6 GB, on the scan enable pin of a flop that the ECO had
not touched, so no database came out of it. A first attempt of the same
script beside the sign-off run had been ended by the out-of-memory killer at
16.7 GB. The known mend, clearing the wires of the nets on the failing pins
too and routing again, needs another run of about 20 minutes a try, which
did not fit. The stage was taken out of the final stage again (commit
0172bc1) and is kept as ``make eco-slew``, and the slew miss stays open in
signoff/pending.

Final Sign-off
==============

The pending list was rewritten with the figures of this pass (commit
0172bc1: the clocks row and the met clock report rows removed, the slew row
added), and ``signoff run signoff/hoopoe_fsync.toml --record`` was run again
on the same final database, in a clean clone of that commit with the build
copied, since no layout input differs. It ended::

   SIGNOFF OPEN hoopoe_fsync (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv holds its figures. ``signoff run --release`` was started on
the same database beside it and had not ended when this record was written.
With electrical open it cannot pass, so release 1.0 was not made.

Own Checks
==========

``make signoff`` ran the own checks on the final database after its sign-off
run. The following table gives their results.

=======================  ======  ================================================
Check                    Result  Figure
=======================  ======  ================================================
check-floorplan-final    pass    utilization 53.96%, aspect 1.250
views                    pass    every view written, GDS included
views-check              fail    inputs 30.0 ps at SS against the 27.8 ps of the
                                 pass 5 row; output_min 151.7 ps pending, output
                                 maximum 5.7 ps, within 10 ps
clock-report             fail    two stale rows of pass 5 (shift met); core
                                 insertion 356.9 ps at SS, skew 57.6 ps
slvt-share               pass    2.16% of 110,147 cells
scan-shift               pass    all 16 chains shift
occ-sim                  pass    24 of 24 items, with SDF at SS and FF
xcheck                   pass    every control output known after reset
checks-selftest          fail    28 of 29 cases rejected as expected
=======================  ======  ================================================

The make signoff ended ``signoff failed: signoff-run views-check clock-report
checks-selftest``. The first three fail on pending rows of pass 5, which the
rewritten list replaces. The self-test case ``occ_bad_scan_path`` stopped in
the netlist writer, because the port buffer of S17 holds the ``rx_clk`` port
net dont_touch. The case now clears that mark as well, and ``make occ-sim``
with it rejected its bad input with the expected message
(``occ_sim.occ_b_shift misses``) on the same database.

The following table gives the classes of the closure work before and after
the pass, at SS unless another corner is named.

=========================  ===============================  ===============================
Class                      Pass 5                           Pass 6
=========================  ===============================  ===============================
core insertion, func       375.8 ps                         356.9 ps (open)
core insertion, shift      366.8 ps                         346.2 ps
rx insertion, shift        369.2 ps                         328.0 ps
core skew                  69.3 ps                          57.6 ps
clock pin slew at TT       83.7 ps on one pin               no pin over 60 ps
OCC registers on ports     7 registers                      none (port buffers)
port buffers               core_clk and rx_clk missing      pass
data pin slew              13 pins at FF, none at SS        110 pins at SS, 172 at FF (open)
setup after routing        -42.9 ps, +11.9 after the ECO    -56.3 ps, +21.3 after the ECO
hold after routing         +3.9 ps at FF                    +5.5 ps at FF
static IR drop             1.91%                            1.92%
tree-stage hold cells      12,431                           12,371
=========================  ===============================  ===============================

Not checked in this pass: the slew of the reader's select nets after a load
split (the ECO stopped), DRC outside the windows that the deck ran on, and
the walk start path's own slack.
