==============================================================================
Fourteenth Pass: Shortest-Path Clock Stage Nets and Hold Swaps at SS
==============================================================================

.. sectnum::

Runs
====

The fourteenth pass lays out the RTL of pass 13 again with two flow
changes: a routing alpha of 0.95 on the clock stage nets at global route
(commit cbb9bcd) and hold swap sessions at SS as well as FF in the final
stage (commit a8d0e54). The RTL, the synthesis and the tree stage are those
of pass 13, so ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in main's
checkout reran global route and everything after it, the content stamps
finding the earlier stages unchanged. Every timing figure rests on the
typical-only SRAM views and is an estimate.

Global Route Trials
===================

On pass 13 the latest core registers hung below
``clkbuf_2_2_0_core_clock_copy2``, whose net reached its loads 60 ps after
the copy's output (runs/pass13.rst). Its guides show why::

   M5 (222.3 69.5)-(222.9 72.4)    copy at (221.4, 71.8)
   M5 (224.0 54.1)-(224.6 70.1)
   M5 (229.1 14.8)-(229.7 45.6)    south to y = 14.8 um
   M6 (229.1 14.8)-(249.7 15.4)
   M6 (250.2 12.5)-(268.5 13.1)
   M5 (268.5 16.0)-(269.0 22.2)    and north again
   ...
   M7 (275.3 47.3)-(275.9 54.7)    to clkbuf_7_86__f_core_clock at (268.7, 54.3)

Global routing builds each net as a tree of least wire, so the far loads
were reached by way of the others, about 150 um from the copy to a load
65 um away. Global routes of pass 13's tree stage database, with the
project's hooks and one setting changed each, were judged by a diagnostic
OpenSTA session at the global-route estimate (core sinks at SS, func):

