==============================================================================
Twelfth Pass: Tree Copies, Trunk Inverters and Output Entries at Their Ports
==============================================================================

.. sectnum::

Runs
====

Pass 11 (runs/pass11.rst) was the first layout of the gated RTL. Its routed
database, timed again by ``signoff run --only slack,clocks,electrical,
parasitics,corners``, missed setup, hold in shift and the port-register
window, and the clock report on the same parasitics gave 408.9 ps of core
insertion at SS against the specification's 350 ps. Three causes were found
and changed in the flow, and each was judged at the tree stage and at global
route before the twelfth pass was routed:

* a core tree stage with 32 stage loads (section Wide Tree Stages),
* the writer's data entries placed 150 um away from their ports (section
  Output Entries),
* the rise and fall mismatch of the tree's buffers (section Duty).

The trials of the tree ran from the placement of the build folder of main
(synthesis and placement of commit 4892f8b, ``NUM_CORES=6``) at
``NUM_CORES=4``. The twelfth pass itself ran from the same synthesis and
floorplan at ``NUM_CORES=8`` from placement on, in a worktree whose flow,
RTL and constraints equal those of commit 8bd4239. Every timing figure rests
on the typical-only SRAM views and is an estimate.

Unless said otherwise, the clock figures below come from an OpenSTA session
on the stage's database in ``func`` at SS with the clock wires estimated on
M6, as the tree stage does, and cover the 17,163 core registers. At the tree
stage ``scan_en`` is still unbuffered, and its slew reaches the OCC
multiplexer output there, which adds about 20 ps to every core arrival; the
test inputs are buffered at global route.

Pass 11 Routed
==============

``signoff run --only slack,clocks,electrical,parasitics,corners`` on the
routed database of pass 11 (with the leaf nets renamed as in runs/pass11.rst)
gave::

   FAIL  slack        51 of 60 items passed
         fail setup/func/SS: -0.044606 ns, u_writer.disable_pending[22]$_SDFFE_PP0P_/QN to u_writer.wq_rows[12]$_SDFF_PP0_/D; 61 of 42266 endpoints miss
         fail output_setup/func/SS: -0.06916 ns, u_reader.out_rd$_SDFFE_PP0P_/QN to tx_tdata[187]; 148 of 719 endpoints miss
         fail hold/shift/FF: -0.051099 ns, scan_in[0] to u_writer.mem_awaddr[33]$_DFF_P_/SI; 5 of 42151 endpoints miss
   FAIL  clocks       24 of 30 items passed
         fail port_skew/func/SS/core_clk: 0.049682 ns (at most 0.047059), u_writer.out_strb[41]$_DFF_P_/CLK at 0.3716, mean 0.3219; 37 of 1536 port registers over
   PASS  parasitics, electrical, corners

The clock report on the extracted SS parasitics of that run gave::

   clock_report: func SS core on core_clk, 17100 sinks, insertion 408.9 ps, skew 111.0 ps

Pass 11's tree had neither the level below its wide stages nor the copies of
this pass: one BUFx24 at depth 2 drove 32 stages and 109 fF, and its net took
124 ps on the way to the far stages.

Wide Tree Stages
================

On the gated design each quadrant stage of the core tree drives 32 stages.
Commit 886d63b gave such a stage a level of four BUFx12 below it. This pass
splits the stage instead into four copies on its own input net, each driving
a quarter of its loads (flow/clock_upsize.tcl). The copies were tried at the
quarter's middle halfway from the stage, and at the stage itself.

=====================================  ===========  ===========  ===========
Core registers, SS (ps)                level below  copies       copies at
                                       the stage    halfway      the stage
=====================================  ===========  ===========  ===========
tree stage: mean                       382.5        372.6        356.7
tree stage: 90th percentile            390.7        396.6        367.4
tree stage: latest                     413.7        418.0        397.3
global route: mean                     364.8        354.8        338.9
global route: 90th percentile          373.2        378.7        349.7
global route: latest                   395.9        400.2        379.4
=====================================  ===========  ===========  ===========

The level below the stage is the gated trial of runs/clock_tree_power.rst,
on a placement of the same RTL made at ``NUM_CORES=4``; the two copy trials
share the placement of main's build folder. Halfway copies left the first
stage driving 16 copies over 97 fF with 65 ps of slew, which made up for
the shorter wires below them. At the stage, the copies keep the stage count
of the narrow trees: the path to the latest register at global route passes
the root buffer, one repeater, the first stage, a copy, a stage above the
leaves and the leaf driver.

