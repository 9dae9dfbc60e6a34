==============================================================================
Flow Runs
==============================================================================

Each run is listed with the last stage it reached. Slack is the worst setup
slack of the functional mode at the slow corner, before the clock tree unless
the stage says otherwise. Area is the standard-cell area in um2.

===========  =========  =========  =========  ========  =========  ========  ===  ===============
Run          NUM_FLOWS  Stage      WNS (ps)   TNS (ns)  Hold (ps)  Overflow  DRC  Cell area (um2)
===========  =========  =========  =========  ========  =========  ========  ===  ===============
synth_flows  32         synthesis  not timed                                      17,552
synth_flows  24         synthesis  not timed                                      15,301
===========  =========  =========  =========  ========  =========  ========  ===  ===============
