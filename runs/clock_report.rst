==============================================================================
Clock Insertion and Skew, Eighth Routed Pass
==============================================================================

The table below was written by ``make clock-report`` (scripts/clock_report.tcl)
within ``make signoff`` of the eighth pass (runs/pass8.rst), a run from an
empty build folder whose layout inputs are those of the current commit; its
own checks ran at commit a44c503. The final database of that pass is the
same file as that of the seventh pass, and the table is the same to the
last digit. It uses the extracted SPEF, the mode's own SDC and propagated
clocks, with one OpenROAD session for each mode and corner. Insertion is the
latest arrival at a register clock pin, counted from the clock port through
the OCC, and skew is the spread of those arrivals over the registers of the
group. Macro clock pins and the OCC control flops are not counted. The
specification's limits are 350 ps of insertion and 80 ps of skew for
core_clk and rx_clk in every mode. Every figure rests on the typical-only
SRAM views where a macro clock pin loads a leaf, and is an estimate there.

::

  mode     corner group clock      sinks  min(ps) mean(ps)  max(ps) skew(ps)
  func     SS     core  core_clk   17088    307.9    329.1    364.6     56.7
  func     SS     rx    rx_clk      2574    183.8    200.7    216.4     32.6
  func     FF     core  core_clk   17088    207.8    226.5    262.0     54.2
  func     FF     rx    rx_clk      2574    110.8    128.6    144.9     34.1
  func     TT     core  core_clk   17088    242.7    262.0    297.3     54.6
  func     TT     rx    rx_clk      2574    136.7    153.9    169.6     33.0
  shift    SS     core  scan_clk   17088    297.3    318.5    354.0     56.7
  shift    SS     rx    scan_clk    2574    294.0    310.9    326.6     32.6
  shift    FF     core  scan_clk   17088    200.5    219.1    254.6     54.2
  shift    FF     rx    scan_clk    2574    190.0    207.8    224.1     34.1
  shift    TT     core  scan_clk   17088    234.1    253.4    288.6     54.6
  shift    TT     rx    scan_clk    2574    226.8    244.0    259.8     33.0
  capture  SS     core  core_clk   17088    307.9    329.1    364.6     56.7
  capture  SS     rx    rx_clk      2574    183.8    200.7    216.4     32.6
  capture  FF     core  core_clk   17088    207.8    226.5    262.0     54.2
  capture  FF     rx    rx_clk      2574    110.8    128.6    144.9     34.1
  capture  TT     core  core_clk   17088    242.7    262.0    297.3     54.6
  capture  TT     rx    rx_clk      2574    136.7    153.9    169.6     33.0

Three of the twelve judged items miss, all on core insertion at SS: 364.6 ps
in func and capture and 354.0 ps in shift, at ``u_sched.queue[17][1]``. rx
meets the limit in every mode (326.6 ps in shift), and skew meets 80 ps in
every mode and corner, at most 56.7 ps. The three misses stand in
signoff/pending with the best figure of pass 6.

1. Causes
==============================================================================

The tree is built behind the OCC multiplexers from SLVT buffers up to 100 um
apart over 17,088 registers. Its nets above the leaves, the clock port nets
and the ``scan_clk`` chains are routed on M6 and M7 (S18,
runs/clock_layers.rst), and every stage above the leaves with three or more
loads is a BUFx24 (S21, 81 buffers). The latest registers hang below the
level-2 buffer of the south-east quadrant, ``clkbuf_2_2_0_core_clock``,
whose net reaches six level-6 buffers near the south edge, up to 90 um
away; the latest registers of the other three quadrants are at 346.2,
341.2 and 331.4 ps (runs/pass8.rst, section Clock Tree). Ahead of the tree,
the path from the west pin through the port buffer, the OCC clock gate and
multiplexer, the root buffer and a repeater takes 135.6 ps to the root at
the middle of the registers, about 150 um east of OCC A. Global routing
logged GRT-0273 on the south-east level-2 net, but the net keeps its
non-default rule in the database and detailed routing applies it. A trunk
from OCC A was tried at the tree stage and made every core register about
35 ps later (runs/clock_entry.rst), so it was taken out.

2. Against the Earlier Passes
==============================================================================

The following table gives the SS figures. Pass 8 repeats the final database
of pass 7.

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Item                         pass2 (ps)  pass4 (ps)  pass5 (ps)  pass6 (ps)  pass7 (ps)  pass8 (ps)
===========================  ==========  ==========  ==========  ==========  ==========  ==========
core_clk insertion, func     382.2       375.9       375.8       356.9       364.6       364.6
core_clk skew, func          72.0        75.1        69.3        57.6        56.7        56.7
scan_clk core insertion      373.8       367.1       366.8       346.2       354.0       354.0
rx_clk insertion, func       217.7       214.8       223.8       216.0       216.4       216.4
scan_clk rx insertion        370.0       359.7       369.2       328.0       326.6       326.6
rx_clk skew, func            28.6        25.8        42.8        30.4        32.6        32.6
===========================  ==========  ==========  ==========  ==========  ==========  ==========
