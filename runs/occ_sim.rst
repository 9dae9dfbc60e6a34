==============================================================================
OCC Simulation on the Routed Netlist
==============================================================================

``make occ-sim`` was run on the final database of pass 10 (runs/pass10.rst;
layout of commit 651593a, check at commit b9ada0e), as a step of
``make signoff``.
The netlist is written from that database and simulated in Icarus through
shift, capture and back to shift, for each OCC. Each run checks that an OCC
gives exactly two full-width pulses of its own clock per capture, none during
shift and none at either mode change, and that the ref and cfg logic is
clocked by scan_clk. The bench runs three times: without delays, and with an
SDF written by OpenSTA from the extracted SPEF at SS and at FF.

The SDF annotates only the fan-in of the two OCC multiplexers (the clock
gates, multiplexers, OCC control flops and their drivers) and the wires into
them. The rest of the netlist runs without delay, the SRAM models take no
delay, conditional arcs are replaced by the unconditional arc of each pin
pair, and timing checks are not applied. A pulse counts as full width within
5% of half its clock period.

The following lines come from the check's verdict. All 24 items passed, and
the check printed ``occ_sim: PASS``; the lines are the same as those of
pass 9::

   PASS    occ_sim.occ_a_capture  captures: 2 PLL, 0 scan, 0 runt, 0 unknown; 2 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_shift  shifts of 8 scan_clk pulses: 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_mode_change  entry: 3 PLL, 0 scan, 0 runt, 0 unknown; settled: 0 edges; exit: 8 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_func  before: 26 PLL, 0 scan, 0 runt, 0 unknown; after: 27 PLL, 0 scan, 0 runt, 0 unknown; PLL high 471.0 to 471.0 ps, scan high 5000.0 to 5000.0 ps
   PASS    occ_sim.occ_b_capture  captures: 2 PLL, 0 scan, 0 runt, 0 unknown; 2 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_shift  shifts of 8 scan_clk pulses: 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_mode_change  entry: 2 PLL, 0 scan, 0 runt, 0 unknown; settled: 0 edges; exit: 6 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_func  before: 20 PLL, 0 scan, 0 runt, 0 unknown; after: 19 PLL, 0 scan, 0 runt, 0 unknown; PLL high 640.0 to 640.0 ps, scan high 5000.0 to 5000.0 ps
   PASS    occ_sim.occ_a_capture_SS  captures: 2 PLL, 0 scan, 0 runt, 0 unknown; 2 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_shift_SS  shifts of 8 scan_clk pulses: 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_mode_change_SS  entry: 3 PLL, 0 scan, 0 runt, 0 unknown; settled: 0 edges; exit: 8 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_func_SS  before: 26 PLL, 0 scan, 0 runt, 0 unknown; after: 27 PLL, 0 scan, 0 runt, 0 unknown; PLL high 477.0 to 477.0 ps, scan high 5009.0 to 5009.0 ps
   PASS    occ_sim.occ_b_capture_SS  captures: 2 PLL, 0 scan, 0 runt, 0 unknown; 2 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_shift_SS  shifts of 8 scan_clk pulses: 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_mode_change_SS  entry: 2 PLL, 0 scan, 0 runt, 0 unknown; settled: 0 edges; exit: 6 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_func_SS  before: 20 PLL, 0 scan, 0 runt, 0 unknown; after: 19 PLL, 0 scan, 0 runt, 0 unknown; PLL high 647.0 to 647.0 ps, scan high 5020.0 to 5020.0 ps
   PASS    occ_sim.occ_a_capture_FF  captures: 2 PLL, 0 scan, 0 runt, 0 unknown; 2 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_shift_FF  shifts of 8 scan_clk pulses: 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_mode_change_FF  entry: 3 PLL, 0 scan, 0 runt, 0 unknown; settled: 0 edges; exit: 8 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_a_func_FF  before: 26 PLL, 0 scan, 0 runt, 0 unknown; after: 27 PLL, 0 scan, 0 runt, 0 unknown; PLL high 472.0 to 472.0 ps, scan high 5002.0 to 5002.0 ps
   PASS    occ_sim.occ_b_capture_FF  captures: 2 PLL, 0 scan, 0 runt, 0 unknown; 2 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_shift_FF  shifts of 8 scan_clk pulses: 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown; 0 PLL, 8 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_mode_change_FF  entry: 2 PLL, 0 scan, 0 runt, 0 unknown; settled: 0 edges; exit: 6 PLL, 0 scan, 0 runt, 0 unknown
   PASS    occ_sim.occ_b_func_FF  before: 20 PLL, 0 scan, 0 runt, 0 unknown; after: 19 PLL, 0 scan, 0 runt, 0 unknown; PLL high 641.0 to 641.0 ps, scan high 5009.0 to 5009.0 ps

Not covered: delays outside the OCC fan-in, SRAM timing, and the timing
checks of the flops. The zero-delay run covers the same sequence on the whole
netlist.
