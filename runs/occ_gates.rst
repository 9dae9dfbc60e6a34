==============================================================================
OCC Simulation of the Register Clock Gates
==============================================================================

``make occ-sim`` now watches the output of one register clock gate of each
unit and clock besides the two OCC outputs (doc/spec.rst, section
Simulations). No routed database with clock gates existed when the items were
added, so the check was run on the earlier stages of three builds of the
gated design, each made with ``NUM_CORES=4`` in one build folder. Build
d2ed69d has the RTL and the tree stage of release 1.1 so far, with the
leaves built ahead of the tree and a copy of a gate in each leaf that its
registers fill. Build 6e40770 has the same RTL and the first version of that
tree stage. Build 7455cc9 has neither the reader gates nor the leaf stage.

The following table gives the clock gates of each build, without the two OCC
gates, and the copies that its tree stage added.

============  ===========  ===========  ===========  ========================================
Build         Cells        Gates        Copies       Stages run
============  ===========  ===========  ===========  ========================================
d2ed69d       77,658       400          181          global route (synthesis of 6e40770)
6e40770       77,658       400          526          synthesis, tree stage, global route
7455cc9       84,453       248          none         synthesis, tree stage, global route
============  ===========  ===========  ===========  ========================================

1. Watched Gates
================

The query found the same gates on every stage of every build, given in the
following table, except u_reader's on 7455cc9. Each copy of a gate shares
the gate's clock, enable and test enable nets, and the query watches the
original, which comes first by name.

=========  ==========  =========================================  ========  ======================
Unit       Clock       Watched gate                               Gates     With copies, d2ed69d
=========  ==========  =========================================  ========  ======================
u_index    core_clk    u_index.gen_queue[0].u_gate.u_icg          10        30
u_reader   core_clk    u_reader.gen_ahead[0].u_gate.u_icg         152       230
u_regs     core_clk    u_regs.gen_counter_high[0].u_gate.u_icg    21        24
u_regs     cfg_clk     u_regs.u_gate_ctx_write.u_icg              2         3
u_sched    core_clk    u_sched.u_gate_div_dividend.u_icg          3         10
u_slots    core_clk    u_slots.gen_end[0].u_gate.u_icg            160       160
u_time     core_clk    u_time.u_gate_core_time.u_icg              1         3
u_tll      core_clk    u_tll.u_gate_stage1.u_icg                  2         12
u_writer   core_clk    u_writer.gen_aw_fifo[0].u_gate.u_icg       49        109
=========  ==========  =========================================  ========  ======================

2. Results
==========

Each run has 11 items, the 8 of the OCCs and the 3 of the gates. The SDF runs
took their parasitics from the placement estimate on the tree stage and from
the global route estimate on the global route. The following table gives the
items passed in each run.

============  ============  ==========  ========  ====================
Build         Stage         Run         Passed    Time
============  ============  ==========  ========  ====================
d2ed69d       global route  no delay    11        4.3 min, three runs
d2ed69d       global route  SDF SS      9
d2ed69d       global route  SDF FF      11
6e40770       synthesis     no delay    11        27 s
6e40770       tree          no delay    11        25 s
6e40770       global route  no delay    11        4.3 min, three runs
6e40770       global route  SDF SS      9
6e40770       global route  SDF FF      9
7455cc9       synthesis     no delay    11        30 s
7455cc9       tree          no delay    11        9 min, three runs
7455cc9       tree          SDF SS      2
7455cc9       tree          SDF FF      2
7455cc9       global route  no delay    11        4 min, three runs
7455cc9       global route  SDF SS      11
7455cc9       global route  SDF FF      11
============  ============  ==========  ========  ====================

On the global route of 7455cc9 every item passed. The lines of the gates::

   PASS    occ_sim.gated_shift_SS  8 gates, shifts of 8 scan_clk pulses: 192 expected, 192 passed full width, 0 other pulses; high 4984.0 to 5018.0 ps, rising at most 390.0 ps after scan_clk
   PASS    occ_sim.gated_capture_SS  8 gates, enable high then low: 15 pulses expected, 15 passed full width, 0 other pulses or edges; PLL high 454.0 to 488.0 ps, rising at most 342.0 ps after the OCC output
   PASS    occ_sim.gated_mode_change_SS  8 gates: 48 scan_en changes, 48 clean, 0 edges or runts
   PASS    occ_sim.gated_shift_FF  8 gates, shifts of 8 scan_clk pulses: 192 expected, 192 passed full width, 0 other pulses; high 5004.0 to 5013.0 ps, rising at most 212.0 ps after scan_clk
   PASS    occ_sim.gated_capture_FF  8 gates, enable high then low: 15 pulses expected, 15 passed full width, 0 other pulses or edges; PLL high 473.0 to 482.0 ps, rising at most 183.0 ps after the OCC output
   PASS    occ_sim.gated_mode_change_FF  8 gates: 48 scan_en changes, 48 clean, 0 edges or runts

2.1 Wide gated pulses on the leaf-built tree
--------------------------------------------

On the global routes of d2ed69d and 6e40770 the watched core gates passed
their capture pulses at SS wider than the 5% window allows (447.1 to
494.1 ps for the 470.6 ps high phase of ``core_clk``), and on 6e40770 two of
them at FF as well, so gated_capture missed. The PLL
pulses that the gates pass at test exit are as wide and count as runts at
that change, so gated_mode_change missed with it. The OCC output itself was
479 ps high at SS and 472 ps at FF. The following table gives the high phase
of the gated capture pulses.

