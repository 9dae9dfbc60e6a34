==============================================================================
Fourth Pass to GDS
==============================================================================

.. sectnum::

Run
===

The fourth pass is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on a
clean checkout of commit d57d528. That commit holds the four RTL changes
after the freeze (the writer's split room compare, the reset of
``slice_beats``, the egress start rule and the index's low unit sum for the
tick address), the stitch change of afd0453, and tree-stage margins of 35 ps
for setup and 22 ps for hold. Detailed routing ran on 4 threads and every
other stage on 8. The run was then repeated from the routed database with
the ECO stage of commits 929223f and 475cb2d and their pending file applied
on top of d57d528 (pass 4 ECO below), so that no stage before the final one
was built again. The scheduler fix of 6c89514 (doc/design_review.rst, S9)
came after d57d528 and has not been through layout.

Every timing figure below rests on the typical-only Liberty views of the
SRAMs and is therefore an estimate.

Stages
======

The following table gives each stage's run time and figures. Setup is the
worst slack of the functional mode at the slow corner. Hold is the worst of
the session's corners and, in the hold rows, of that mode.

======================  ========  =========  ========  =========  ==============================
Stage                   Time      WNS (ps)   TNS (ns)  Hold (ps)  Notes
======================  ========  =========  ========  =========  ==============================
synthesis               3 min                                     95,987 cells
floorplan, placement    6 min                                     utilization 53.96%, 16 chains
clock tree and repair   5 min     -44.0      -0.15     -100.3     before repair
                                  +34.4      0         -60.0      after repair, 4,317 hold buffers
hold, shift             2 min                          -63.9      +0.5 after, 4,491 hold buffers
hold, capture           2 min     +33.4                -4.4       +6.9 after, 4,704 hold buffers
hold, func              2 min     +28.7                +6.9       +12.9 after, 4,893 hold buffers
global route            8 min                                     overflow 0, 944,314 um
detailed route          130 min                                   0 violations, 38.9 GB peak
fill, final report      7 min     -66.7      -0.10     +1.6       extracted, two corners
ECO, final report       15 min    +10.9                +1.6       44 threshold swaps (pass 4 ECO)
======================  ========  =========  ========  =========  ==============================

Detailed routing ran seven iterations, with 34,894, 4,454, 3,183, 87, 8, 8
and 0 violations.

Routed Timing
=============

The tree stage repaired setup to +34.4 ps against its 35 ps margin, and the
hold sessions left +28.7 ps. The extracted design lost 95 ps of that on the
hand-off between the scheduler's send queue and the reader's walk start::

   clock network delay (propagated)                           339.8
   u_sched.sq_flow[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)        420.2
   place13267/Y (BUFx10_ASAP7_75t_L)      fan-out 66          591.0
   place13262/Y (BUFx6f_ASAP7_75t_L)      fan-out 28          765.6
   ... 12 levels of the tick take and walk start ...
   u_reader.walk_busy$_SDFFE_PP0P_/D                          1250.2
   clock network delay at the capture register                 269.0
   slack                                                       -66.7

The launch register is clocked 70.8 ps after the capture register, and one
buffer of the flow number's fan-out takes 175 ps over its wire. The first
sign-off run of the pass found the same -66.7 ps on two endpoints, 0.8 ps
on one ``tx_tdata`` output, and hold met at every corner (+1.6 ps at FF in
func, +1.1 ps in shift).

ECO
===

The ECO stage (flow/eco.tcl) runs on the filled database before the final
report. It reads the extracted parasitics and swaps every LVT cell on the
worst path of each endpoint under a 10 ps margin to its SLVT twin, which
has the same outline and pins, so no cell moves and no wire changes. It
also swaps the drivers of nets over the slew limit. The stock
``repair_timing -sequence vt_swap`` stopped with a segmentation fault in the
global router's callback on the routed database, so the swaps are made by
the script itself. On the routed database of the pass it printed::

   eco: before setup -66.7 ps, hold 29.4 ps at SS
   eco: round 1, 3 endpoints under 10 ps, 29 swaps so far, setup -8.6 ps
   eco: round 2, 1 endpoints under 10 ps, 43 swaps so far, setup 10.9 ps
   eco: 23 pins over the slew limit before, 16 after
   eco: 44 cells swapped to SLVT

