==============================================================================
Clock Tree for Power: Leaf Stage, Clock Gates and Shift Sessions
==============================================================================

.. sectnum::

Design
======

The clock network of release 1.1 is built in three steps at the tree stage.
Before the tree, flow/clock_leaves.tcl cuts the registers of each tree root
(``core_clock``, ``rx_clock``, ``ref_clock``, ``cfg_clock``) into leaves of
at most 24 flops within 40 um of width plus height. Each leaf of ungated
registers gets an SLVT buffer chosen by its flop count, and the registers of
each clock gate of the RTL are cut into leaves of their own within 60 um,
each driven by a copy of the gate with the same enable and test enable,
placed at the middle of its registers and sized by its load. The tree
builder then joins the leaf drivers, with its own sink clustering and its
insertion delay handling off. After the tree, flow/clock_upsize.tcl adds a
level of four BUFx12 below a core tree stage that drives 20 or more stages
and makes BUFx24 every core stage above the leaves whose load reaches 40 fF
with its wire. Each SRAM clock pin gets a BUFx6f beside the nearest buffer
leaf of its clock, never on a gated leaf.

The following table gives the leaf drivers and the delays they were chosen
for, from the Liberty tables at SS with 40 ps of input slew.

==============  ================================  ===========================
Leaf            Driver (SLVT)                     Delay at its load (ps)
==============  ================================  ===========================
18 to 24 flops  BUFx6f                            33 at 19 fF
13 to 17 flops  BUFx4f                            34 at 14 fF
7 to 12 flops   BUFx3                             34 at 10 fF
1 to 6 flops    BUFx2                             30 to 32 at 3 to 6 fF
gate leaf       ICGx2, x3, x5, x8DC from 0, 5,    26 to 36
                9 and 14 fF (0.5 fF a flop and
                0.2 fF a micron of width and
                height)
==============  ================================  ===========================

In every flow session that reads a mode SDC for timing in shift (the hold
sessions of the tree stage and the clock report), flow/clock_gate_case.tcl
holds SE at 0 on every clock gate by case analysis after the SDC. The final
stage no longer runs the clock ECO.

Runs
====

All runs used OpenROAD 26Q2 of the installed flow at four threads. The
placement of release 1.0 was copied from the rebuild of commit 2b6018f with
equal content stamps, and the gated placement came from the trial branch
wip/flowtree-gates, which merges main at commit cf26075 (clock gates of
the slot table, index, crossing buffer, writer, reader, TLL, scheduler,
register block and station time, 402 ICG cells at synthesis) with this
work. Tree options were tried
in tree stage sessions without timing repair and hold sessions, which do
not touch the clock network. Full tree stages and global routes ran on the
1.0 placement at commits 2047747 (run ``tree l1``) and 886d63b (run
``tree l2``).

Three measures of the clock were taken. ``make clock-report
CLOCK_PARASITICS=placement`` prices every clock wire with the platform's
51 ohm/um and reads 560.9 ps of core insertion at SS on the 1.0 tree, which
routed at 351.0 ps, so it serves only for comparisons. An OpenSTA session
(ad hoc, not committed) read the same registers with clock wires priced on
M6, as the tree stage does, and a second one with global-route parasitics.
Power is an estimate of OpenSTA's report_power at TT in func with the
placement or global-route parasitics: the OCC gate outputs are annotated as
the PLL clocks, since OpenSTA would otherwise take the OCC enables for data
of unknown activity, and each gated leaf's clock carries the duty of its bank
from the measured bank duties (485 of 581 gate leaves matched their bank by
name, 84 took the mean duty of their unit's candidate banks, 12 were taken
as always on). Every timing figure rests on the typical-only SRAM views and
is an estimate.

Dummy Loads of 1.0
==================

