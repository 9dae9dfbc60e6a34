==============================================================================
Seventh Pass to GDS
==============================================================================

.. sectnum::

Run
===

The seventh pass began as ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
on a clean checkout of commit e6f66b8, with an empty build folder. It holds
the reader select copies of S20 (four copies of the record index, two of the
frame index), the BUFx24 and SLVT stages of the core tree of S21
(flow/clock_upsize.tcl), and the slew repair on global-route parasitics
(flow/grt_post.tcl, doc/design_review.rst). Every stage ran on 8 threads,
with nothing else heavy beside detailed routing.

Global route of that run held setup at +5.5 ps but missed hold by 8.2 ps at
FF (section Hold at Global Route), so the run was stopped eight minutes into
detailed routing. Commit 0e2f942 added a hold repair on global-route
parasitics after the last slew repair, and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` was started again in the same clone, pulled to that
commit. The content stamps kept synthesis, placement and the tree stage of
the first start, whose inputs are unchanged, and ran global route and every
later stage again. No stage up to the tree was rerun from an empty folder
at 0e2f942; its figures below are those of the first start.

Every timing figure below rests on the typical-only Liberty views of the
SRAMs and is therefore an estimate.

Stages
======

The following table gives each stage's run time and figures from the flow's
logs. Setup is the worst slack of the functional mode at SS, hold the worst
of the session's corners. The tree-stage rows use placement parasitics, the
global route rows global-route parasitics, and the later rows the extracted
design.

======================  ========  =========  ========  =========  ==============================
Stage                   Time      WNS (ps)   TNS (ns)  Hold (ps)  Notes
======================  ========  =========  ========  =========  ==============================
synthesis               4 min                                     96,610 cells (96,598 at
                                                                  sign-off)
floorplan, placement    7 min
clock tree and repair   5 min     -175.0               -78.2      before repair
                                  +34.5                -40.6      after repair
hold, shift             4 min                          -38.0      +14.8 after, 6,686 cells added
hold, capture           4 min                                     +14.1 after, 551 cells added
hold, func              3 min     +34.5                +14.8      47 cells added
global route, first     19 min    +5.5                 -8.2       overflow 0; stopped in detailed
                                                                  routing
global route            19 min    +5.5                 +10.0      overflow 0, 87 hold buffers
detailed route          80 min                                    0 violations, 39.8 GB
fill, swap ECO          12 min    +0.9                 -5.9       before; 142 swaps, none
                                                                  rejected in any mode or corner
final report, GDS       9 min     +17.3      0         +1.0       extracted; hold in capture at FF
======================  ========  =========  ========  =========  ==============================

The tree stage placed 11,633 hold cells (``make hold-classes`` on the tree
database), against 12,371 in pass 6. The following table gives them by
class and session.

==========  =========  =====  ========  =====  ======
Session     Scan hop   Macro  Crossing  Func   Total
==========  =========  =====  ========  =====  ======
tree        0          1,636  0         2,713  4,349
shift       2,180      1,405  2         3,099  6,686
capture     0          2      0         549    551
func        0          0      0         47     47
all         2,180      3,043  2         6,408  11,633
pass 6      2,205      3,149  2         7,015  12,371
==========  =========  =====  ========  =====  ======

17,895 of the 20,016 scan hops join two flops of one leaf after the chains
were reordered. The global route stage added 87 more hold buffers (section
Hold at Global Route).

Hold at Global Route
====================

The first global route of the pass ended, after the slew repair of
flow/grt_post.tcl, with::

   grt_post: after slew repair
   worst slack max 5.45
   worst slack min -8.20

All 13 endpoints under zero were write data inputs of one reader SRAM, and
the same 13 failed in the shift and capture SDCs too (separate OpenROAD
sessions on that database, one a mode, with global-route parasitics)::

   u_reader.g_bank[1].u_buffer.u_macro/wd_in[158] (fakeram7_256x256)  323.31  315.11   -8.20 (VIOLATED)
   u_reader.g_bank[1].u_buffer.u_macro/wd_in[37] (fakeram7_256x256)  328.67  324.39   -4.28 (VIOLATED)

The worst endpoints of ``cfg_clk``, ``ref_clk`` and ``rx_clk`` held 14.2 ps
or more. The same path on the tree database, with placement parasitics,
held +60.7 ps at FF. There the register ``u_reader.bank_wdata[158]`` drove
the SRAM input through an INVx1 of 54.0 ps; at global route that inverter
was an INVx2 of 22.1 ps and the register's own delay had fallen from 62.7
to 39.2 ps, because the slew repairs after the tree (grt_pre.tcl, with the
test inputs' case lifted, and grt_post.tcl) had resized the inverter and
buffered the register's other load. The SRAM's clock pin comes about 45 ps
after its data registers' clock (285.5 ps against 240.8 ps at FF), and no
hold repair followed those slew repairs.

Commit 0e2f942 repairs hold once more after the last slew repair, on the
global-route parasitics with the functional SDC, to 10 ps. The second global
route ended::

   grt_post: after slew repair
   worst slack max 5.45
   worst slack min -8.20
   [INFO RSZ-0046] Found 60 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 87 hold buffers.
   grt_post: after hold repair to 10 ps
   worst slack max 5.45
   worst slack min 10.03

Setup at global route is the same as before the repair.

Clock Tree
==========

The tree stage log shows the port buffers and the swaps of S21::

   cts_pre: core_clk_port_buf drives 8 pins (DFFHQNx1_ASAP7_75t_L ICGx2_ASAP7_75t_SL)
   cts_pre: rx_clk_port_buf drives 8 pins (DFFHQNx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL)
   clock_upsize: u_occ_a.u_mux.u_mux tree, 81 buffers above the leaves made BUFx24_ASAP7_75t_SL (fanout 3 or more), 1 made SLVT, 1625 others kept

Global routing removed its last overflow in extra iterations and took the
non-default rule off one core tree net for it::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_0_core_clock

The rule was set aside inside global routing only: the routed database of
this pass still gives the net ``CTS_NDR_1`` (double spacing, default width),
and detailed routing applies it. The net's long wires to the south edge,
not the rule, make its stage slow (runs/pass8.rst, section Clock Tree).

``make clock-report`` on the first global route database, with the
global-route estimate in place of the placement estimate (a hook that turns
``estimate_parasitics -placement`` into ``-global_routing``, not committed),
gave at SS::

   mode     corner group clock      sinks  min(ps) mean(ps)  max(ps) skew(ps)
   func     SS     core  core_clk   17088    341.1    363.2    409.5     68.4
   func     SS     rx    rx_clk      2574    199.4    218.7    230.3     30.9
   shift    SS     core  scan_clk   17088    332.4    354.5    400.8     68.4
   shift    SS     rx    scan_clk    2574    328.8    348.1    359.7     30.9

Pass 6 read 396.7 ps for core in func at global route and 356.9 ps routed.
The latest register at global route, ``u_sched.queue[17][1]``, is clocked
through ``clkbuf_2_2_0_core_clock``, the buffer of the net that lost its
rule, which drives 16 buffers (63.4 fF). The stage from it to
``clkbuf_6_40_0_core_clock`` took 75.4 ps at SS, the longest of the path::

   core_clock_root_buf/Y (BUFx24_ASAP7_75t_SL)        23.1   83.0
   wire16603/Y (BUFx12_ASAP7_75t_SL)                  39.7  122.6
   clkbuf_0_core_clock/Y (BUFx24_ASAP7_75t_SL)        37.1  159.7
   clkbuf_2_2_0_core_clock/Y (BUFx24_ASAP7_75t_SL)    49.2  208.9
   clkbuf_6_40_0_core_clock/Y (BUFx12_ASAP7_75t_SL)   75.4  284.4
   clkbuf_7_80__f_core_clock/Y (BUFx24_ASAP7_75t_SL)  26.0  310.3
   clkbuf_leaf_985_core_clock/Y (BUFx12_ASAP7_75t_SL) 28.2  338.5
   u_sched.queue[17][1]$_DFFE_PP_/CLK                 17.4  355.9

These are the capture clock's early arrivals in OpenSTA's setup report at
SS, with the early derate; the clock report takes the late arrival with the
5% late derate, 409.5 ps at the same register.

Routed Timing
=============

Detailed routing ran seven iterations, with 33,322, 3,812, 2,484, 45, 5, 5
and 0 violations, in 80 minutes at a peak of 39.8 GB. The routed design met
setup at SS by 0.9 ps before the threshold swap ECO (-56.3 ps in pass 6),
which swapped 25 cells to SLVT and took it to +17.3 ps::

   eco: before setup 0.9 ps, hold 28.0 ps at SS in func
   eco: round 1, 1 endpoints under 10 ps, 24 swaps so far, setup 17.3 ps
   eco: 2 pins over the slew limit before, 0 after
   eco: after setup 17.3 ps, hold 28.0 ps at SS in func
   eco_check: round 1, func fast, 25 swaps, setup 157.17 -> 157.17 ps, hold 8.22 -> 8.22 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, capture fast, 25 swaps, setup 157.17 -> 157.17 ps, hold -5.90 -> -5.90 ps, 0 endpoints worse, 0 swaps rejected

The walk start path of S12 is not among the worst setup endpoints of the
functional mode; its own slack was not read.

First Sign-off Run
==================

The ``signoff run`` of that ``make signoff`` (commit 0e2f942) failed three
checks before it was stopped for the ECO below, with setup, hold in func and
shift, equiv, lvs, bench, coverage, gatesim, power and macros passing::

   FAIL  crossings    12 of 14 items passed, 264 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_xbuf.pub_bin[7] (rx_clk) to u_xbuf.u_wr_sync.meta[7] (core_clk).
   FAIL  electrical   16 of 19 items passed, 665 s
           fail slew/func/FF: 17 pins over; worst _156631_/A2 0.3275 ns (at most 0.32), _153156_/A2 0.3274 ns (at most 0.32)
   FAIL  slack        59 of 60 items passed, 685 s

Crossings: the top bit of the crossing buffer's Gray write pointer equals
the top bit of its binary pointer, and synthesis kept one register for both
under the name ``u_xbuf.pub_bin[7]`` (``pub_gray[7]`` is absent from the
netlist), so the synchronizer's bit 7 is fed from a register that the
crossing entry did not name. The entry now names ``u_xbuf.pub_bin[7]`` as
well, with that reason (commit 9fc7dbc). The RTL was not changed.

Slack: hold at FF in capture mode missed by 5.9 ps on three inputs of the
register port (``reg_wdata[27]``, ``[7]`` and ``[10]`` to
``u_regs.wdata_q``, clocked by ``scan_clk`` in that mode). The input delay
hangs on the clock pin of ``u_regs.addr_q[14]`` (leaf
``clkbuf_leaf_25_cfg_clock``, 173.9 ps at FF), and the capturing registers
sit on ``clkbuf_leaf_14_cfg_clock`` at 214.3 ps, while the input path holds
two hold buffers and an input buffer of 44.4 ps. The tree stage had repaired
these to 14 ps or more on the placement estimate, and the hold repair at
global route runs in the functional mode only. Setup on these paths has
5.6 ns to spare in that mode.

Electrical: the 17 pins over the limit at FF are loads of one repair net,
``net12947`` (``place12949``, a BUFx10 driving 103 gate inputs of the slot
table's row update within 20 x 9 um, behind ``u_writer.wq_slot[1]``). Its
slew comes from the wire's RC with 98 fF of load: the driver's own output
slew is 20 ps. It met the limit at SS and TT.

ECO at FF
=========

Commit 9fc7dbc adds a session for each mode at FF to the final stage
(flow/eco_fast.tcl), after the setup swaps and before the swap check. It
swaps each LVT gate on the worst hold path of an endpoint under the 2 ps
margin to RVT, and, for each net with a pin over the slew limit, the driver
to SLVT and each LVT gate among the loads to RVT, whose input pins hold
about 4% less capacitance. Registers keep their cells. On the database of
the first run, in trial sessions::

   eco_fast: capture fast, 25 swaps listed, hold -5.9 ps before
   eco_fast: round 1, 5 endpoints under 2 ps, 13 swaps so far, hold 1.0 ps
   eco_fast: slew net net12947, 104 pins
   eco_fast: 17 pins over the slew limit before, 0 after

The driver swap alone had left the worst pin at 324.6 ps. These are swaps
of one cell outline for its twin, so no cell moves and no wire changes, and
the swap check times every mode at SS and FF with the extracted SPEF as
before. The final stage was then run again on a copy of the build in a
clone of commit 9fc7dbc (``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``;
the content stamps kept every stage up to detailed routing and reran fill,
the ECO, the final report and the GDS). The hold misses in capture are
mended at the last stage only; their cause, a hold repair at global route
that sees the functional mode alone, is not changed in this pass.

Sign-off
========

The ``signoff run`` of ``make signoff`` at commit 9fc7dbc ended::

   SIGNOFF PASS hoopoe_fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup passed by +17.3 ps at SS and hold by +1.0 ps at FF, in every mode and
corner. Electrical passed in every mode and corner with no pin over the
limit (worst 313.6 ps at FF on ``_156631_/A2``, 308.0 ps at SS). Crossings,
clocks (30 of 30 items), rtl, equiv, lvs, drc (134 of 667 windows), ir
(1.92% on VDD, 1.64% on VSS), gatesim, bench, coverage (99.67% of lines,
99.29% of branches), mutants (29 of 30, 17 of 20 control) and the goals
(die area 65,074.8 um2) passed. runs/signoff.csv holds its figures.

The release run, ``signoff run signoff/hoopoe_fsync.toml --release --out
build/signoff_release``, was then run on the same database in the same
clone and ended::

   SIGNOFF PASS hoopoe_fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own Checks
==========

``make signoff`` ran the own checks on the final database after its sign-off
run. The following table gives their results.

=======================  ======  ================================================
Check                    Result  Figure
=======================  ======  ================================================
check-floorplan-final    pass    utilization 54.07%, aspect 1.250
views                    pass    every view written, GDS included
views-check              fail    output_min 194.7 ps at SS on ``tx_tdata[0]``,
                                 beyond the 151.7 ps of the pass 6 row; inputs
                                 25.6 ps pending; output maximum 8.7 ps, within
                                 10 ps
clock-report             fail    core insertion 364.6 ps at SS in func and
                                 capture, 354.0 ps in shift, with no pending
                                 row; skew 56.7 ps
slvt-share               pass    2.09% of 110,080 cells (RVT 116)
scan-shift               pass    all 16 chains shift
occ-sim                  pass    24 of 24 items, with SDF at SS and FF
xcheck                   pass    every control output known after reset
checks-selftest          pass    18 of 18 bad inputs rejected as expected
=======================  ======  ================================================

``make signoff`` ended ``signoff failed: views-check clock-report``. The
pending list of commit 9fc7dbc still held the pass 6 figures and no core
insertion rows, which commit 153fe42 had taken out in the expectation that
S21 would close them. The list was rewritten with the figures of this pass
(rows for core insertion in each mode, with the three attempts and what
limits it, and the views rows at 25.6 ps and 194.7 ps), and ``make
clock-report views-check`` was run again with it on the same database; see
section Checks With the New Pending List.

The following table gives the classes of the closure work before and after
the pass, at SS unless another corner is named.

=========================  ===============================  ===============================
Class                      Pass 6                           Pass 7
=========================  ===============================  ===============================
core insertion, func       356.9 ps                         364.6 ps (open)
core insertion, shift      346.2 ps                         354.0 ps (open)
rx insertion, shift        328.0 ps                         326.6 ps
core skew                  57.6 ps                          56.7 ps
clock pin slew at TT       no pin over 60 ps                no pin over 60 ps
data pin slew              110 pins at SS, 172 at FF        none; worst 313.6 ps at FF after
                                                            the swaps at FF
setup after routing        -56.3 ps, +21.3 after the ECO    +0.9 ps, +17.3 after the ECO
hold after routing         +5.5 ps at FF                    -5.9 ps at FF in capture, +1.0
                                                            after the ECO
rtl check                  pass                             pass
static IR drop             1.92%                            1.92%
tree-stage hold cells      12,371                           11,633 (87 more at global route)
sign-off verdict           SIGNOFF OPEN (electrical)        SIGNOFF PASS
=========================  ===============================  ===============================

The reader select copies of S20 removed every reader net from the slew
misses: no pin of the reader is over the limit at any corner. The BUFx24
stages of S21 did not lower routed core insertion, against the 342.8 ps that
the swap gave on the routed database of pass 6 without new routing.

Not checked in this pass: the walk start path's own slack, DRC outside the
windows that the deck ran on, hold after the ECO with the chip's own input
timing (the margin is 1.0 ps), and a run from an empty build folder at
commit 9fc7dbc.

Checks With the New Pending List
================================

Commit 4985c86 holds the rewritten pending list. ``make clock-report
views-check`` at that commit, on the same final database and views, ended::

   PENDING clock_report.core_func_insertion  SS 364.6 ps (limit 350) at u_sched.queue\[17\]\[1\]$_DFFE_PP_/CLK
   PENDING clock_report.core_shift_insertion  SS 354.0 ps (limit 350) at u_sched.queue\[17\]\[1\]$_DFFE_PP_/CLK
   PENDING clock_report.core_capture_insertion  SS 364.6 ps (limit 350) at u_sched.queue\[17\]\[1\]$_DFFE_PP_/CLK
   clock_report: PASS
   PENDING views_check.inputs  SS 25.6 ps ... FF 16.6 ps ...
   PENDING views_check.output_min  SS 194.7 ps ... FF 142.2 ps ...
   views_check: PASS

These checks pass only because the misses stand in the pending list: core
insertion at SS misses the specification's 350 ps in every mode.
