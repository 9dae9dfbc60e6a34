==============================================================================
Flow Runs
==============================================================================

Each run is listed with the last stage it reached. Slack is the worst setup
slack of the functional mode at the slow corner, with ideal clocks except in
the clock tree run. Area is the standard-cell area at synthesis in um2,
less the macro views. For the placement runs it is read from the three-digit
total of the Yosys report. Overflow is the placer's own estimate where no
global route was run. The pass1 row gives the extracted figures of the final
report (hold at either corner, overflow of the global route, violations of the
detailed router) and the standard-cell area of the routed design without fill,
taps and macros.

=============  =========  ===================  =========  ========  =========  ========  =======  ===============
Run            NUM_FLOWS  Stage                WNS (ps)   TNS (ns)  Hold (ps)  Overflow  DRC      Cell area (um2)
=============  =========  ===================  =========  ========  =========  ========  =======  ===============
synth_flows    32         synthesis            not timed                                          17,552
synth_flows    24         synthesis            not timed                                          15,301
synth_flows 2  32         synthesis            not timed                                          13,383
synth_flows 2  24         synthesis            not timed                                          12,150
place_first A  24         placement            -345.8     -255.5    not run    not read  not run  11,700
place_first B  24         placement            -432.3     -731.4    not run    not read  not run  12,000
cts_trial      24         clock tree, stopped  -226.6     -207.2    -77.1      not run   not run  not read
ci 23:27       24         global placement     -358.2     -169.8    not run    not read  not run  12,146
pass1          24         GDS                  -217.5     -116.1    -61.9      0         0        14,800
=============  =========  ===================  =========  ========  =========  ========  =======  ===============