============  ===========================  ===========================
Build         SS                           FF
============  ===========================  ===========================
d2ed69d       495 to 499 ps, every gate    481 to 485 ps
6e40770       498 to 510 ps, every gate    486 to 497 ps, 2 gates over
7455cc9       454 to 488 ps                473 to 482 ps
============  ===========================  ===========================

The lines of d2ed69d at SS::

   FAIL: occ_sim.gated_capture_SS misses: 9 gates, enable high then low: 17 pulses expected, 1 passed full width, 16 other pulses or edges; no PLL pulse matched; u_index__gen_queue__0____u_gate__u_icg: capture 1, enable high: 0 matched, 0 core, 0 scan, 2 runt, 0 unknown, 0 unmatched (runts of the run high 497.0 to 497.0 ps); ...
   PASS    occ_sim.gated_shift_SS  9 gates, shifts of 8 scan_clk pulses: 216 expected, 216 passed full width, 0 other pulses; high 5026.0 to 5030.0 ps, rising at most 341.0 ps after scan_clk

The pulses are whole and aligned with their OCC pulses, but the leaf-built
tree adds 16 to 20 ps to the high phase at SS and takes as much from the low
phase. Whether that duty distortion is to be reduced, or the tolerance at the
gate outputs derived from the registers' minimum pulse width, is left open,
and the check keeps the 5% of the OCC outputs. The figures rest on estimated
parasitics.

2.2 Unbuffered scan_en at the tree stage
----------------------------------------

The SDF runs on the tree stage of 7455cc9 missed every item but the two
``func`` items, the OCC items included::

   FAIL: occ_sim.occ_a_capture_SS misses: captures: 0 PLL, 1 scan, 0 runt, 0 unknown; 0 PLL, 1 scan, 0 runt, 0 unknown

At that stage ``scan_en`` is still one net from its port buffer to every SE
pin, since the test inputs are buffered only at the global route
(flow/grt_pre.tcl). The placement estimate gives it wire delays of 6 to
112 ns, 48.6 ns of them to the select gate that both OCC muxes share, so the
muxes still select ``scan_clk`` in capture. SDF runs are therefore judged from
the global route on.

2.3 Leaf nets named like their buffers
--------------------------------------

Icarus rejects every netlist written from the tree stage of 6e40770 on::

   occ_sim.v:298435: error: 'rx_clock_leaf_97' has already been declared in this scope.

The tree stage of 6e40770 named each leaf buffer and its output net alike
(``core_clock_leaf_12``), which Verilog does not allow in one module, and all
588 leaf buffers of that build clash. The runs of 6e40770 past synthesis were
therefore made with a spoil file, kept outside the repository, that renames
each clashing net before the netlist is written. Commit 20b8773 names those
nets ``<cell>_out``, so later builds need no renaming.

3. Bad Inputs
=============

``make checks-selftest`` rejected each bad input of the OCC check on the
synthesized netlist of 6e40770 (no delay, the 7 OCC cases in 2.6 min) and on
the global route of 7455cc9 (all three runs, 17 min). The following table
gives the items that missed there. The four new cases were also run on the
global route of 6e40770 with the renaming of section 2.3, and each case's own
item missed in all three runs, beside the misses of section 2.1.

=======================  ============================================  =================================================
Bad input                Fault                                         Items that missed
=======================  ============================================  =================================================
occ_bad_gate_test_low    u_time gates' test enable tied low            gated_shift, in every run
occ_bad_gate_test_mode   u_time gates' test enable on ``test_mode``    gated_capture, in every run
occ_bad_gate_raw_clock   u_time gates clocked from ``core_clk`` ahead  gated_mode_change, gated_shift and gated_capture,
                         of OCC A                                      in every run
occ_bad_gate_missing     u_time without its gates                      the check stops: no clock gate of u_time on
                                                                       core_clk to watch
=======================  ============================================  =================================================

With the OCCs stopped in test, a watched gate can show an edge at a
``scan_en`` change only if its clock runs there, and then it also passes that
clock in shift and in capture, so no bad input breaks the mode change item
alone. On the global route of 7455cc9 the SDF runs of occ_bad_gate_open could
not be made, because its new tie net has no global route to estimate
(EST-0005). That case was rejected by its run without delays.

4. Not Covered
==============

The synthesized netlist has no scan flops, chains, ``scan_en`` buffer tree
or clock tree, so each gate's clock pin hangs on its OCC or test mux and its
test enable on the port. The chains themselves are checked by
``make scan-shift``. No routed database with gates was simulated, the routed
trial of pass 11 included, and the SDF runs rest on estimated parasitics, not
on an extracted SPEF. One gate of each
unit and clock is watched, not its copies or the other gates. The enables are
held by the bench, so the enable logic is not exercised, and ``func`` is not
judged at the gates. Timing checks are not applied in any run.

A gated pulse matches an OCC pulse only when it rises while that pulse is
still high, so the lag from the OCC output to the gate output must stay below
the 470 ps high phase of ``core_clk``. It was at most 342 ps at SS on the
global route of 7455cc9.
