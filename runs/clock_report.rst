==============================================================================
Clock Insertion and Skew, Fifth Routed Pass
==============================================================================

The table below was written by ``make clock-report`` (scripts/clock_report.tcl)
on the routed database of the sixth pass (runs/pass6.rst, a clean checkout of
commit 742d22a, whose layout inputs are those of the current commit), with
the extracted SPEF, the mode's own SDC and propagated clocks. One OpenROAD
session was run for each mode and corner. Insertion is the latest arrival at
a register clock pin, counted from the clock port through the OCC, and skew
is the spread of those arrivals over the registers of the group. Macro clock
pins and the OCC control flops are not counted. The specification's limits
are 350 ps of insertion and 80 ps of skew for core_clk and rx_clk in every
mode. Every figure rests on the typical-only SRAM views where a macro clock
pin loads a leaf, and is an estimate there.

::

  mode     corner group clock      sinks  min(ps) mean(ps)  max(ps) skew(ps)
  func     SS     core  core_clk   17060    299.3    331.8    356.9     57.6
  func     SS     rx    rx_clk      2574    185.6    201.6    216.0     30.4
  func     FF     core  core_clk   17060    194.1    219.5    244.2     50.1
  func     FF     rx    rx_clk      2574    111.9    128.3    140.9     29.0
  func     TT     core  core_clk   17060    230.8    258.6    282.1     51.3
  func     TT     rx    rx_clk      2574    138.1    154.1    167.1     29.0
  shift    SS     core  scan_clk   17060    288.6    321.2    346.2     57.6
  shift    SS     rx    scan_clk    2574    297.5    313.6    328.0     30.4
  shift    FF     core  scan_clk   17060    186.7    212.1    236.8     50.1
  shift    FF     rx    scan_clk    2574    192.6    209.0    221.6     29.0
  shift    TT     core  scan_clk   17060    222.1    249.9    273.4     51.3
  shift    TT     rx    scan_clk    2574    229.9    245.9    258.9     29.0
  capture  SS     core  core_clk   17060    299.3    331.8    356.9     57.6
  capture  SS     rx    rx_clk      2574    185.6    201.6    216.0     30.4
  capture  FF     core  core_clk   17060    194.1    219.5    244.2     50.1
  capture  FF     rx    rx_clk      2574    111.9    128.3    140.9     29.0
  capture  TT     core  core_clk   17060    230.8    258.6    282.1     51.3
  capture  TT     rx    rx_clk      2574    138.1    154.1    167.1     29.0

Two of the twelve judged items miss, both on core insertion at SS in func
and capture (356.9 ps, at ``u_slots.row_start[7][71]``). Shift now meets the
limit for core (346.2 ps) and rx (328.0 ps), and skew meets 80 ps in every
mode and corner, at most 57.6 ps. The two misses stand in signoff/pending.

1. Causes
==============================================================================

The tree is built behind the OCC multiplexers from SLVT BUFx12 up to 100 um
apart over 17,060 registers, and since pass 6 its nets above the leaves, the
clock port nets and the ``scan_clk`` chains are routed on M6 and M7
(runs/clock_layers.rst). That took core insertion from 375.8 ps to 356.9 ps
after the port buffer of S17 had added about 7 ps, and rx in shift from
369.2 ps to 328.0 ps. The tree builder still roots the core tree at the
middle of the registers, about 150 um east of OCC A, so the path from the
port crosses the keep-out's shadow before the first level. A trunk to that
point was tried at the tree stage and made every core register about 35 ps
later (runs/clock_entry.rst), so it was taken out.

2. Against the Earlier Passes
==============================================================================

The following table gives the SS figures.

===========================  ==========  ==========  ==========  ==========
Item                         pass2 (ps)  pass4 (ps)  pass5 (ps)  pass6 (ps)
===========================  ==========  ==========  ==========  ==========
core_clk insertion, func     382.2       375.9       375.8       356.9
core_clk skew, func          72.0        75.1        69.3        57.6
scan_clk core insertion      373.8       367.1       366.8       346.2
rx_clk insertion, func       217.7       214.8       223.8       216.0
scan_clk rx insertion        370.0       359.7       369.2       328.0
rx_clk skew, func            28.6        25.8        42.8        30.4
===========================  ==========  ==========  ==========  ==========