Sign-off
========

The ``signoff run`` of the pass ended SIGNOFF
FAIL with 20 checks passing. Its two failures were stale pending rows:
crossings now passes, since the stitch no longer ends the ref part of chain
15 on a first synchronizer stage, and the egress goal reads 1000. The open
misses were these.

==========  ================================================================
Check       Miss
==========  ================================================================
slack       setup -66.7 ps at SS in func and capture on two endpoints
            (``u_reader.walk_busy``, ``u_reader.tick_tag[0]``), 0.8 ps on
            one ``tx_tdata`` output; hold met at every corner
clocks      the OCC control registers clocked from the port with no tree;
            clock slew 61.5 ps at TT on one pin against 60 ps
electrical  23 pins over the slew limit at SS (worst 331.7 ps), all loads
            of the repair buffer ``place16281`` (BUFx24, 146 pins); no port
            buffer on core_clk and rx_clk
rtl         ``tx_tkeep[0]`` and 30 reader registers not proved, through two
            RTL registers without a partner
ir          VSS drop 3.107% against 3%
==========  ================================================================

The own checks of ``make signoff`` then gave: check-floorplan-final, views,
clock-report (core insertion 375.9 ps at SS against 350, skew 75.1 ps, rx
insertion 359.7 ps in shift), slvt-share (2.04%), scan-shift (16 chains),
occ-sim pass, and xcheck found every control output known after reset and
failed only on its stale pending row for ``tx_tlast``. The pending file was
rewritten with these figures.

Sign-off after the ECO
======================

The first ECO run wrote the database from the session that had extracted
the parasitics. Its final report met setup (+10.9 ps) and hold (+1.6 ps at
FF), and its sign-off run passed slack at SS and TT in every mode, except
hold at FF in shift by 0.04 ps on the ``reg_wdata[4]`` input. But drc and
lvs failed: 27 wire and via shapes of the database were missing from the
GDS, and 477 M2 and 2,880 M3 corner-spacing markers appeared near
(210, 115) um, which stock blocks do not have. The DEF written by that
session shows the routed wires reordered by the extraction. The ECO was
therefore split in two sessions (commit 9d25400): the timing session
writes only the list of swaps, and ``eco_apply.tcl`` makes them on the
filled database. The DEF of the result differs from the routed one only in
the 44 cell masters. The first ECO run's sign-off was ended by the
out-of-memory killer after 2,298 s, when two sign-off runs and CI ran at
once, with every check but the record reported.

The ECO run with the split sessions (``make final`` and ``make signoff-run
SIGNOFF_ARGS=--record`` on the same routed database, the ECO and pending commits up to 9d25400 applied
on top of d57d528) gave these results.

==========  ======  ========================================================
Check       Result  Figure
==========  ======  ========================================================
lvs, drc    pass    the GDS holds every shape of the database
slack       fail    setup met at SS, TT and FF in every mode; hold -0.04 ps
                    at FF in shift on ``reg_wdata[4]`` to ``u_regs.wdata_q[4]``,
                    which had +1.1 ps before the swaps
electrical  open    16 pins over the slew limit at SS (worst 326.4 ps), 25
                    at TT, 64 at FF
ir          open    VSS drop as before
crossings   pass
==========  ======  ========================================================

The run ended SIGNOFF FAIL with 22 checks passing, failed: slack (the hold
miss above), open: rtl, ir, clocks, electrical. runs/signoff.csv holds its
figures.

The ECO checks hold at SS only, which let the swaps take 1.1 ps from the
worst hold path at FF. The pending file now lists that miss.