The port registers of the copies at the stage lay between 315.1 and 364.1 ps
at global route around their mean of 341.9 ps, inside the clocks check's
window of 47 ps (a diagnostic session that takes the registers reached from
an input or reaching an output through logic, and finds on pass 11 the same
37 registers over the window as the check).

Output Entries
==============

At global route of both copy trials the worst setup paths were the
``mem_wdata`` outputs, -46.3 and -44.1 ps, from ``u_writer.out_read`` through
a buffer tree of 250 ps to the output multiplexer and two wire repeaters of
64 and 105 ps to the pin. The writer's 512 data entry registers stood at a
mean of (147.9, 158.9) um, against (146.0, 12.1) um on release 1.0, whose
load multiplexers held them at the ports. After global placement they and the
cells between each of them and its pin are now moved to the pin's x a few
microns inside the south edge, and the buffers of the select net to the
middle of their loads (flow/global_place_post.tcl). On the twelfth pass the
entries stood at a mean of (76.0, 7.1) um after placement, and setup after
the tree stage's repair was +33.4 ps, against -45.3 ps for the copies at the
stage without the move.

Duty
====

The OCC simulation on the global route of the copies at the stage still
missed gated_capture_SS and gated_mode_change_SS: the watched gates passed
capture pulses 496 to 500 ps high against the window's 494.1 ps, while the
OCC output gave 479 ps. Each SLVT buffer of the tree is slower falling than
rising at SS (BUFx12 and BUFx24 by 3 to 3.5 ps at 10 to 20 fF in the Liberty
tables), and the timer showed the high phase growing stage by stage:

===============================  ===============  ==========================
Pin (path to a u_index gate)     high phase (ps)  with the trunk inverters
===============================  ===============  ==========================
OCC A multiplexer output         472.3            471.4
root                             474.8            (inverted) 474.8 low
repeater                         478.4            (inverted) 470.9 low
first stage                      481.4            463.1
copy                             486.3            468.5
stage above the leaves           489.9            472.1
gate output                      491.1            473.3
===============================  ===============  ==========================

The root buffer and the first stage with more than one load are now
inverters (INVx8 and CKINVDCx20, with BUFx24 repeaters between), so the two
inverters cancel each other's mismatch and the repeaters narrow the inverted
clock's high phase. The gate's clock arrived 1.8 ps later. An INVx8 as the
first stage drove its 60 fF with 103 ps of slew and took 16 ps more.

Twelfth Pass
============

Tree Stage
----------

The tree stage logged::

   clock_leaves: core_clock, 8421 registers on 404 leaf buffers, 8679 behind 398 clock gates with 158 copies
   clock_upsize: 4 wide core tree stages split into 16 copies
   clock_upsize: core trunk core_clock_root_buf -> wire14423 -> clkbuf_0_core_clock, core_clock_root_buf and clkbuf_0_core_clock made inverters
   cts_post: after repair
   worst slack max 33.38
   worst slack min 10.25
   hold_mode: 1150 cells added in hoopoe_fsync_shift
   hold_mode: 49 cells added in hoopoe_fsync_capture
   hold_mode: 1 cells added in hoopoe_fsync_func

Global Route
------------

Global routing ended with no overflow (16.25% of the resources used) and no
clock net losing its rule. Setup after the slew repair was -2.74 ps at SS
with global-route parasitics, and the hold sessions logged::

   hold_mode: after repair fast hold 10.04 ps       (shift, 140 cells added)
   hold_mode: after repair slow setup -2.74 ps      (capture, 0 cells added)
   hold_mode: after repair fast hold 10.04 ps       (func, 0 cells added)

In the diagnostic session the core registers lay at 343.7 ps on average,
356.0 ps at the 90th percentile and 384.9 ps at the latest
(``u_writer.out_data[0]``, a data entry at the south-west end of the
entries), and the port registers between 326.6 and 384.9 ps around their
mean of 357.4 ps, inside the window.

The following table counts the cells of the global-route database, which the
final stage's swaps do not change, against release 1.0 and pass 11
(physical-only cells and macros left out).

==============================  ===============  ===============  ===============
Cells                           1.0 (pass 10)    pass 11, global  pass 12, global
                                final            route            route and final
