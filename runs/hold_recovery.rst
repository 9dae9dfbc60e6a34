==============================================================================
Hold Recovery at the Tree and at Global Route
==============================================================================

.. sectnum::

Run
===

Release 1.0 (pass 10) holds 11,635 hold buffers among 109,994 cells, against
96,598 cells at synthesis. These trials lower the hold margins of the tree
stage, free the platform's hold cells for the hold repairs, repair hold at
global route in every mode, and bound the fanout of repair buffer nets.

Every trial started from the legal placement of a rebuild of release 1.0 at
commit 2b6018f, copied with its content stamps, so that only the tree stage
and global route ran (``make cts NUM_CORES=4``, ``make grt NUM_CORES=4``).
The same rebuild was taken through global route, detailed route and the
threshold swaps, without the clock ECO, and its databases are the "1.0" rows
below and the source of the margins. Its stages repeat pass 9: the swap
check of its final stage printed the lines of pass 9::

   eco_check: round 1, capture fast, 141 swaps, setup 163.41 -> 163.41 ps, hold -7.57 -> 1.93 ps, 0 endpoints worse, 0 swaps rejected
   eco_check: round 1, capture slow, 141 swaps, setup 1.36 -> 19.27 ps, hold 6.32 -> 21.16 ps, 0 endpoints worse, 0 swaps rejected

The figures per mode and corner come from an OpenSTA session for each mode
with both corners loaded (ad hoc, not committed): placement parasitics for
the tree, the global-route estimate for global route, and the SPEF that the
rebuild's final stage extracted from its routed database before the swaps.
Hold buffers are counted with ``make hold-classes`` (``HOLD_STAGE=grt`` at
global route). Every figure rests on the typical-only SRAM views and is an
estimate.

Loss of Hold After the Tree
===========================

The run records of passes 8 to 10 give the worst hold of each stage. The
following table collects them at FF.

===============================  ==========  ==========  ==========
Stage                            func        shift       capture
===============================  ==========  ==========  ==========
tree, after the hold sessions    +14.8 ps    +14.8 ps    +14.1 ps
global route, after its repair   +10.0 ps,   not read    not read
                                 +11.7 ps
routed, before the final swaps   +8.3 ps     +6.4 ps     -5.9 ps,
                                                         -7.6 ps,
                                                         -7.4 ps
===============================  ==========  ==========  ==========

Capture, which nothing repaired after the tree, lost 20.0 to 21.7 ps, and
that loss is what the 22 ps margin of 1.0 covered. The worst endpoints are
different ones at each stage, so the loss was also measured endpoint by
endpoint on the rebuild, in every mode. The next table gives it for the
endpoints that sat near a repaired margin (22 to 28 ps at the earlier
stage), pooled over the three modes. A positive loss is hold lost.

===================  ===============================  ===============================
Class                Tree to global route             Global route to routed
                     mean / 99th pct. / max (ps)      mean / 99th pct. / max (ps)
===================  ===============================  ===============================
register input       -1.3 / 3.5 / 11.0                2.2 / 5.1 / 7.9
SRAM input           -0.5 / 10.3 / 11.4               3.5 / 12.6 / 13.1
scan, between        -0.4 / 3.9 / 11.4                1.8 / 5.9 / 7.3
leaves
scan hop, one leaf   -0.6 / 0.7 / 1.2                 2.0 / 3.7 / 4.7
``reg_wdata`` to     not apart                        5.0 / 34.9 / 34.9
``u_regs.wdata_q``
===================  ===============================  ===============================

Hold is lost between global route and the routed design, not between the
tree and global route, where these endpoints gained on average. The
``reg_wdata`` inputs are the exception of 1.0: ``u_regs.wdata_q[27]`` held
+26.6 ps at global route in capture and -8.4 ps routed, because its input
delay counts from a cfg_clk leaf other than its own (runs/pass7.rst). No
margin at global route short of 37 ps covers them, and the final stage's
register swaps mend them as in 1.0.

The last repair therefore sits at global route, in every mode, and the
margins follow from the table. The following table gives them.

===================  ========  =============  ===================================
Class                Tree      Global route   Reason
===================  ========  =============  ===================================
register input       11 ps     10 ps          7.9 ps lost to routing and the
                                              final stage's 2 ps
SRAM input           16 ps     15 ps          13.1 ps lost to routing and 2 ps
scan, between        11 ps     10 ps          7.3 ps lost to routing and 2 ps
leaves
scan hop, one leaf   10 ps     10 ps          4.7 ps lost; no hop held less
                                              than 14.8 ps at the tree, so the
                                              margin costs no buffer
===================  ========  =============  ===================================

