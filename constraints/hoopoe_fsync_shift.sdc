# ============================================================================
# hoopoe_fsync_shift.sdc
# Scan shift constraints of hoopoe_fsync
# ============================================================================

# Values are in ps and fF, the units of the ASAP7 standard-cell Liberty. A
# session that loaded a ns library first would scale every number by 1000,
# so stop here instead.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-3} {
  error "hoopoe_fsync_shift.sdc: session time unit is not 1 ps"
}

# ============================================================================
# Clocks
# ============================================================================

# core_clk and rx_clk still run the OCC control flops in shift. Every other
# register is clocked by scan_clk.
create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name rx_clk   -period 1280    [get_ports rx_clk]
create_clock -name scan_clk -period 10000   [get_ports scan_clk]

set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -setup 38  [get_clocks rx_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk rx_clk scan_clk}]

# Clock latency is propagated once the tree is built and ideal before it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Test mode: the ref and cfg muxes select scan_clk and every reset
# synchronizer is bypassed to its port.
set_case_analysis 1 [get_ports test_mode]

# Shift: both OCC muxes select scan_clk and every scan flop takes its scan
# input.
set_case_analysis 1 [get_ports scan_en]

# Shift: the muxes deselect ref_clk and cfg_clk, so whatever they do
# reaches no register. Tie them to 0 here to keep them out of the timing
# graph.
set_case_analysis 0 [get_ports {ref_clk cfg_clk}]

# Case analysis leaves the PLL input of each OCC mux dead, but OpenSTA still
# counts core_clk and rx_clk as clocks of every register behind the mux.
# Cut the deselected arc so each register has scan_clk only.
set occ_muxes [get_cells -hierarchical *.u_mux.u_mux]
set_disable_timing -from A1 -to Y $occ_muxes

# ============================================================================
# Derates, drive and load
# ============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they get 10% both ways.
set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late  -cell_delay 1.10 $macros

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# scan_clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl

# The tester drives and strobes every port on scan_clk in shift. Inputs and
# outputs each get 4.0 ns of the 10 ns period outside the block, the same
# share as the register port.
set scan_outside [at_mean_arrival scan_clk]

# west: scan chains
set_input_delay  {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# functional ports on every side
set functional_inputs  [get_ports -filter "direction == input"  {rx_t* mem_* tx_t* st_time* reg_*}]
set functional_outputs [get_ports -filter "direction == output" {rx_t* mem_* tx_t* reg_*}]
set_input_delay  {*}$scan_outside -max 4000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 4000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ============================================================================
# Crossings
# ============================================================================

# All functional registers share scan_clk in shift, so the domain crossings
# are ordinary scan_clk paths with setup checks. The OCC control flops on
# core_clk and rx_clk see only constant inputs here.

# The two sides of a crossing hang on different trees that meet only at the
# scan_clk port, so their skew is not balanced. scan_en is held at 1 through
# shift and drives the SE pin of every scan flop, which then stores SI and
# never D, as the scan shift simulation of the netlist shows for every
# chain. Hold is therefore not checked where a crossing reaches the D pin
# of a scan flop. SI pins and flops without a scan input keep their checks.
set scan_enables    [get_pins -of_objects [all_registers -clock [get_clocks scan_clk]] -filter "lib_pin_name == SE"]
set scan_data_pins  [get_pins -of_objects [get_cells -of_objects $scan_enables] -filter "lib_pin_name == D"]
set held_registers  [get_cells -hierarchical *.held_*]
set reply_registers [get_cells -hierarchical *.core_rdata*]
set sync_data_pins  {}
foreach pin [get_pins -hierarchical *_sync.meta*/D] {
  if {$pin in $scan_data_pins} { lappend sync_data_pins $pin }
}

# synchronizer first stages
set_false_path -hold -to $sync_data_pins

# held crossing data
set_false_path -hold -from $held_registers -to $scan_data_pins

# register read data
set_false_path -hold -from $reply_registers -to $scan_data_pins

# ============================================================================
# Resets
# ============================================================================

# With the synchronizers bypassed, each reset port drives the synchronous
# resets of its domain directly, and the tester moves it on scan_clk like
# any other input, so it gets the same budget.
set reset_ports [get_ports {core_rst_n rx_rst_n ref_rst_n cfg_rst_n}]
set_input_delay {*}$scan_outside -max 4000 $reset_ports
set_input_delay {*}$scan_outside -min 0    $reset_ports

# Test mode selects the port over every reset synchronizer, so the
# synchronizer flops reach no register in shift or capture and their
# release against scan_clk is never used. Removal is not checked there.
# The ports keep their hold checks to the domain resets.
set reset_stages [get_cells -hierarchical {u_*_rst_*.stage*}]
set_false_path -hold -from $reset_ports -to $reset_stages
