==============================================================================
Clock Insertion and Skew, First Routed Pass
==============================================================================

The table below was written by ``make clock-report`` (scripts/clock_report.tcl)
on the routed database of the first pass (runs/pass1.rst), with the extracted
SPEF of each corner, the mode's own SDC and propagated clocks. One OpenROAD
session was run for each mode and corner. Insertion is the latest arrival at a
register clock pin, counted from the clock port through the OCC, and skew is the
spread of arrivals over the registers of the group. The specification's limits
are 350 ps of insertion and 80 ps of skew for core_clk and rx_clk in every mode.

::

  mode     corner group clock      sinks  min(ps) mean(ps)  max(ps) skew(ps)
  func     SS     core  core_clk   15658    491.3    516.8    594.7    103.4
  func     SS     rx    rx_clk      2574    275.4    288.9    322.7     47.3
  func     FF     core  core_clk   15658    297.1    314.6    383.0     85.8
  func     FF     rx    rx_clk      2574    157.2    166.2    192.6     35.4
  func     TT     core  core_clk   15658    368.6    387.9    459.5     91.0
  func     TT     rx    rx_clk      2574    199.6    210.1    239.1     39.5
  shift    SS     core  scan_clk   15658    587.5    613.0    690.9    103.4
  shift    SS     rx    scan_clk    2574    493.5    507.0    540.8     47.3
  shift    FF     core  scan_clk   15658    341.5    359.0    427.4     85.8
  shift    FF     rx    scan_clk    2574    295.9    304.9    331.3     35.4
  shift    TT     core  scan_clk   15658    426.4    445.8    517.3     91.0
  shift    TT     rx    scan_clk    2574    363.0    373.5    402.5     39.5
  capture  SS     core  core_clk   15658    490.7    516.2    594.1    103.4
  capture  SS     rx    rx_clk      2574    273.9    287.4    321.2     47.3
  capture  FF     core  core_clk   15658    296.7    314.2    382.5     85.8
  capture  FF     rx    rx_clk      2574    156.1    165.0    191.5     35.4
  capture  TT     core  core_clk   15658    368.2    387.6    459.1     91.0
  capture  TT     rx    rx_clk      2574    198.4    209.0    237.9     39.5

Seven of the twelve judged items miss. core_clk misses insertion and skew in
every mode, and rx_clk misses insertion in shift. rx_clk meets both limits in
func and capture. Each miss stands in signoff/pending under a clock_report key.

1. Causes
==============================================================================

A probe of the same database gave the causes. core_clk reaches the clock mux of
OCC A at 160 ps at SS, because the mux was placed about 150 um east of its clock
gate at the pin and the wire between them was buffered as a trunk. About ten
levels of BUFx12 follow over 15,658 registers. The latest sinks lie in the index
band. In shift, scan_clk is one unbuffered net to both OCC muxes, and arrives at
OCC A's mux at 231 ps with a 587 ps slew and at OCC B's at 283 ps with 673 ps.

The next pass keeps each OCC mux beside its gate, buffers scan_clk ahead of the
muxes, and builds the trees only behind the OCC outputs, so that the OCC control
flops stay on the raw port net and are not balanced against the core registers.
None of these changes has been run yet.