The tree repairs to 1 ps above global route, which on the rebuild would have
left 4% of the register inputs, 12% of the scan inputs between leaves and
26% of the SRAM inputs near the margin to the repair at global route. The
SRAM inputs take their extra 5 ps as hold uncertainty on the SRAM clock
pins, in place of the SDCs' 8 ps there, since a false path on every other
endpoint would also reset the SDCs' own hold exceptions that end on them
(``unset_path_exceptions -to`` removes every exception whose ``-to``
meets its pins). Each session checks that one SRAM input moved by exactly
5 ps. The scan hop classes keep their own repairs as before.

Hold Cells
==========

With the 11 ps margin the tree stage's repair still ended at the buffer share
(1,545 endpoints, 4,355 BUFx2 buffers), because an SRAM input needs about
50 ps at FF. The platform's list of cells not to use bars every ``*xp*`` cell
for congestion, and with them the hold cells HB1xp67 to HB4xp67. The hold
repairs now free the LVT hold cells. OpenROAD picks its hold buffer by delay
over area, which gives HB4xp67 (about 30 ps at FF against 11 ps for BUFx2,
at 1.4 times the area). The same repair then placed 1,796 cells for 1,534
endpoints and did not reach the share::

   [INFO RSZ-0046] Found 1534 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1796 hold buffers.

The repair takes one cell for a whole run, so each session runs again with
the hold cells barred, which gives BUFx2 to paths whose setup slack cannot
take a hold cell. No hold cell takes setup below 35 ps at the tree or 10 ps
at global route.

Repair at Global Route
======================

``grt_post.tcl`` repaired hold in the functional mode only, in the stage's
own session. The repair is now a session of ``hold_mode.tcl`` for each mode
(shift, capture, func) on ``5_1_grt_hold.odb``, with the global-route
estimate, an incremental global route after its legalization, and the
margins above; the copy becomes ``5_1_grt.odb`` when all three have ended,
and detailed routing also refuses a session log with GRT-0115 or GRT-0116.
The sessions read the global route that the database keeps. The same
sequence on the flow's gcd example routed with no violation and no
unrouted net (ad hoc, not committed).

Fanout of Repair Buffers
========================

The 104-pin net of pass 10 is ``net12947``: ``place12949``, a BUFx10 that
timing-driven global placement inserted (``3_3_place_gp``) behind the AO21
gate ``_135445_`` of the slot table's row update, with 103 loads. No later
repair touched it, since its slew met the limit on every estimate (136 ps at
the tree, 237 ps at global route), and it read 327 ps at FF after routing.
Global placement left 66 buffer nets over 64 loads, the widest of 107.

The first bound was ``set_max_fanout 64`` with ``repair_design`` in the tree
stage's own session (commit 84a2ce9), not in the mode SDCs, which sign-off
would then hold to the bound on every net. It left BUFx2 buffers on 64 loads
at 315 ps, and with the 20% slew margin of the later repairs (6295184) it
put BUFx4f buffers in series on the reader's select nets. At global route
that path was the worst of the design::

   place16286/Y (BUFx10_ASAP7_75t_L)       25    42.2   481.8
   fanout16699/Y (BUFx4f_ASAP7_75t_L)      64    99.3   581.1
   place16284/Y (BUFx10_ASAP7_75t_L)       20    89.2   670.3
   fanout16684/Y (BUFx4f_ASAP7_75t_L)      64    91.5   761.9
   u_reader.ahead_meta[1][11]$_DFFE_PP_/D                  -9.56 (VIOLATED)

That endpoint held +102.7 ps of setup at global route in 1.0. The bound is
now ``flow/fanout_split.tcl``: a buffer or inverter net over 64 loads is
halved along the longer side of its loads' box until each group is within
the bound, and each further group gets a copy of the driver fed from the
same input, so no stage is added. It runs at the tree before the setup
repair, and at global route after the slew repair of the test inputs, which
builds the scan_en tree with up to 74 loads a BUFx24. The first version
(4782796) placed each copy among its loads, which put a 25 um detour on the
path to ``u_reader.tick_last`` and took the tree's setup to +26.0 ps. With
the copy beside its driver (e030742) the tree stage and global route
printed::

   fanout_split: 66 nets over 64 loads (widest 107), 66 driver copies
   fanout_split: 9 nets over 64 loads (widest 66), 9 driver copies

The widest buffer net is then 64 loads at the tree and at global route. The
following table gives the two widest nets of 1.0 at global route, with the
worst slew of their loads at the global-route estimate.

==============================  ============  ============  ============
Net                             Loads, 1.0    Slew, 1.0     Slew, e030742
==============================  ============  ============  ============
``net12947`` (``place12949``)   103           237.0 ps      119.6 and
                                                            122.5 ps
``net15703`` (``place15705``)   107           199.1 ps      125.8 and
                                                            117.7 ps
==============================  ============  ============  ============

Results
=======

The following table gives the hold buffers of the tree database by class, and
the worst hold at FF (every mode), hold at SS, setup at SS (func and
capture) and the widest repair buffer net.