===============================================  ========  ========  ========  ==========
Trial (from pass 13's 4_cts.odb)                 earliest  99th      latest    branch in
                                                                               (7_86)
===============================================  ========  ========  ========  ==========
as pass 13                                       306.2     399.1     402.0     318.6
alpha 0.8 on the 69 clock stage nets             307.8     372.8     386.4     293.2
alpha 0.8, nets driving clock gates too (186)    308.1     388.3     390.9     308.0
alpha 0.8 and resistance-aware routing           305.5     370.3     383.7     288.4
alpha 0.95 on the 69 clock stage nets            307.8     375.5     386.9     283.4
===============================================  ========  ========  ========  ==========

No trial overflowed, and total wire stayed within 0.2% (842,669 um with
alpha 0.95). A clock stage net is one whose loads are all tree buffers, with
no register, clock gate or macro. The first trial reproduced pass 13's
global route exactly (setup +1.73 ps). The resistance-aware route took 16%
longer and was left out. With 0.95 the latest register moved to the
north-west branch below ``clkbuf_7_42__f_core_clock``, 94 um from its
quadrant copy, which no alpha changed.

Routed
======

Global routing ended with no overflow (16.89% of the resources used), setup
+0.76 ps at SS after the hold sessions, which added 188 cells in shift and
4 in capture. Detailed routing took 73 min at 8 threads (peak 37.6 GB) and
ended with no violation after eight iterations (31,352, 3,680, 2,421, 63,
8, 7, 7, 0).

The final stage's swap check then timed shift at SS at -1.26 ps of hold,
before and after the swaps, since the hold sessions ran at FF only. The run
was stopped, and the sessions now run at SS as well (flow/eco_fast.tcl,
Makefile target eco-swaps). The final stage again logged::

   eco: before setup -7.8 ps, hold 22.1 ps at SS in func
   eco_fast: input14469 to BUFx4_ASAP7_75t_R
   eco_fast: shift slow, 1 swaps to RVT, hold 9.5 ps after, setup 743.2 ps
   eco_check: round 1, func slow, 121 swaps, setup -7.81 -> 13.30 ps, hold 22.10 -> 22.10 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, shift slow, 121 swaps, setup 743.20 -> 743.20 ps, hold -1.26 -> 9.53 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, func fast, 121 swaps, setup 193.40 -> 193.40 ps, hold -4.40 -> 2.34 ps, 0 endpoints worse, 0 swaps rejected

Sign-off
========

The first ``signoff run`` of the final database (within ``make signoff``)
passed every check but one::

   PASS  slack        60 of 60 items passed, 509 s
   FAIL  rtl          6 of 7 items passed, 2360 s
         fail pending/*: nothing fails under the pending row hoopoe_fsync:rtl: remove the row
   SIGNOFF FAIL hoopoe_fsync (not signed off): 27 passed; failed: rtl

The rtl check proved every output, register next state and macro input
equal to the RTL (722, 21,187 and 1,542). On pass 13 it had failed inside the
sign-off run after 2,966 s, leaving 391 RTL registers without a partner,
most of them registers that synthesis merged (``u_writer.mem_bready`` into
``u_reader.mem_rready``, for example), while ``signoff run --only rtl`` on
copies of the same databases, each run alone, passed on the synthesized,
placed, tree, routed and final databases of pass 13 (335 to 420 s). It
judges merged registers in a search that a loaded machine slows, and pass
13's sign-off run had other jobs beside it. The pending row was removed,
the run stopped before the own checks, and ``make signoff-run
SIGNOFF_ARGS=--record`` ran again with nothing else on the machine but the
clock report and the own simulations, each at the lowest priority::

   PASS  slack        60 of 60 items passed, 497 s
   PASS  rtl          6 of 6 items passed, 2331 s
   PASS  routing      6 of 6 items passed, 2725 s
   SIGNOFF PASS hoopoe_fsync: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +13.3 ps at SS and hold +2.3 ps at FF (+9.3 ps at SS in shift).
Standard-cell power is 30.07 mW at TT (clock 11.02, sequential 15.34,
combinational 3.72; 99.69 mW with the macros), IR drop 1.88% of VDD, mutants
30 of 30 and 18 of 20, coverage 99.68% of lines and 99.16% of branches, and
the bench's runs took 85 s. The run wrote runs/signoff.csv.

Clock Report
============

``make clock-report`` on the final database and its extracted SPEF gave:

========  ======  ========  ========  ========  ========  ========
Mode      Corner  Core      Core      Core      Core      rx
                  earliest  mean      latest    skew      latest
========  ======  ========  ========  ========  ========  ========
func      SS      280.1     315.0     361.0     80.9      205.1
func      TT      225.2     255.8     302.6     77.4      155.7
func      FF      197.4     226.8     276.8     79.3      128.7
shift     SS      269.1     304.0     350.0     80.9      326.8
capture   SS      280.1     315.0     361.0     80.9      205.1
========  ======  ========  ========  ========  ========  ========

Against pass 13 the latest core register came 6.8 ps earlier at SS and the
skew 8.7 ps smaller; it meets 80 ps at TT and FF and misses it by 0.9 ps at
SS. The latest register is ``u_reader.entry_bytes[25]`` on the north-west
branch of section Global Route Trials, and the earliest
``u_reader.split_high[12]``. Insertion misses 350 ps by 11.0 ps in func and
capture and by less than 0.05 ps in shift.

The four-state check failed two items on pass 13 because its own first
register request, raised at cfg edge 2 after the resets, fell in the window
in which the interface answers a core register with 0; the refused period
word of flow 0 then stayed unknown and reached ``mem_arvalid``. Since commit
b4f453b the request is raised at edge 4, and ERROR is read after the
configuration as an eleventh item. ``make occ-sim`` passed 33 of 33 items, ``make scan-shift`` all 16 chains,
``make xcheck`` 11 of 11 items on the synthesized netlist (first ``tx_tvalid``
at 1,383 ns; the check reads the synthesis database, and the message of
commit b4f453b, which calls the netlist of its runs routed, is wrong there), and ``make slvt-share`` gave 2.49% of 86,393 cells. The clock
report passed with its six pending rows (signoff/pending), and ``make
power-classes``, the floorplan check on the final database and ``make views``
passed within the first ``make signoff``. ``make views-check``
read the hand-off views back within 2.6 ps of the database at both corners.

runs/hoopoe_fsync_pass14.png is the routed database of this pass, drawn by
``make picture PICTURE_PNG=runs/hoopoe_fsync_pass14.png``.

Not Run
=======

The pass restarted at global route in main's checkout rather than from a
clean checkout; synthesis, placement and the tree stage are those of
pass 13, built there from an empty build folder at the same settings.
``make checks-selftest`` was not run on this database; its xcheck cases ran
on pass 13's synthesized netlist with the new item, and every one was
rejected. The first sign-off run was stopped before its own checks, and the
second ran outside ``make signoff``.
