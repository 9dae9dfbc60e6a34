==============================================================================
Eighth Pass to GDS: the Layout of Pass 7 From an Empty Build Folder
==============================================================================

.. sectnum::

Run
===

The eighth pass is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit 9b71742, with an empty build folder, started at
20:36. Its layout inputs are those of pass 7 (commit 9fc7dbc), whose stages
had come from three starts (runs/pass7.rst); no layout input changed. While
detailed routing ran, the clone was pulled to commit a44c503, which changes
the hand-off views (flow/views.tcl, flow/views_model.tcl,
scripts/views_check.tcl, a case file) and the pending list. None of these
files is an input of a layout stage, so the content stamps are the same at
both commits, and the sign-off run, the views and every own check ran at
a44c503. Every stage ran on 8 threads. Nothing else heavy ran beside
detailed routing; the CI run of a44c503 ran beside the final stage and the
start of the sign-off run.

Every timing figure below rests on the typical-only Liberty views of the
SRAMs and is therefore an estimate.

The Same Layout as Pass 7
=========================

The stage logs give the same figures as pass 7 at every stage (tree stage,
hold sessions, global route, detailed route, swap ECO), and the databases
that the flow's logs hash agree from placement to detailed routing
(``3_3_place_gp`` 649798a8, ``4_1_cts`` fd7733a7, ``5_2_route`` 621a87e4),
except the global route database, whose bytes differ with the same figures
in its log. The final database and DEF are the same files as those of
pass 7 (SHA-1 of ``6_final.odb`` fbc56739 and of ``6_final.def`` d83a23ba in
both builds). The GDS files differ in their bytes, and so does the
synthesis netlist ``1_2_yosys.v``, whose cell count is the same.

Stages
======

The following table gives each stage's wall time from the result files'
times and the figures of the flow's logs. Setup is the worst slack of the
functional mode at SS, hold the worst of the session's corners.

======================  ========  =========  =========  ==============================
Stage                   Time      WNS (ps)   Hold (ps)  Notes
======================  ========  =========  =========  ==============================
synthesis               4.7 min                         96,598 cells at sign-off
floorplan, placement    7.3 min
clock tree, hold        15.7 min  +34.5      +14.8      6,686 + 551 + 47 cells in the
                                                        hold sessions, as in pass 7
global route            17 min    +5.5       +10.0      overflow 0, 87 hold buffers,
                                                        -8.2 ps before them
detailed route          79 min                          0 violations, 39.2 GB
fill, swap ECO          14 min    +17.3      +1.0       142 swaps, none rejected in
                                                        any mode or corner
final report, GDS       8 min     +17.3      +8.2       extracted, func; hold in
                                                        capture at FF +1.0 ps
======================  ========  =========  =========  ==============================

Sign-off
========

``make signoff`` took 251 min from the empty build folder to the end of
the self-tests. Its ``signoff run`` ended, after 1,913 s::

   SIGNOFF PASS hoopoe_fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

It rewrote runs/signoff.csv with the same content as the committed file of
pass 7. The release run, ``signoff run signoff/hoopoe_fsync.toml --release
--out build/signoff_release``, was run in the same clone on the same
database while the own checks ran, and ended::

   SIGNOFF PASS hoopoe_fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own Checks
==========

``make signoff`` ran the own checks on the final database after its sign-off
run. The following table gives their results and times.

=======================  ======  =======  ================================================
Check                    Result  Time     Figure
=======================  ======  =======  ================================================
check-floorplan-final    pass    33 s     utilization 54.07%, aspect 1.250
views                    pass    393 s    every view written, GDS included; 680 inputs
                                          take the block derates (largest change 28.5 ps
                                          at SS, 17.8 ps at FF), 719 earliest arcs a
                                          corner
views-check              pass    122 s    inputs 0.0 ps, maximum clock-to-output 6.6 ps
                                          at SS and 8.7 ps at FF, minimum 6.4 ps at SS
                                          and 8.1 ps at FF; no pending row
clock-report             pass    734 s    core insertion 364.6 ps at SS in func and
                                          capture, 354.0 ps in shift, under its pending
                                          rows; skew 56.7 ps; rx 326.6 ps in shift
slvt-share               pass    4 s      2.09% of 110,080 cells (RVT 116)
scan-shift               pass    263 s    all 16 chains shift 256 bits
occ-sim                  pass    295 s    24 of 24 items, with SDF at SS and FF, the same
                                          lines as pass 7 (runs/occ_sim.rst)
xcheck                   pass    206 s    every control output known after reset
checks-selftest          pass    2321 s   19 of 19 bad inputs rejected as expected, the
                                          new ``views_bad_early_model.tcl`` among them