=========  ===========================  ======  ======  ==============  =======  =======
Run        Scan hop / macro / crossing  Total   Hold    Hold SS (ps)    Setup    Widest
           / func                               FF      func/shift/     (ps)     net
                                                (ps)    capture
=========  ===========================  ======  ======  ==============  =======  =======
1.0        2,180 / 3,043 / 2 / 6,408    11,633  +14.8   38.0/29.6/33.6  +34.5    107
84a2ce9    2,182 / 3,044 / 2 / 6,408    11,636  +14.8   not read        +33.7    64
2976932    356 / 2,187 / 1 / 3,667      6,211   +11.0   29.1/13.2/24.7  +35.4    64
910b08b    304 / 772 / 0 / 1,140        2,216   +11.0   30.5/22.1/24.5  +28.7    64
d070568    305 / 880 / 0 / 1,140        2,325   +11.0   30.5/22.1/24.5  +28.7    64
4782796    308 / 885 / 0 / 1,297        2,490   +11.0   not read        +26.0    64
e030742    308 / 885 / 0 / 1,297        2,490   +11.0   29.1/13.2/24.7  +34.9    64
=========  ===========================  ======  ======  ==============  =======  =======

84a2ce9 is the fanout bound by ``repair_design``, 2976932 adds the 11 ps
margin, 910b08b the hold cells (and the bound on the scan_en port buffer's
20,019 SE pins, later withdrawn), d070568 the margins by class and the
setup margin of the hold repairs, and 4782796 and e030742 the split in place
of ``repair_design``. e030742 is the state of the flow at the end of these
trials. The tree stage of e030742 placed 1,989 hold cells and its sessions
426 in shift, 75 in capture and none in func.

Setup at the tree of 910b08b and d070568 fell from +36.2 ps after the setup
repair to +28.7 ps after the hold repair and legalization, on
``u_slots.free_refused``, a path with no hold cell whose clock reconvergence
credit fell from 47.8 to 23.5 ps with another launching register, and the
setup margin given to the hold repairs did not change it. e030742 keeps the
hold cells without the fanout repair of ``repair_design`` and the split of
the scan_en port buffer, and reads +34.9 ps.

The following table gives global route, after the hold sessions, at the
global-route estimate.

=========  ===========================  ======  ======  ==============  =======  =======
Run        Scan hop / macro / crossing  Total   Hold    Hold SS (ps)    Setup    Widest
           / func                               FF      func/shift/     (ps)     net
                                                (ps)    capture
=========  ===========================  ======  ======  ==============  =======  =======
1.0        2,180 / 3,045 / 2 / 6,408    11,635  +11.7   39.7/39.7/39.7  +8.1     107
d070568    339 / 892 / 0 / 1,203        2,434   +10.0   30.7/28.7/27.0  -9.6     64
e030742    341 / 897 / 0 / 1,337        2,575   +10.1   30.6/29.1/30.6  +8.1     64
=========  ===========================  ======  ======  ==============  =======  =======

The sessions at global route of e030742 found hold of -4.07 ps at FF in
shift after the slew repair, and placed 85 cells in shift and none in
capture or func::

   hold_mode: hoopoe_fsync_shift after repair
   hold_mode: after repair fast hold 10.06 ps
   hold_mode: 85 cells added in hoopoe_fsync_shift

Its 2,575 hold buffers are 22% of the 11,635 of 1.0, and its setup at global
route (+8.08 ps on ``u_slots.free_refused``, both func and capture) equals
that of 1.0 (+8.14 ps). d070568 read -9.6 ps through the series fanout
buffers above; its sessions at global route placed 93, 1 and 15 cells.

Global route of d070568 and of e030742 met the south-east level-2 core clock
net's old overflow under the M5 and M6 straps. The trial rounds of
``grt_pre.tcl`` left four gcells over, and global routing took the net's
rule off again::

   grt_pre: trial global route 4, 4 clock net overflows
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_0_core_clock

The same rounds cleared them on the 1.0 tree. Within 7 um of that clock
buffer the two trees hold 166 and 161 cells, with other hold buffers and one
slew repair buffer, so the cells around it moved the overflow. At the
global-route estimate the latest core register at SS in func is 386.1 ps in
both (the clock report's session with the global-route estimate in place of
the placement one, ad hoc), but on passes 7 and 8 the net without its rule
was routed on M4 and M5 and made the latest registers 364.6 ps routed.

Not Run
=======

* Detailed routing, extraction and sign-off of any trial. The hold cells
  are barred by the platform to ease congestion, so their pin access in
  detailed routing, the routed hold of the new margins, routed setup
  against the +19.3 ps of 1.0 and routed hold against its +2.1 ps, and the
  final stage's work on them have no result.
* Core insertion after routing with the south-east clock net routed
  without its rule.
* The SLVT share of the trials (the tree stage reported 2.3% SLVT).
