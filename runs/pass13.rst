==============================================================================
Thirteenth Pass: Functional Mends and Gate Leaves Without DC Cells
==============================================================================

.. sectnum::

Runs
====

The thirteenth pass lays out the RTL of main with the five functional mends
of this round (README, section Functional mends on main): the TLL step rule,
the realignment from each flow's own visit, the registered peer reset copies,
the uncounted drop of a frame opened by a faulty first slice, and the
reader's skid entries. It ran in main's checkout from an empty build folder,
``make final NUM_CORES=8``, with the tree stage run twice (section Tree
Stage). Two trials on the RTL of commit 58d0565 (``NUM_CORES=4``, a worktree
of their own) judged the tree stage changes first. Every timing figure rests
on the typical-only SRAM views and is an estimate.

Unless said otherwise, the clock figures come from a diagnostic OpenSTA
session on the stage's database in ``func`` at SS, with the clock wires
estimated on M6 at the tree stage and from the global route after it. It is
not a project check and is not committed.

Synthesis gave 80,786 cells and 21,324 sequential cells, against 77,658 and
20,464 for commit 58d0565 in the same flow: the reader's three skid entries
add about 850 flops.

Gate Leaves and Tree Stages
===========================

Both V1.S.2 markers of pass 12 lay inside ICGx8DC clock gates. The DC gates
bring every pin on M2 with V1 cuts of their own, the only cells of the tree
that do. A gate leaf is now cut until its load suits an ICGx5 (under 12 fF
by the leaf builder's estimate), which the Liberty tables at SS give 33.5 ps
at 12 fF, as fast as a BUFx6f on a full leaf. The stages above the leaves
become BUFx12f below 55 fF, which is 8 ps faster than the BUFx12 at every
load and faster than the BUFx24 up to about 55 fF.

===================================  ==============  ==============  ==============
Trials on 58d0565, tree stage (ps)   ICGx5 leaves,   and BUFx12f     and copies at
                                     BUFx12 stages   stages          their loads
===================================  ==============  ==============  ==============
core mean                            362.6           358.8           383.5
core 99th percentile                 388.2           384.4           404.6
core latest                          392.8           392.2           413.5
gate copies                          484             484             484
===================================  ==============  ==============  ==============

Copies placed at the middle of their quarter's loads, in place of the
stage's own place, lengthened the first stage's net and put 48 ps on the
copies' inputs, so they stay at the stage. The second trial was routed
globally: no overflow, setup -0.94 ps after the hold sessions, and the core
registers at 347.7 ps on average and 384.6 ps at the latest (pass 12: 343.7
and 384.9 ps).

Tree Stage
==========

With the mended RTL the leaf builder made 1,391 leaf drivers (411 leaf
buffers, 403 gates with 577 copies), against 1,286 on the trial. The tree
builder then put a level of 64 stages of fanout two below the quadrant
stages, and the quadrant stages drove 16 loads each, too few for the split
into copies. The tree stage read::

   core mean 374.7 ps, 99th percentile 404.8 ps, latest 418.1 ps

A tree stage of two tree-stage loads, on a net of four or more stage loads,
is now taken out and its loads hang on its input net (flow/clock_upsize.tcl).
The second tree stage logged::

   clock_upsize: 64 two-load core tree stages taken out
   clock_upsize: 4 wide core tree stages split into 16 copies
   clock_upsize: core tree, 2 stages made BUFx24_ASAP7_75t_SL (load 55.0 fF or more), 145 made BUFx12f_ASAP7_75t_SL, 0 made SLVT, 423 others kept
   cts_post: after repair
   worst slack max 29.71
   worst slack min 9.64
   hold_mode: 1113 cells added in hoopoe_fsync_shift
   hold_mode: 20 cells added in hoopoe_fsync_capture

and the core registers lay at 351.6 ps on average, 372.3 ps at the 99th
percentile and 391.3 ps at the latest.

Global Route
============

Global routing ended with no overflow (16.87% of the resources used), setup
+1.73 ps at SS after the slew repair, and the hold sessions added 258 cells
in shift and 7 in capture (fast hold 10.01 ps in every mode). The core
registers lay at 346.3 ps on average and 402.0 ps at the latest, with the
99th percentile at 399.1 ps: about 180 registers of the reader's skid
entries at the east edge, on the branch of ``clkbuf_2_2_0_core_clock_copy2``,
whose net reached its stage above the leaves 70 ps after the copy's output.
That net has 145 um of its guides on M4 and M5 and 93 um on M6 and M7. The
clock layers of the platform (M6 to M7) are not kept by global routing: on
both this pass and the trial, about 60 nets above the leaves have 30 to 145
um of guides on M4 and M5, much of it the pin access of four copies that
stand at one place.

Routed
======

Detailed routing took 71 min at 8 threads (peak 37 GB) and ended with no
violation after seven iterations (30,981, 3,791, 2,328, 83, 7, 7, 0). The
final stage's threshold swap ECO logged::

   eco_check: round 1, func slow, 65 swaps, setup -10.63 -> 20.17 ps, hold 26.90 -> 26.87 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, func fast, 65 swaps, setup 208.60 -> 208.60 ps, hold -3.06 -> 2.22 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, shift slow, 65 swaps, setup 743.20 -> 743.20 ps, hold -3.02 -> 9.57 ps, 0 endpoints worse, 0 swaps rejected

``make signoff-run SIGNOFF_ARGS=--record`` on the final database ended::

   FAIL  crossings    12 of 14 items passed
         fail unlisted/func: 1 crossings with no [[crossing]] entry: u_xbuf.pub_bin[7] (rx_clk) to u_xbuf.u_wr_sync.meta[7] (core_clk)
   FAIL  drc          3 of 4 items passed
         fail pending/*: nothing fails under the pending row hoopoe_fsync:drc: remove the row
   FAIL  rtl          3 of 6 items passed
         fail outputs: 1 of 722 outputs differ from the RTL: mem_bready
         fail registers: 1220 of 20910 registers' next states differ from the RTL: u_tll.tll_elig_sticky[0], ...
         fail macros: 117 of 1542 macro inputs differ from the RTL: u_index.g_bank[3].u_sram.u_macro/wd_in[0], ...
   figures: ... synth_cells=80774 ... power_mw=99.748 period_ns=0.94118 setup_slack_ns=0.020168 hold_slack_ns=0.002224
   SIGNOFF FAIL hoopoe_fsync (not signed off): 25 passed; failed: rtl, crossings, drc

Every other check passed: lock, size, placement, structure, grid, design,
bench, equiv, macros, coverage, parasitics, electrical, corners, slack (60 of
60), lvs, power, ir, routing, exceptions, clocks (30 of 30), constrained, sdc,
gatesim (24 of 24), mutants and goals. Synthesis kept the shared top bit of
the write pointer's binary and Gray codes as ``pub_bin[7]`` again, as on
release 1.0, and the crossing entry names both forms now. The DRC markers of
pass 12 are gone, and its pending row was removed. The rtl check, run here for
the first time on the gated RTL, left 391 RTL registers and 128 netlist
registers without a partner; its misses were not analysed (signoff/pending).
With the crossing entry and the pending list changed, ``signoff run --only
crossings`` and ``--only drc`` ran again on the same database:

   PASS  crossings    14 of 14 items passed
   PASS  drc          3 of 3 items passed

``make power-classes`` on the power check's table:

==============================================  ===============  ===============
Class                                           pass 12, mW      pass 13, mW
                                                (cells)          (cells)
==============================================  ===============  ===============
clock leaf buffers                              5.41 (538)       5.38 (542)
clock gates, with copies                        0.89 (559)       1.02 (986)
clock tree above the leaves                     4.58 (163)       4.17 (163)
clock dummy loads                               0.57 (132)       0.17 (72)
SRAM clock buffers, ports, OCCs, scan_clk       0.32 (32)        0.32 (32)
registers                                       15.24 (20,063)   15.33 (20,918)
hold buffers                                    0.27 (3,553)     0.28 (3,672)
other buffers                                   1.86 (5,735)     1.76 (5,970)
logic                                           1.56 (52,092)    1.68 (54,107)
standard cells                                  30.70            30.11
total with the macros                           100.27           99.75
==============================================  ===============  ===============

The clock report on the final database and its extracted SPEF gave:

========  ======  ========  ========  ========  ========  ========
Mode      Corner  Core      Core      Core      Core      rx
                  earliest  mean      latest    skew      latest
========  ======  ========  ========  ========  ========  ========
func      SS      278.2     315.8     367.8     89.6      205.6
func      TT      223.3     257.0     307.5     84.3      156.7
func      FF      195.9     228.4     279.4     83.6      129.8
shift     SS      267.1     304.8     356.7     89.6      322.3
capture   SS      278.2     315.8     367.8     89.6      205.6
========  ======  ========  ========  ========  ========  ========

Core insertion misses the specification's 350 ps at SS by 17.8 ps in func
and capture and 6.7 ps in shift, as on pass 12, and the core skew now misses
80 ps at every corner. The latest register is ``u_reader.skid_data[105]`` on
the skid branch of section Global Route, and the earliest
``u_reader.split_high[11]``.

``make occ-sim`` passed 33 of 33 items (gated capture pulses 477 to 483 ps
high at SS), ``make scan-shift`` passed all 16 chains, ``make slvt-share``
gave 2.43% of 86,462 cells, the floorplan check on the final database
passed, and ``make views views-check`` wrote the hand-off views and read them
back within 3.1 ps at the outputs and exactly at the inputs. ``make xcheck``
failed two of its ten items::

   FAIL: xcheck.mem_arvalid misses: unknown at 470.550 ns, 370.550 ns after the resets were released
   FAIL: xcheck.tx_tlast misses: never judged, tx_tvalid stayed low from 100 to 1600 ns

The check passes on the synthesized netlist of commit 58d0565, the gated RTL
before the mends. Five more syntheses of main, each with one mend taken back,
placed the unknown: with the TLL, scheduler, reader or writer files of
58d0565 the check still fails at the same time, and with the peer reset
copies taken from stage 2 again (``PEER_COPY`` 0) it passes. The cause inside
the registered peer copies was not read.

runs/hoopoe_fsync_pass13.png is the routed database of this pass, drawn by
``make picture PICTURE_PNG=runs/hoopoe_fsync_pass13.png``.

Not Run
=======

The pass ran stage by stage in main's checkout, not as one ``make signoff``
from a clean checkout, and the tree stage ran twice (section Tree Stage). ``make
checks-selftest`` ran on this database afterwards, and every own check
rejected its bad inputs from tests/cases (the xcheck ones on a netlist whose
own run already fails two items). The unknown of the four-state simulation, the unpaired registers
of the rtl check and the skid branch's clock routing are open.
