==============================================================================
Fifteenth Pass: Layout of the TLL and Drop-Count Mends
==============================================================================

.. sectnum::

Runs
====

The fifteenth pass lays out main after two RTL changes: the TLL rule of
commit 15b17df, which stamps every frame at its completion until two
successive gaps agree within P / 8 (review row T6), and the writer's count
of a frame dropped at its first slice, which now waits for the slice's last
beat (commit e31dd1d). Every stage ran from an empty build folder in a clone
at commit e31dd1d with ``make final NUM_CORES=8``, up to the final stage.
The final stage then ran at commit 602293a, whose flow adds the hold cell
move of section Hold Cell Move, and ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` at commit ed2bfbf in the same clone, the content
stamps finding every earlier stage unchanged. No commit between e31dd1d and
ed2bfbf changes an input of the stages before the final one. Every timing
figure rests on the typical-only SRAM views and is an estimate.

Synthesis gave 80,569 cells (80,774 on pass 14) in 4 minutes. Placement
took 6 minutes, the tree stage with its hold sessions 14, global route with
its hold sessions 17, and detailed routing 57 at 8 threads (peak 37.2 GB),
ending with no violation after six iterations (31,730, 3,533, 2,189, 67, 4,
4, 0). Global routing ended with no overflow, 16.77% of the resources used.

Global Route
============

The global route's own repair left setup at -14.35 ps at SS in func. The
hold session of shift mode, which runs first, then added 552 cells, and the
sessions of capture and func started from -49.03 ps. The worst paths at
the global-route estimate (a diagnostic OpenSTA session in func at SS) all
ran from ``mem_awready`` through one hold cell of the shift session::

   mem_awready (in)                          760.48
   hold18707/Y (HB4xp67_ASAP7_75t_L)  10.42 fF, slew 157.50, +159.76  920.24
   input324/Y (BUFx2_ASAP7_75t_L)                        +67.84   988.08
   ...
   u_writer.u_gate_mem_awaddr.u_icg_leaf1/ENA          1169.16   slack -48.28

The same cell is on the paths to ``mem_awlen`` (-32.9 ps) and
``u_writer.aw_count`` (-21.1 ps). The next worst paths (``u_index.bank_ce``
-14.4 ps, ``u_writer.post_room`` -13.9 ps, ``u_sched.div_rem`` -11.7 ps) have
no hold cell. In shift the functional inputs have a minimum input delay of 0
at the mean scan_clk arrival, and the port path to the gate enables missed
hold by 17.9 ps at FF. The repair put the HB4xp67 at the port, 55.8 um from
the port buffer that it feeds, so that the weak cell drove the whole wire.
The shift session times only shift, whose setup slack is 729 ps, so it
could not see the cost. Pass 14 had no hold cell on this port.

Of the 4,279 hold cells, only this one has a load more than 40 um away; the
next lies 37.0 um from its load, and 78 more than 20 um.

Hold Cell Move
==============

The final stage now moves each hold cell whose farthest load lies more than
40 um away beside that load, on the filled database, and routes the nets of
the moved cells and of the cells beside them again (flow/eco_hold_move.tcl,
Makefile target eco-hold-move, commit 0a58431). The first attempt's
detailed route stopped with DRT-1231 on an untouched pin, as the clock ECO's
did on passes 9 and 10::

   eco_hold_move: hold18707 (HB4xp67_ASAP7_75t_L) moved beside input324, 55.8 um away
   eco_hold_move: 1 hold cells moved, 2 cells moved by legalization, 4 abutting cells, 21 nets routed again
   [ERROR DRT-1231] Pin u_reader.bank_ce\[0\]$_SDFF_PP0_/SE does not have access point

The second attempt then could not find that pin, because the session looked
its cell up with the backslashes removed; commit 602293a looks it up by the
name the router writes first. With that pin's net routed again the route
ended with no violation after three iterations (93, 27, 23, 0)::

   eco_hold_move: net net18132 of u_reader.bank_ce\[0\]$_SDFF_PP0_/SE routed again (DRT-1231 before)
   eco_hold_move: routed with no violation, fillers placed

The threshold swap ECO then started from -8.7 ps at SS in func, and its
sessions logged::

   eco_check: round 1, func slow, 84 swaps, setup -8.74 -> 11.13 ps, hold 22.93 -> 22.93 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, shift slow, 84 swaps, setup 737.08 -> 737.08 ps, hold 10.60 -> 10.60 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, capture fast, 84 swaps, setup 180.56 -> 180.56 ps, hold 3.01 -> 3.01 ps, 0 endpoints worse, 0 swaps rejected

No hold swap to RVT was needed in any mode, so the moved cell kept the
shift path's hold at FF.

Sign-off
========

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran its sign-off run
alone on the machine and ended::

   FAIL  clocks       27 of 30 items passed, 1296 s
         fail slew/func/TT: 66.258 ps (at most 60), u_index.bank_addr[1][5]$_DFF_P_/CLK; 4 of 20945 pins over
   PASS  rtl          6 of 6 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 1800 s
   SIGNOFF FAIL hoopoe_fsync (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The four pins over the limit are the four flops of ``core_clock_leaf_17``
that lie 25.5 um east of it (66.3, 66.1, 65.9 and 65.2 ps); its eight other
flops lie within 15 um. The leaf is a BUFx3 SLVT, which flow/clock_leaves.tcl
chooses for 12 flops whatever their spread, and the spread of 35 um (width
plus height) is inside the leaf rule's 40 um. Pass 14 had no pin over. The
item is open (review row S34, pending row ``hoopoe_fsync:clocks:slew/*/TT``):
sizing the leaf for its pin and wire load needs a new tree stage, and an
upsize in the final stage a new run of that stage, and neither was made.

Every other check passed. Setup is +11.1 ps at SS and hold +3.0 ps at FF.
Standard-cell power is 30.19 mW at TT (clock 11.16, registers 15.29, logic,
hold and other buffers 3.74; 99.82 mW with the macros), IR drop 1.88% of
VDD, mutants 30 of 30 and 18 of 20 (survivors 92 and 96 as on pass 14),
coverage 99.68% of lines and 99.16% of branches, and the bench's runs took
61 s. The run wrote runs/signoff.csv.

Clock Report
============

``make clock-report`` on the final database and its extracted SPEF gave:

========  ======  ========  ========  ========  ========  ========
Mode      Corner  Core      Core      Core      Core      rx
                  earliest  mean      latest    skew      latest
========  ======  ========  ========  ========  ========  ========
func      SS      271.4     317.2     369.1     97.7      205.6
func      TT      217.4     258.0     311.3     93.9      157.2
func      FF      190.5     229.3     285.6     95.1      130.8
shift     SS      259.5     305.3     357.2     97.7      328.6
capture   SS      271.4     317.2     369.1     97.7      205.6
========  ======  ========  ========  ========  ========  ========

Against pass 14 the latest core register came 8.1 ps later at SS and the
earliest 8.7 ps earlier, so the skew grew by 16.8 ps. The latest register
is ``u_reader.entry_addr[247]`` among the reader's north-west entries, and
the earliest ``u_reader.entry_tag[27]``. At the global-route estimate
(diagnostic session, func at SS) the latest leaves were the gate leaves of
``u_reader.gen_entry`` below ``clkbuf_7_40__f_core_clock``, whose input
arrived 86 ps after that of its quadrant copy ``clkbuf_2_1_0_core_clock_copy1``.
The report failed its six core rows, each beyond the figure of its pending
row of pass 14. With the rows of pass 15 in signoff/pending, ``make
clock-report`` ran again on the same database and passed, the six rows
PENDING and the six rx rows passing.

Own Checks
==========

Within the same ``make signoff``: ``make occ-sim`` passed 33 of 33 items,
``make scan-shift`` all 16 chains (1,285 to 1,382 flops, chain 15 the 366
ref and cfg flops), ``make xcheck`` 11 of 11 items on the synthesized
netlist, ``make slvt-share`` 2.19% of 86,512 cells, and ``make
power-classes``, the floorplan check on the final database, ``make views``
and ``make views-check`` passed (views within 5.8 ps of the database at
both corners). ``make checks-selftest`` rejected all 28 bad inputs of
tests/cases. ``make signoff`` ended with ``signoff failed: signoff-run
clock-report``, the second of them before the pending rows of pass 15.

runs/hoopoe_fsync_pass15.png is the routed database of this pass, drawn by
``make picture PICTURE_PNG=runs/hoopoe_fsync_pass15.png``.

Not Run
=======

The pass did not run as one command from a clean checkout: ``make final``
ran three times in the clone (stopped before the final stage to add the
hold cell move, ended by the pin name of DRT-1231, then complete), and
``make signoff`` after it. The worst setup paths before the swaps were not
read. No trial of a leaf size for wire load, nor of the clock tree, was run
on this placement.