The tree builder balances the pin load of sibling buffers, not their wire.
After the tree it adds to each buffer an inverter or buffer whose input
capacitance makes up the difference to the largest sum of input pin
capacitance among its siblings. In 1.0 the leaves were clustered by load, a
cluster closing once its estimated capacitance passed a limit set by the
input capacitance of the BUFx12 leaf buffer, so the 1,496 core leaves held
2 to 27 flops (most 11 to 13). Almost every leaf below the fullest one of its parent got a
dummy load: 1,507 in all, 875 of them INVx1, 276 INVx2 and 124 INVx3, and
1,288 of them in the core tree. Since the wire of a leaf weighs as much as
its pins, they evened out little of the real load. With leaves of 24 flops
the tree builder adds 68 dummy loads, all at stages above the leaves where
the number of loads differs between siblings. They were kept: on the tree
builder's own leaves of 24 flops, leaving them out raised the core skew at
the tree stage from 58.9 to 70.7 ps, and they cost about 0.4 mW of
estimated power.

Leaf Stage
==========

A BUFx12 draws about 8.4 uW of internal power at 1 GHz and 15 fF at TT, a
BUFx6f 4.0 uW and a BUFx3 2.1 uW, and the delay of a BUFx6f at SS equals
that of a BUFx12 up to about 25 fF. Leaves of 24 flops under a BUFx6f
halve the number of leaf buffers and take one level off the tree. Leaves of
16 flops read 387.8 ps and 30 flops read 51 ps of clock
pin slew at TT at the tree stage. A limit of 30 um cut rows of flops into 83
leaves of 1 to 5 flops, which ran early. Buffers of 100 um on the trunks
stay: 60 um added a stage (407.8 ps) and 150 um raised the core skew to
96.7 ps. The tree builder's branch buffers at 40 and 70 um added stages
(506.2 and 446.0 ps).

The following table gives the tree stage sessions on the 1.0 placement,
with clock wires on M6, at SS for insertion and skew and at TT for slew and
power.

===========================================  ======  =========  ========  ========  ==========
Tree                                         Core    Insertion  Skew      Slew TT   Tree power
                                             leaves  core (ps)  core (ps) (ps)      TT (mW)
===========================================  ======  =========  ========  ========  ==========
1.0: BUFx12 leaves, clustered by load        1,496   396.5      41.6      49.7      18.8
same without dummy loads                     1,496   396.7      42.7      47.6      18.1
tree builder's leaves, 24 flops, BUFx6f      727     381.7      70.7      39.9      8.8
same with dummy loads                        727     379.0      58.9      40.1      8.8
own leaves within 30 um, by flop count       821     379.6      60.1      31.0      8.9
own leaves within 40 um (tree l2)            755     378.5      58.8      43.3      8.8
===========================================  ======  =========  ========  ========  ==========

Stages Above the Leaves
=======================

The rule of pass 6 (BUFx24 for a stage with three or more buffer loads) was
blocked by the dummy loads, which are inverters. With leaves of 24 flops,
no BUFx24 left the latest core register at 391.6 ps and BUFx24 on the root
and quadrant stages only at 385.8 ps, against 379.0 ps when the heaviest
stages above the leaves were BUFx24 as well, so stages are now sized by
load. BUFx24 on every stage above the leaves made it 375.1 ps against
369.7 ps at global route, because their inputs load the quadrant nets.

The tree builder places no buffer within 100 um of a quadrant stage, so a
quadrant stage drives every stage above the leaves of its quadrant: 16 on
the 1.0 placement and 32 on the gated one, where its net took 57 ps and
43 ps more on its wire. A level of four BUFx12 below such a stage took the
latest gated-trial register from 428.4 to 413.0 ps with the skew from 85.8
to 56.8 ps, but added 8.9 ps on the 1.0 placement, so it is added only
below stages of 20 or more stage loads.

Global Route
============

Runs ``tree l1`` (own leaves within 30 um) and ``tree l2`` (within 40 um,
the driver sizes of section Design) went through the tree stage and global
route. The tree stage of tree l2 logged::

   clock_leaves: core_clock, 17088 registers on 755 leaf buffers, 0 behind 0 clock gates with 0 copies
   clock_upsize: 0 stages added below the wide core tree stages
   cts_post: after repair
   worst slack max 34.92
   hold_mode: 7645 cells added in hoopoe_fsync_shift

