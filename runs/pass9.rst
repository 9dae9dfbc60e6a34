==============================================================================
Ninth Pass to GDS: the South-East Clock Net, Far Registers and a Clock ECO
==============================================================================

.. sectnum::

Run
===

The ninth pass rebuilt the layout of pass 8 from global routing on, with two
changes to flow/grt_pre.tcl (S22, doc/design_review.rst), and then gained a
register swap in the final stage; a clock ECO was tried there and taken out
again (S23). Its stages up to the tree
were those of pass 8: the build folder of pass 8 was copied, and the content
stamps of synthesis, floorplan, placement and tree were the same, so those
stages did not run again. Every stage ran on 8 threads.

Three starts of global routing came first. The first (commit f231665) moved
the load buffer under the overflow 11 rows north; it routed, but was stopped
during detailed routing once the register far from its leaf had been found
(section Causes). The second (2ad786a), which added the rule for registers far from their
leaf, stopped itself in global routing: with
the buffer moved north the net still overflowed beside the same M5 power
strap. The third (29afa51) put the buffer in the middle of its cell of the
power grid, and its global route, detailed route and final stage ran through
(section Before the Final Stage Again). Its sign-off run failed one hold
item, and the own clock report read 351.0 ps. A clock ECO was then added to
the final stage (9131c3c) with a register swap for the hold item (c5bec34);
its detailed route stopped with DRT-1231, so the ECO was taken out of the
stage into ``make eco-clock`` (5a01711). A run of the final stage at 5a01711
was stopped when its log showed that the register swap had swapped nothing,
and the final stage ran again on the same routed database with the swap
fixed (92d6df0). The sign-off run and the
own checks below ran on that database, in the clone at commit 92d6df0; the
later commits change documents only.

Every timing figure below rests on the typical-only Liberty views of the
SRAMs and is therefore an estimate.

Causes
======

Reading the route guides and the DEF of pass 8 showed that the south-east
level-2 net ``clknet_2_2_0_core_clock`` was routed 88 um on M4 and 156 um on
M5 and only 23 um on M6, where the other three level-2 nets lie on M6 and M7
(150 to 190 um on M6). Global routing had set the net's rule aside
(GRT-0273) after 29 extra iterations that could not clear one overflow, and
routed it again on the signal layers; detailed routing followed the guides.
The overflow was in the gcell of the input pin of
``clkbuf_6_34_0_core_clock`` at (227.9, 18.1) um, under a VDD strap on M5
at x = 228.3 um, with its via stack to the rails in every row, and a VDD
strap on M6 at y = 18.2 um. A global route of the pass 8 design with only that
buffer moved 3 um north routed the net on M6 and M7 without overflow, and
its latest register came 10.6 ps earlier at the global-route estimate
(ad hoc session, not committed).

The latest register of passes 7 and 8, ``u_sched.queue[17][1]``, stands at
(227.3, 48.9) um, west of read-buffer macro 1, and hung on leaf
``clkbuf_leaf_985_core_clock`` at (266.3, 47.5) um on the macro's east side.
Its leaf net crossed the macro in 111 um of routed wire and clocked it 14 ps
after its leaf. Four core registers of the tree are more than 20 um from
their leaf buffer (27 to 45 um).

Global Route
============

``grt_pre.tcl`` of commit 29afa51 logged::

   grt_pre: u_writer.iw_data\[30\]$_DFF_P_ moved from clkbuf_leaf_32_core_clock (27.3 um) to clkbuf_leaf_34_core_clock (3.1 um)
   grt_pre: u_index.bank_addr\[1\]\[2\]$_DFF_P_ moved from clkbuf_leaf_32_core_clock (27.8 um) to clkbuf_leaf_34_core_clock (2.8 um)
   grt_pre: u_reader.tick_number\[10\]$_DFF_P_ moved from clkbuf_leaf_147_core_clock (45.3 um) to clkbuf_leaf_55_core_clock (3.3 um)
   grt_pre: u_sched.queue\[17\]\[1\]$_DFFE_PP_ moved from clkbuf_leaf_985_core_clock (40.3 um) to clkbuf_leaf_1076_core_clock (4.1 um)
   grt_pre: 4 registers moved to a nearer leaf
   grt_pre: trial global route 1, 10 clock net overflows
   grt_pre: clkbuf_6_34_0_core_clock moved by (-2.09, 2.46) um to the middle of its power grid cell
   grt_pre: clkbuf_6_34_0_core_clock legalized at 225.774 20.52 um
   grt_pre: trial global route 2, 0 clock net overflows

