==============================================================================
Clock Insertion and Skew, Ninth Routed Pass
==============================================================================

The table below was written by ``make clock-report`` (scripts/clock_report.tcl)
on the final database of the ninth pass (runs/pass9.rst), whose layout
inputs are those of commit 92d6df0; the check ran at that commit. It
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
  func     SS     core  core_clk   17088    309.1    328.3    351.0     41.9
  func     SS     rx    rx_clk      2574    186.0    199.9    214.9     28.9
  func     FF     core  core_clk   17088    209.0    225.6    247.2     38.3
  func     FF     rx    rx_clk      2574    111.9    126.6    142.4     30.5
  func     TT     core  core_clk   17088    243.6    261.1    281.4     37.7
  func     TT     rx    rx_clk      2574    138.3    152.4    167.5     29.2
  shift    SS     core  scan_clk   17088    298.4    317.6    340.4     41.9
  shift    SS     rx    scan_clk    2574    301.4    315.4    330.4     28.9
  shift    FF     core  scan_clk   17088    201.6    218.2    239.9     38.3
  shift    FF     rx    scan_clk    2574    195.5    210.3    226.0     30.5
  shift    TT     core  scan_clk   17088    234.9    252.5    272.7     37.7
  shift    TT     rx    scan_clk    2574    233.2    247.3    262.4     29.2
  capture  SS     core  core_clk   17088    309.1    328.3    351.0     41.9
  capture  SS     rx    rx_clk      2574    186.0    199.9    214.9     28.9
  capture  FF     core  core_clk   17088    209.0    225.6    247.2     38.3
  capture  FF     rx    rx_clk      2574    111.9    126.6    142.4     30.5
  capture  TT     core  core_clk   17088    243.6    261.1    281.4     37.7
  capture  TT     rx    rx_clk      2574    138.3    152.4    167.5     29.2

Two of the twelve judged items miss, both on core insertion at SS: 351.0 ps
in func and capture, at ``u_reader.r_data[137]``. Core insertion in shift
is 340.4 ps, within the limit, rx meets the limit in every mode (330.4 ps in
shift), and skew meets 80 ps in every mode and corner, at most 41.9 ps. The
two misses stand in signoff/pending.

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
latest register from 364.6 to 351.0 ps. Every register over the limit now
hangs below ``clkbuf_7_68__f_core_clock``, a BUFx12 that drives 18 leaf
buffers and one dummy load of the tree builder (34.6 fF, 38.1 ps at SS),
which the S21 rule passes over because of the dummy load. As a BUFx24 in an
OpenSTA session on the routed database, without new routing, it gave
347.6 ps (the north-west quadrant then being the latest); the clock ECO that
makes this swap on the routed database (``make eco-clock``) stopped in
detailed routing with DRT-1231 on an untouched scan input pin (S23,
runs/pass9.rst).

2. Against the Earlier Passes
==============================================================================

The following table gives the SS figures.

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Item                         pass2 (ps)  pass4 (ps)  pass6 (ps)  pass7 (ps)  pass8 (ps)  pass9 (ps)
===========================  ==========  ==========  ==========  ==========  ==========  ==========
core_clk insertion, func     382.2       375.9       356.9       364.6       364.6       351.0
core_clk skew, func          72.0        75.1        57.6        56.7        56.7        41.9
scan_clk core insertion      373.8       367.1       346.2       354.0       354.0       340.4
rx_clk insertion, func       217.7       214.8       216.0       216.4       216.4       214.9
scan_clk rx insertion        370.0       359.7       328.0       326.6       326.6       330.4
rx_clk skew, func            28.6        25.8        30.4        32.6        32.6        28.9
===========================  ==========  ==========  ==========  ==========  ==========  ==========