Neither global route had an overflow, nor a clock net overflow in the trial
route of grt_pre.tcl, so no clock buffer moved. ``make clock-report
CLOCK_PARASITICS=placement`` on the tree stage database read core insertion
at SS of 560.9 ps on the 1.0 tree, 521.1 ps on tree l1 and 541.0 ps on tree
l2 (skew 131.2, 153.3 and 155.4 ps), and rx insertion in shift of 489.4,
462.6 and 462.6 ps; its pricing of 51 ohm/um weighs the longer leaves of tree
l2. The following table compares the trees on the global route, in the same
sessions, with the 1.0 tree on the global route of its rebuild.

=====================================  ==============  ==============  ==============
Item                                   1.0 tree        tree l1         tree l2
=====================================  ==============  ==============  ==============
core insertion, SS (ps)                386.1           369.7           368.2
core skew, SS (ps)                     45.5            65.3            62.7
rx insertion, SS (ps)                  229.3           220.7           220.8
worst clock pin slew, TT (ps)          43.1            37.3            44.5
tree cells                             1,985 buffers,  1,076 buffers,  1,005 buffers,
                                       1,507 dummies   69 dummies      68 dummies
estimated tree power, TT (mW)          19.3            9.3             9.1
register clock pins, TT (mW)           15.6            15.7            15.7
setup, SS, func (ps)                   +8.1 (pass 9)   -5.7            -7.4
hold at global route (ps)              +11.7 (pass 9)  +10.9           +12.7
hold cells of the tree stage           7,284 (pass 8)  7,242           7,674
=====================================  ==============  ==============  ==============

The 1.0 tree routed at 351.0 ps before the clock ECO (pass 9), 35 ps under
its global-route figure. The same step would put tree l2 near 333 ps, but no
layout of it was routed. The worst setup path of tree l1 at global route
runs from ``u_sched.sq_flow[0]`` on a full leaf (clock at 339.7 ps) to
``u_reader.tick_last`` on a leaf of 6 flops under a BUFx4f (280.0 ps). That
skew between a full and a small leaf led to the driver sizes and the 40 um
limit of tree l2, which cut the small leaves from 83 to 24 but left the
skew at global route at 62.7 ps: the spread now comes from the quadrant
nets and the stages above the leaves.

Clock Gates
===========

The tree builder of this OpenROAD does account for the delay through a
clock gate, but only with its insertion delay handling: it then puts clock
gates and macros on a tree of their own, the registers on a second tree
behind a ``clkbuf_regs`` buffer, builds a tree below each gate and balances
the average arrivals with delay buffers from the static timer. That adds a
stage below every gate and delays the ungated registers to the gated ones.
It is switched off (``-no_insertion_delay``), and a gate copy takes the
place of a leaf buffer instead, so a gated register has as many stages as an
ungated one and differs only by the gate's delay against the buffer's. The
option ``-balance_levels`` is obsolete in this version (CTS-0132).

On the gated placement the tree stage logged::

   clock_leaves: core_clock, 8421 registers on 397 leaf buffers, 8679 behind 398 clock gates with 180 copies
   clock_leaves: cfg_clock, 176 registers on 12 leaf buffers, 63 behind 2 clock gates with 1 copies
   clock_upsize: 16 stages added below the wide core tree stages

The following table gives the gated tree stage sessions (clock wires on M6).

==================================  =========  =========  =======  =====================
Tree                                Insertion  Skew core  Slew TT  Estimated power TT
                                    core (ps)  (ps)       (ps)     (mW)
==================================  =========  =========  =======  =====================
gate copies within 40 um, ICGx1     429.0      82.3       76.6     not estimated
and up by flop count
copies within 60 um, by load        428.4      85.8       not run  not estimated
same with a level below wide        417.9      55.1       43.4     tree 7.1, gates 0.9,
stages                                                             dummies 0.4,
                                                                   registers 9.3
==================================  =========  =========  =======  =====================

Against 1.0 at the tree stage (tree 18.8 mW, registers 15.6 mW), the clock
network of the gated design comes to 17.8 mW, about half. The gated design
has 975 core leaves against 755, so the tree builder builds one more level
below the quadrant stages, and its latest register is 39 ps later than that
of the ungated tree.