The ten overflows of the first trial were eight gcells of the south-east
level-2 net around the old place of that buffer and two of the north-east
level-2 net at (274.2 to 275.3, 163.6) um, where no buffer of that net
stands; the second trial had none. The stage's own global route then logged
no GRT-0273, and the four level-2 nets of the core tree lie on M6 and M7 in
the routed DEF (south-east: 108 um on M6, 153 um on M7, 5 um below M6).
After the stage's slew and hold repairs, setup was +8.1 ps and hold +11.7 ps
with global-route parasitics (pass 8: +5.5 and +10.0 ps).

Detailed routing took 63 min with 39.5 GB at its peak and ended with no
violation.

Before the Final Stage Again
============================

The final stage of 29afa51 made 138 threshold swaps with none rejected. Its
``signoff run`` ended::

   SIGNOFF FAIL hoopoe_fsync (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failing item was hold in capture at FF, -0.67 ps from ``reg_wdata[27]``
to ``u_regs.wdata_q[27]``: the same register port input as on pass 7, where
the input delay hangs on one cfg_clk leaf and the register sits on a leaf
about 40 ps later, and the hold rounds of the final stage had left it short
with every cell of its path already RVT (two hold buffers and the input
buffer). The own clock report of that database gave core insertion at SS of
351.0 ps in func and capture (at ``u_reader.r_data[137]``) and 340.4 ps in
shift, with core skew 41.9 ps; rx met the limits. The own checks that ran
(floorplan, views, views-check, slvt-share, scan-shift) passed; the run was
stopped during occ-sim to give memory to the ECO's detailed route.

On that routed database with its extracted SPEF (func, SS, an OpenSTA session
grouping each register's late arrival by its level-2 buffer), the latest
register of each quadrant was at 351.0 ps (south-east), 347.6 ps
(north-west), 345.9 ps (north-east) and 330.9 ps (south-west); pass 8 had
364.6, 346.2, 341.2 and 331.4 ps. Every register over 350 ps hung below
``clkbuf_7_68__f_core_clock``, a BUFx12 driving 18 leaf buffers and one dummy
load of the tree builder (34.6 fF, 38.1 ps at SS), which the BUFx24 rule of
the tree stage (S21) had passed over because of the dummy load. With that
buffer swapped to a BUFx24 in the same session, without new routing, the
latest register came at 347.6 ps (north-west) and the south-east at 347.3 ps.

Clock ECO
=========

``make eco-clock`` (flow/eco_clock_pick.tcl, flow/eco_clock.tcl), then run
inside the final stage, logged::

   eco_clock_pick: latest register 351.0 ps, 229 registers later than 347.0 ps
   eco_clock_pick: clkbuf_7_68__f_core_clock BUFx24_ASAP7_75t_SL above 196 late registers
   eco_clock_pick: clkbuf_7_67__f_core_clock BUFx24_ASAP7_75t_SL above 10 late registers
   eco_clock_pick: clkbuf_7_46__f_core_clock above 23 late registers does not qualify
   eco_clock: 2 swaps, 10 cells moved, 34 nets routed again

Detailed routing then kept the routed wires of the other nets, with 309
violations after its first pass over the design and 78 after the second,
using 37.5 GB, and stopped in its third pass::

   [ERROR DRT-1231] Pin u_reader.r_index\[6\]$_SDFFE_PP0P_/SI does not have access point

That register is not among the moved cells, as with the slew ECO of pass 6
on a scan enable pin. The first try of this ECO, beside the sign-off run of
29afa51, was ended by the kernel for lack of memory during the same
routing. The ECO is kept as its own target, outside the final stage.

Final Stage Again
=================

The final stage ran again at commit 92d6df0 on the same routed database
(15.8 min), with the clock ECO out of the stage and the register swap of
flow/eco_fast.tcl in it (its first version, c5bec34, took the path's last
pin, the input port, and swapped no register). Its logs::

   eco: after setup 19.3 ps, hold 27.6 ps at SS in func
   eco_fast: 3 endpoints under 2 ps after the rounds, 3 registers to RVT, hold 1.9 ps
   eco_check: round 1, capture fast, 141 swaps, setup 163.41 -> 163.41 ps, hold -7.57 -> 1.93 ps, 0 endpoints worse, 0 swaps rejected
   eco: no endpoint worse in any mode or corner in round 1
   eco_apply: 141 swaps made, 0 candidates rejected

The three registers are ``u_regs.wdata_q[27]``, ``[7]`` and ``[10]``, the
captures of the ``reg_wdata`` inputs named in flow/eco_fast.tcl since pass 7.
The tree is not touched by the final stage, and the own clock table of this
database is the same to the last digit as that of 29afa51.

Sign-off
========

The sign-off steps of ``make signoff`` ran as separate make targets side by
side in the clone at 92d6df0, to fit the session: ``make signoff-run
SIGNOFF_ARGS=--record``; the own checks one after another
(check-floorplan-final, views, views-check, clock-report, slvt-share,
scan-shift, occ-sim, xcheck, picture); ``make checks-selftest``; and, once
the CI run of f242694 had ended beside them, the release run ``signoff run
signoff/hoopoe_fsync.toml --release --out build/signoff_release``. The
first check-floorplan-final failed in 0 s, before running, because two make
processes rewrote the same content stamp at once; it was run again alone
and passed. The first recorded sign-off run was ended by the kernel for lack
of memory after 5 min, beside the other steps and the CI run; it was run
again alone once they had ended (the release run had passed meanwhile), and
ended::

   SIGNOFF PASS hoopoe_fsync: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and the release run::

   SIGNOFF PASS hoopoe_fsync: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Setup is +19.3 ps at SS in func and capture and hold +1.9 ps at FF in
capture; no data pin is over the slew limit (worst 316.1 ps at FF); static IR
drop is 1.92% on VDD and 1.64% on VSS; DRC ran on 134 of 667 windows with
72,776 markers in the 18 rules that stock blocks break too.

Own Checks
==========

=======================  ======  =======  ================================================
Check                    Result  Time     Figure
=======================  ======  =======  ================================================
check-floorplan-final    pass    24 s     utilization 54.07%, aspect 1.250 (second run)
views                    pass    459 s    every view written, GDS included
views-check              pass    114 s    inputs 0.0 ps, maximum clock-to-output 6.7 ps
                                          at SS and 8.7 ps at FF, minimum 6.4 ps at SS
                                          and 8.2 ps at FF
clock-report             pass    734 s    core insertion 351.0 ps at SS in func and
                                          capture, under its pending rows; 340.4 ps in
                                          shift; skew 41.9 ps; rx 330.4 ps in shift
slvt-share               pass    5 s      2.09% of 109,994 cells (RVT 116)
scan-shift               pass    200 s    all 16 chains shift 256 bits
occ-sim                  pass    265 s    24 of 24 items, with SDF at SS and FF
                                          (runs/occ_sim.rst)
xcheck                   pass    120 s    every control output known after reset
checks-selftest          pass    1932 s   19 of 19 bad inputs rejected as expected
=======================  ======  =======  ================================================

``make picture`` on the final database wrote runs/hoopoe_fsync_route.png.

Before and After by Class
=========================

=========================  ===============================  ===============================
Class                      Pass 8                           Pass 9
=========================  ===============================  ===============================
core insertion, func       364.6 ps (open)                  351.0 ps (open, pending)
core insertion, shift      354.0 ps (open)                  340.4 ps
core skew                  56.7 ps                          41.9 ps
rx insertion, shift        326.6 ps                         330.4 ps
south-east level-2 net     M4 and M5, rule set aside        M6 and M7 with its rule
setup after routing        +17.3 ps                         +19.3 ps
hold after routing         +1.0 ps at FF in capture         +1.9 ps at FF in capture
static IR drop             1.92% VDD, 1.64% VSS             1.92% VDD, 1.64% VSS
sign-off verdict           SIGNOFF PASS                     SIGNOFF PASS
=========================  ===============================  ===============================

Not run or not checked in this pass: ``make signoff`` as one command from an
empty build folder (its stages and steps ran as above); the clock ECO on the
routed database, which stopped; the BUFx24 rule with dummy loads in the tree
stage, which needs a pass from the tree; DRC outside the windows that the
deck ran on.
