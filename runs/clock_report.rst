==============================================================================
Clock Insertion and Skew, Second Routed Pass
==============================================================================

The table below was written by ``make clock-report`` (scripts/clock_report.tcl)
on the routed database of the second pass (runs/pass2.rst), with the extracted
SPEF, the mode's own SDC and propagated clocks. One OpenROAD session was run
for each mode and corner. Insertion is the latest arrival at a register clock
pin, counted from the clock port through the OCC, and skew is the spread of
arrivals over the registers of the group. The specification's limits are
350 ps of insertion and 80 ps of skew for core_clk and rx_clk in every mode.

::

  mode     corner group clock      sinks  min(ps) mean(ps)  max(ps) skew(ps)
  func     SS     core  core_clk   17039    310.2    348.6    382.2     72.0
  func     SS     rx    rx_clk      2574    189.1    200.7    217.7     28.6
  func     FF     core  core_clk   17039    196.6    229.0    260.0     63.4
  func     FF     rx    rx_clk      2574    111.5    122.7    134.9     23.4
  func     TT     core  core_clk   17039    236.8    270.6    302.1     65.4
  func     TT     rx    rx_clk      2574    138.9    149.7    163.4     24.4
  shift    SS     core  scan_clk   17039    301.7    340.1    373.8     72.0
  shift    SS     rx    scan_clk    2574    341.5    353.0    370.0     28.6
  shift    FF     core  scan_clk   17039    193.9    226.3    257.3     63.4
  shift    FF     rx    scan_clk    2574    225.5    236.7    248.9     23.4
  shift    TT     core  scan_clk   17039    232.3    266.1    297.6     65.4
  shift    TT     rx    scan_clk    2574    266.8    277.6    291.3     24.4
  capture  SS     core  core_clk   17039    310.2    348.6    382.2     72.0
  capture  SS     rx    rx_clk      2574    189.1    200.6    217.6     28.6
  capture  FF     core  core_clk   17039    196.6    229.0    260.0     63.4
  capture  FF     rx    rx_clk      2574    111.4    122.6    134.9     23.4
  capture  TT     core  core_clk   17039    236.8    270.6    302.1     65.4
  capture  TT     rx    rx_clk      2574    138.9    149.7    163.3     24.4

Four of the twelve judged items miss, all on insertion: core_clk in every
mode, and rx_clk in shift. Skew meets 80 ps in every mode and corner. Each
miss stands in signoff/pending under a clock_report key.

1. Causes
==============================================================================

core_clk reaches the tree root at 131 ps at SS, through the OCC A clock gate
and multiplexer, the root buffer and one wire buffer, and five levels of
BUFx12 follow over 17,039 registers. In shift, scan_clk is buffered to both
OCC multiplexers and enters the same trees, so the core insertion is about the
same as in func, while the rx registers see about 150 ps more than rx_clk
gives them in func. The scan_clk path to OCC B was not traced in this run.

2. Against the First Pass
==============================================================================

The following table gives the SS figures of both passes.

===========================  ==========  ==========
Item                         pass1 (ps)  pass2 (ps)
===========================  ==========  ==========
core_clk insertion, func     594.7       382.2
core_clk skew, func          103.4       72.0
scan_clk core insertion      690.9       373.8
rx_clk insertion, func       322.7       217.7
scan_clk rx insertion        540.8       370.0
rx_clk skew, func            47.3        28.6
===========================  ==========  ==========

The trees are now built only behind the OCC multiplexers, of SLVT BUFx12 up
to 100 um apart, with scan_clk buffered ahead of the multiplexers. The core
clock trunk under the index band was not built in either pass.
