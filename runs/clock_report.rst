==============================================================================
Clock Insertion and Skew, Tenth Routed Pass
==============================================================================

The table below was written by ``make clock-report`` (scripts/clock_report.tcl)
on the final database of the tenth pass (runs/pass10.rst), whose layout
inputs are those of commit 651593a; the check ran at commit b9ada0e,
which changes only the pending list. It
uses the extracted SPEF, the mode's own SDC and propagated clocks, with one
OpenROAD session for each mode and corner. Insertion is the latest arrival
at a register clock pin, counted from the clock port through the OCC, with
the SDC's driver on the port and its 5% late derate, and skew is the spread
of those arrivals over the registers of the group. Macro clock pins and the
OCC control flops are not counted. The specification's limits are 350 ps of
insertion and 80 ps of skew for core_clk and rx_clk in every mode. Every
figure rests on the typical-only SRAM views where a macro clock pin loads a
leaf, and is an estimate there.

::

  mode     corner group clock      sinks  min(ps) mean(ps)  max(ps) skew(ps)
  func     SS     core  core_clk   17088    309.9    329.2    348.5     38.6
  func     SS     rx    rx_clk      2574    185.9    199.9    214.9     29.0
  func     FF     core  core_clk   17088    209.7    226.5    248.0     38.3
  func     FF     rx    rx_clk      2574    111.9    126.6    142.5     30.6
  func     TT     core  core_clk   17088    244.4    262.0    282.2     37.8
  func     TT     rx    rx_clk      2574    138.3    152.4    167.5     29.3
  shift    SS     core  scan_clk   17088    299.3    318.5    337.9     38.6
  shift    SS     rx    scan_clk    2574    301.3    315.3    330.3     29.0
  shift    FF     core  scan_clk   17088    202.3    219.1    240.6     38.3
  shift    FF     rx    scan_clk    2574    195.5    210.2    226.1     30.6
  shift    TT     core  scan_clk   17088    235.7    253.4    273.5     37.8
  shift    TT     rx    scan_clk    2574    233.2    247.3    262.4     29.3
  capture  SS     core  core_clk   17088    309.9    329.2    348.5     38.6
  capture  SS     rx    rx_clk      2574    185.9    199.9    214.9     29.0
  capture  FF     core  core_clk   17088    209.7    226.5    248.0     38.3
  capture  FF     rx    rx_clk      2574    111.9    126.6    142.5     30.6
  capture  TT     core  core_clk   17088    244.4    262.0    282.2     37.8
  capture  TT     rx    rx_clk      2574    138.3    152.4    167.5     29.3

Every one of the twelve judged items passes. Core insertion at SS is
348.5 ps in func and capture and 337.9 ps in shift, rx insertion is at most
330.3 ps (shift), and skew is at most 38.6 ps. The margin to the 350 ps
limit is 1.5 ps, at ``u_reader.entry_left[3][4]`` in the north-west
quadrant (an OpenSTA session on the same database, not committed).

1. Causes
==============================================================================

The tree is built behind the OCC multiplexers from SLVT buffers up to 100 um
apart over 17,088 registers. Its nets above the leaves, the clock port nets
and the ``scan_clk`` chains are routed on M6 and M7 (S18,
runs/clock_layers.rst), and every stage above the leaves with three or more
loads, all of them buffers, is a BUFx24 (S21). Before global routing, four
registers far from their leaf buffer move to a nearer leaf, and the load
buffer of the south-east level-2 net that sat under a crossing of the M5 and
M6 power straps moves to the middle of its grid cell, so that global
routing keeps that net on M6 and M7 with its rule (S22). That took the
latest register from 364.6 to 351.0 ps (pass 9). Every register over the
limit then hung below ``clkbuf_7_68__f_core_clock``, a BUFx12 that drives
18 leaf buffers and one dummy load of the tree builder (34.6 fF, 38.1 ps at
SS), which the S21 rule passes over because of the dummy load. The final
stage now runs a clock ECO ahead of its threshold swaps (S23,
flow/eco_clock.tcl): each such BUFx12 directly above a register later than
347 ps at SS becomes a BUFx24, the placement is legalized and the touched
nets and those of abutting cells are routed again. On pass 10 it swapped
that buffer and ``clkbuf_7_67__f_core_clock``, and the south-east quadrant
came to 347.4 ps. The latest register is now below
``clkbuf_7_46__f_core_clock`` in the north-west quadrant, which the ECO does
not swap, since its loads do not meet the ECO's rule (three or more, all
buffers or dummy loads).

2. Against the Earlier Passes
==============================================================================

The following table gives the SS figures.

===========================  ==========  ==========  ==========  ==========  ==========  ==========  ===========
Item                         pass2 (ps)  pass4 (ps)  pass6 (ps)  pass7 (ps)  pass8 (ps)  pass9 (ps)  pass10 (ps)
===========================  ==========  ==========  ==========  ==========  ==========  ==========  ===========
core_clk insertion, func     382.2       375.9       356.9       364.6       364.6       351.0       348.5
core_clk skew, func          72.0        75.1        57.6        56.7        56.7        41.9        38.6
scan_clk core insertion      373.8       367.1       346.2       354.0       354.0       340.4       337.9
rx_clk insertion, func       217.7       214.8       216.0       216.4       216.4       214.9       214.9
scan_clk rx insertion        370.0       359.7       328.0       326.6       326.6       330.4       330.3
rx_clk skew, func            28.6        25.8        30.4        32.6        32.6        28.9        29.0
===========================  ==========  ==========  ==========  ==========  ==========  ==========  ===========