==============================  ===============  ===============  ===============
registers                       20,051           20,063           20,062
clock gates, with copies        2                928              561
leaf buffers                    1,735            588              538
tree buffers (clkbuf_*)         about 220        156              160
dummy loads                     1,507            141              132
hold buffers                    11,635           3,911            3,553
total                           109,994          84,331           82,867
==============================  ===============  ===============  ===============

Routed
------

Detailed routing took 65 min at 8 threads (peak 35 GB) and ended with no
violation after seven iterations (30,727, 3,509, 2,391, 42, 1, 1, 0). The
final stage's threshold swap ECO then logged::

   eco_check: round 1, func slow, 37 swaps, setup 6.80 -> 14.88 ps, hold 25.00 -> 25.00 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, func fast, 37 swaps, setup 201.03 -> 201.03 ps, hold -3.57 -> -0.72 ps, 0 endpoints worse, 0 swaps rejected
   eco_fast: 1 endpoints under 2 ps after the rounds, 1 registers to RVT, hold -0.7 ps

Two runs of ``signoff run --only`` on the final database, one for timing,
layout and power and one for the decks and logic checks, gave::

   PASS  placement, grid, macros, parasitics, electrical, corners, power, routing, ir
   PASS  clocks       30 of 30 items passed
   PASS  constrained, exceptions, sdc
   OPEN  slack        57 of 60 items passed
         fail hold/func/FF: -0.000719 ns (at least 0), u_reader.gen_page[28]$_DFF_P_/QN to u_writer.out_data[367]$_DFF_P_/SI; 1 of 41787 endpoints miss
         (the same endpoint in shift and capture at FF)
   figures: power_mw=100.27 setup_slack_ns=0.014877 hold_slack_ns=-0.000719
   PASS  size, structure, equiv, lvs
   FAIL  crossings    13 of 14 items passed
         fail synchroniser/u_xbuf.pub_gray*: u_xbuf.pub_bin[7]: matches no crossing that an earlier entry has not taken
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (161.89, 126.53) in hoopoe_fsync, (121.34, 52.75) in hoopoe_fsync; stock blocks have none

The slack row is OPEN because the pending list of that commit names
``hoopoe_fsync:slack``; the miss is a hold miss of 0.72 ps on a scan hop
from a reader register into a moved writer entry, which the swap ECO took
from -3.57 ps but could not close. The crossings entry named
``u_xbuf.pub_bin[7]``, the name under which release 1.0 kept the shared top
bit of the binary and Gray write pointers; the gated RTL keeps it as
``pub_gray[7]``, and commit 9e2774c drops the stale name (``signoff run
--only crossings`` on the same database then passed 14 of 14). Both DRC
markers lie inside an ICGx8DC clock gate (``u_slots.gen_row_start[13].
gen_slot[0].u_gate.u_icg`` and ``u_index.gen_queue[4].u_gate.u_icg_leaf1``),
which release 1.0 did not use; the cause in the router's pin access was not
read further.

``make power-classes`` on the power check's table:

==============================================  ===============  ===============  ===============
Class                                           1.0, mW (cells)  pass 11, mW      pass 12, mW
                                                                 (cells)          (cells)