The gated trial then went through the full tree stage and global route
(trial branch at commit a3ba102, the flow of commit 886d63b). Its first
global route was ended from outside the run during the hold repair of
grt_post.tcl (``Terminated``) and was run again. The following table gives
it beside tree l2 on the 1.0 placement.

====================================  ==============  ==================
Item                                  tree l2         gated trial
====================================  ==============  ==================
setup after the tree stage (ps)       +34.9           -48.4
hold cells of the tree stage          7,674           8,685
core insertion, SS, global route      368.2           402.7
core skew, SS, global route (ps)      62.7            59.4
rx insertion, SS, global route        220.8           225.6
worst clock pin slew, TT (ps)         44.5            58.0
clock power at global route, TT (mW)  tree 9.1,       tree 7.3, gates 1.0,
                                      registers 15.7  dummies 0.4,
                                                      registers 9.3
setup, global route (ps)              -7.4            -65.3
hold, global route (ps)               +12.7           +11.0
====================================  ==============  ==================

The worst setup path after the tree stage of the gated trial ends at the
output ``mem_wdata[129]`` after 577 ps of buffered fan-out from
``u_writer.out_read``, a path of the gated writer; its launch clock is
7 ps after the port registers' clock that the output delay counts from, so
the tree is not its cause. The 1,053 hold cells in capture (29 on tree l2)
come from gate leaves clocked apart from the buffer leaves of their data
registers, which was not read further. The clock gates are not finished:
section Open Items.

The scan chains are put in leaf order as before; a gated leaf is a leaf net
like any other, so scan_restitch.tcl needs no change (18,822 of 19,999 hops
on one leaf in tree l2). The SRAM clock buffers of cts_post.tcl skip gate
leaves, so no macro clock can be stopped by a bank's enable.

Shift Sessions
==============

OpenSTA takes the output of an ASAP7 ICG whose SE is held at 1 for a
constant, so in shift the registers behind the gates had no clock. On the
gated tree stage database the clock report in shift without the case
stopped with::

   FAIL: u_time.core_time\[45\]$_DFF_P_/CLK has no clock arrival in shift

With flow/clock_gate_case.tcl it counted 17,100 core sinks in func and in
shift alike, the latest of them gated. Set before the port case of
``scan_en``, the pin case left a test gate without its arc in a small
OpenSTA session, so it is set after the mode SDC. The hold sessions read
each mode SDC through a copy of the same name in results/hold_sdc that
sources the SDC and then the case. The clock report's new bad input
(tests/cases/clock_bad_closed_gate.tcl, a flop behind a gate with its enable
tied low) is rejected with ``has no clock arrival in func``.

Open Items
==========

* No layout of this tree was routed, so the specification's insertion delay
  (at most 342 ps at SS in every mode, 8 ps below the limit) is not shown;
  the global route of tree l2 gives 368.2 ps against 386.1 ps for 1.0.
* On the gated placement the latest core register is 402.7 ps at SS at
  global route, 34 ps later than on the 1.0 placement, from one more tree
  level, which the tree builder adds between 755 and 975 core leaves. Fewer gate copies
  (over a wider span) or a level of the flow's own above the leaf drivers
  are the next steps; neither was tried.
* The core skew at global route is 62.7 ps against 45.5 ps for 1.0, which
  costs setup (-7.4 ps at global route, against +8.1 ps on pass 9) and
  390 more hold cells at the tree stage.
* The final stage's ECO sessions (flow/eco_fast.tcl, flow/eco_check.tcl)
  also read the shift SDC and do not yet source clock_gate_case.tcl, nor
  does flow/hold_mode.tcl itself, which takes it through the SDC copies.
* The rule of grt_pre.tcl that moves a register more than 20 um from its
  leaf buffer to a nearer one finds the leaf buffers by the tree builder's
  names (``clkbuf_leaf_*``), so it moves nothing now; both global routes
  logged ``0 registers moved``. Brought back for the flow's leaf names, it
  must move registers only between buffer leaves, never onto or off a gate
  leaf.
* The worst clock pin slew of the gated trial at TT is 58.0 ps at global
  route, close to the specification's 60 ps.
* Power is an estimate at the tree stage and global route. The duties come
  from the RTL of release 1.0 and were matched to gate leaves by name.