=======================  ======  =======  ================================================

The clock table is the same to the last digit as that of pass 7
(runs/clock_report.rst). ``make picture`` on the final database wrote the
same file as runs/hoopoe_fsync_route.png of pass 7.

Clock Tree
==========

The latest core registers at SS hang below the level-2 buffer of the
south-east quadrant. On the routed database with the extracted SPEF at SS
(func, a session of OpenSTA that groups each register's late arrival by the
level-2 buffer above it), the latest register of each quadrant is:

==============================  =======  ===========  ==============================
Level-2 buffer                  Sinks    Latest (ps)  Register
==============================  =======  ===========  ==============================
``clkbuf_2_2_0_core_clock``     4,106    364.6        ``u_sched.queue[17][1]``
``clkbuf_2_1_0_core_clock``     2,602    346.2        ``u_reader.entry_left[3][4]``
``clkbuf_2_3_0_core_clock``     6,442    341.2        ``u_slots.row_start[3][20]``
``clkbuf_2_0_0_core_clock``     3,938    331.4        ``u_slots.row_slices[4][20]``
==============================  =======  ===========  ==============================

``clkbuf_2_2_0_core_clock`` stands at (227.1, 89.4) um and drives 16
level-6 buffers, six of them at y = 18 to 42 um near the south edge; its
wire to ``clkbuf_6_40_0_core_clock`` at (266.3, 38.9) um took 27.8 ps in
the capture path at SS, and the wire of ``clkbuf_2_1_0_core_clock`` to its
farthest load 13.5 ps. Ahead of the tree, the path from the port to the
input of the root buffer ``clkbuf_0_core_clock`` takes 135.6 ps at SS:
port buffer 24.0 ps, OCC clock gate 13.6 ps, OCC multiplexer 24.1 ps, root
buffer 24.9 ps, the repeater ``wire16603`` 27.5 ps, and 21.6 ps at the port
and on the wires to the middle of the registers.

Global routing logged, as in pass 7::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_0_core_clock

Its last overflow was at the input pin of ``clkbuf_6_34_0_core_clock``
(227.9, 18.1) um, among dense logic at the south edge. The routed database
still gives the net ``CTS_NDR_1`` (double spacing, default width). A later
reading of this pass's route guides and DEF (runs/pass9.rst) found what the
first reading missed: with the rule set aside, global routing also routed
the net on the signal layers, and detailed routing followed the guides, so
the net lies 88 um on M4 and 156 um on M5 and 23 um on M6, where every
other net above the leaves lies on M6 and M7. That layer change is the slow
stage. The pin sat under a crossing of a VDD strap on M5 and one on M6.

Two what-if sessions on the tree database of pass 7, with placement
parasitics and the clock wires priced on M6 (ad hoc, not committed), looked
for a next step. The placement estimate reads the latest register at
393.6 ps, against 364.6 ps routed. Moving each level-2 buffer to the
centroid of its loads made it 403.4 ps, and moving the six far loads of the
south-east level-2 net onto a new BUFx24 at their centroid made it 409.7 ps.
Neither was taken into a pass.

Before and After by Class
=========================

The following table gives the classes of the closure work on the first
sign-off run (pass 4) and on this pass, at SS unless another corner is
named.

=========================  ===============================  ===============================
Class                      Pass 4                           Pass 8
=========================  ===============================  ===============================
core insertion, func       375.9 ps                         364.6 ps (open, pending)
core insertion, shift      367.1 ps                         354.0 ps (open, pending)
core skew                  75.1 ps                          56.7 ps
rx insertion, shift        359.7 ps                         326.6 ps
clocks check               OCC registers on port nets,      30 of 30 items
                           61.5 ps at TT
electrical                 16 pins at SS, 64 at FF          none; worst 313.6 ps at FF
rtl check                  ``tx_tkeep[0]`` differs          6 of 6 items
static IR drop             VSS 3.107%                       1.92% VDD, 1.64% VSS
setup after routing        -66.7 ps                         +0.9 ps, +17.3 after the ECO
hold after routing         -0.04 ps at FF in shift          +1.0 ps at FF in capture
                                                            after 13 RVT swaps
Liberty model, inputs      not read                         0.0 ps (was +25.6 ps in pass 7)
Liberty model, min output  not read                         6.4 ps (was +194.7 ps in pass 7)
sign-off verdict           SIGNOFF FAIL                     SIGNOFF PASS
=========================  ===============================  ===============================

Not checked in this pass: the walk start path's own slack, DRC outside the
windows that the deck ran on, hold after the ECO with a chip's own input
timing (the margin is 1.0 ps), and the Liberty model in a chip-level
session with another block.