==============================================  ===============  ===============  ===============
clock leaf buffers                              21.82 (1,735)    5.58 (588)       5.41 (538)
clock gates, with copies                        0 (2 in OCCs)    1.20 (926)       0.89 (559)
clock tree above the leaves                     4.67 (220)       5.37 (159)       4.58 (163)
clock dummy loads                               0.54 (1,507)     0.59 (141)       0.57 (132)
SRAM clock buffers, ports, OCCs, scan_clk       0.39 (32)        0.33 (32)        0.32 (32)
registers                                       25.83 (20,051)   15.23 (20,063)   15.24 (20,063)
hold buffers                                    1.34 (11,635)    0.26 (3,911)     0.27 (3,553)
other buffers                                   2.15 (6,369)     2.41 (6,419)     1.86 (5,735)
logic                                           1.84 (68,445)    1.67 (52,092)    1.56 (52,092)
standard cells                                  58.59            32.64            30.70
macros (Liberty and the specification's 24 mW)  69.22            69.16            69.57
total                                           127.80           101.80           100.27
==============================================  ===============  ===============  ===============

The standard cells draw 30.70 mW (clock 11.76, sequential 15.24,
combinational 3.69), 48% below release 1.0 and within the goal of 41 mW.
IR drop is 1.85%.

The clock report on the final database and its extracted SPEF gave:

========  ======  ========  ========  ========  ========
Mode      Corner  Core      Core      Core      rx
                  mean      latest    skew      latest
========  ======  ========  ========  ========  ========
func      SS      322.8     368.5     77.6      206.2
func      TT      260.1     305.3     72.4      157.8
func      FF      228.1     274.7     72.1      131.3
shift     SS      310.5     356.3     77.6      313.4
capture   SS      322.8     368.5     77.6      206.2
========  ======  ========  ========  ========  ========

Core insertion misses the specification's 350 ps at SS by 18.5 ps in func
and capture and by 6.3 ps in shift (pass 11: 408.9 ps, skew 111.0 ps); skew
is within 80 ps at every corner. 734 of the 17,163 core registers lie over
350 ps. The latest register is ``u_writer.out_data[0]``; the registers over
342 ps hang on 94 leaves (66 of them gate leaves), those over 350 ps on 43,
and the 90th percentile is 341.4 ps and the 99th 359.6 ps (a diagnostic
session on the same SPEF).

``make occ-sim`` on the final database with its extracted SPEF passed all 33
items. The watched gates passed their capture pulses 477 to 482 ps high at
SS and 470 to 477 ps at FF::

   PASS    occ_sim.gated_capture_SS  9 gates, enable high then low: 17 pulses expected, 17 passed full width, 0 other pulses or edges; PLL high 477.0 to 482.0 ps, rising at most 245.0 ps after the OCC output
   PASS    occ_sim.gated_mode_change_SS  9 gates: 54 scan_en changes, 54 clean, 0 edges or runts

``make slvt-share`` gave 1.99% (1,649 of 82,867 cells), and the floorplan
check on the final database passed.

Final Stage Again
-----------------

Commit 23bdc5b adds a last step to the swap ECO (flow/eco_fast.tcl): an
endpoint still under the hold margin after its path's cells and its
capturing register became RVT gets an RVT launching register, which is
slower from clock to output. The final stage then ran again on the same
routed database (``make final NUM_CORES=8``, from fill on; routing is
unchanged, since a threshold swap keeps every outline and pin)::

   eco_fast: 1 endpoints under 2 ps after the capturing registers, 1 launching registers to RVT, hold 2.2 ps
   eco_check: round 1, func fast, 38 swaps, setup 201.03 -> 201.03 ps, hold -3.57 -> 2.22 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, capture slow, 38 swaps, setup 6.80 -> 14.88 ps, hold 11.64 -> 11.64 ps, 0 endpoints worse, 0 swaps rejected

``signoff run --only slack,power,drc,goals`` on the new final database gave::

   FAIL  slack        60 of 61 items passed
         fail pending/*: nothing fails under the pending row hoopoe_fsync:slack: remove the row
   FAIL  drc          3 of 4 items passed
         fail rule/V1.S.2: 2 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (161.89, 126.53) in hoopoe_fsync, (121.34, 52.75) in hoopoe_fsync; stock blocks have none
   PASS  power        7 of 7 items passed
   figures: power_mw=100.27 setup_slack_ns=0.014877 hold_slack_ns=0.002225 stdcell_power_mw=30.698

Every timing item passes, with setup +14.9 ps and hold +2.2 ps, and the row
leaves the pending list. The goals check passed ``stdcell_power_mw`` and
could not judge the other goals, whose figures come from checks that this
run left out. The other checks of section Routed were not run again on the
new database; the swap changes no wire and no clock cell.

Picture
-------

runs/hoopoe_fsync_pass12.png is the routed database of this pass, drawn by
``make picture PICTURE_PNG=...`` in the pass's worktree.

Not Run
=======

The pass is a trial, not a build of one command from a clean checkout: its
synthesis and floorplan were copied from main's build folder with their
content stamps, and the stages from placement on ran in a worktree. The
sign-off command ran only with ``--only`` (the function checks, gatesim,
mutants, rtl, frozen and the project checks left out), and the GDS was made
but the hand-off views, the scan shift simulation, the four-state simulation
and the self-tests of the own checks were not run on it. Core insertion and the two DRC markers in ICGx8DC cells are
open (README, Open items); the hold miss was closed by the final stage of
commit 23bdc5b (section Final Stage Again).
