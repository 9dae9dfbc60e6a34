# ============================================================================
# hoopoe_fsync_func.sdc
# Functional mode constraints of hoopoe_fsync
# ============================================================================

# Values are in ps and fF, the units of the ASAP7 standard-cell Liberty. A
# session that loaded a ns library first would scale every number by 1000,
# so stop here instead.
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-3} {
  error "hoopoe_fsync_func.sdc: session time unit is not 1 ps"
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 941.176 [get_ports core_clk]
create_clock -name rx_clk   -period 1280    [get_ports rx_clk]
create_clock -name ref_clk  -period 6400    [get_ports ref_clk]
create_clock -name cfg_clk  -period 10000   [get_ports cfg_clk]

set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -setup 38  [get_clocks rx_clk]
set_clock_uncertainty -setup 192 [get_clocks ref_clk]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks {core_clk rx_clk ref_clk cfg_clk}]

# Clock latency is propagated once the tree is built and ideal before it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the OCCs pass their PLL clocks, the ref and cfg muxes
# select their own clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan enables and the OCC shift select stay low.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: scan_clk is deselected by every clock mux and the scan
# inputs by scan_en, so whatever they do reaches no register. Tie them to 0
# here to keep them out of the timing graph.
set_case_analysis 0 [get_ports {scan_clk scan_in*}]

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
# core_clk interfaces
# ============================================================================

source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]

# south: memory port
set mem_inputs  [get_ports -filter "direction == input"  mem_*]
set mem_outputs [get_ports -filter "direction == output" mem_*]
set_input_delay  {*}$core_outside -max 380 $mem_inputs
set_input_delay  {*}$core_outside -min 0   $mem_inputs
set_output_delay {*}$core_outside -max 380 $mem_outputs
set_output_delay {*}$core_outside -min 0   $mem_outputs

# east: egress stream
set tx_inputs  [get_ports -filter "direction == input"  tx_t*]
set tx_outputs [get_ports -filter "direction == output" tx_t*]
set_input_delay  {*}$core_outside -max 470 $tx_inputs
set_input_delay  {*}$core_outside -min 0   $tx_inputs
set_output_delay {*}$core_outside -max 500 $tx_outputs
set_output_delay {*}$core_outside -min 0   $tx_outputs

# ============================================================================
# rx_clk interface
# ============================================================================

set rx_outside [at_mean_arrival rx_clk]

# north: ingress stream
set rx_inputs  [get_ports -filter "direction == input"  rx_t*]
set rx_outputs [get_ports -filter "direction == output" rx_t*]
set_input_delay  {*}$rx_outside -max 560 $rx_inputs
set_input_delay  {*}$rx_outside -min 0   $rx_inputs
set_output_delay {*}$rx_outside -max 620 $rx_outputs
set_output_delay {*}$rx_outside -min 0   $rx_outputs

# ============================================================================
# ref_clk interface
# ============================================================================

set ref_outside [at_mean_arrival ref_clk]

# east: station time
set_input_delay {*}$ref_outside -max 3000 [get_ports st_time*]
set_input_delay {*}$ref_outside -min 0    [get_ports st_time*]

# ============================================================================
# cfg_clk interface
# ============================================================================

set cfg_outside [at_mean_arrival cfg_clk]

# east: register port
set reg_inputs  [get_ports -filter "direction == input"  reg_*]
set reg_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay  {*}$cfg_outside -max 4000 $reg_inputs
set_input_delay  {*}$cfg_outside -min 0    $reg_inputs
set_output_delay {*}$cfg_outside -max 4000 $reg_outputs
set_output_delay {*}$cfg_outside -min 0    $reg_outputs

# ============================================================================
# Scan ports
# ============================================================================

# scan_out is strobed by the tester in shift only. Here it carries the last
# flop of each chain to the pin and nobody samples it, so it is bounded as
# in shift (10 ns less the 4.0 ns budget and the 0.3 ns uncertainty) and its
# hold is not checked.
set_max_delay 5700 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# The chain shared by the ref and cfg registers passes from one domain to
# the other through a lockup latch. Its output feeds only the next scan
# input, which scan_en deselects here, but the two clocks are unrelated, so
# it is bounded like a crossing and its hold is not checked.
set lockup_latches [get_cells -hierarchical *lockup*]
set_max_delay 941 -ignore_clock_latency -from $lockup_latches
set_false_path -hold -from $lockup_latches

# ============================================================================
# Crossings
# ============================================================================

# Every crossing below is bounded by one core_clk period (941 ps), the
# shorter period of its two clocks, with clock latency ignored. Hold is not
# checked across unrelated clocks.

# First stages of the synchronizers clocked by one clock. Every fsync_sync
# instance is named u_*_sync, and its first stage is meta.
proc sync_inputs_of {clock} {
  set domain [all_registers -clock [get_clocks $clock] -data_pins]
  set found {}
  foreach pin [get_pins -hierarchical *_sync.meta*/D] {
    if {$pin in $domain} { lappend found $pin }
  }
  return $found
}

# Synchronizers in the core domain: crossing-buffer write pointer (Gray),
# its flush acknowledge and the rx reset copy, station time request toggle
# and register request toggle. One changing bit at a time, sampled by two
# flops.
set core_sync_inputs [sync_inputs_of core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks {rx_clk ref_clk cfg_clk}] -to $core_sync_inputs
set_false_path -hold -from [get_clocks {rx_clk ref_clk cfg_clk}] -to $core_sync_inputs

# Synchronizers in the rx domain: crossing-buffer free pointer (Gray) and
# run flag.
set rx_sync_inputs [sync_inputs_of rx_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $rx_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $rx_sync_inputs

# Synchronizer in the ref domain: station time acknowledge toggle.
set ref_sync_inputs [sync_inputs_of ref_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $ref_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $ref_sync_inputs

# Synchronizer in the cfg domain: register acknowledge toggle.
set cfg_sync_inputs [sync_inputs_of cfg_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to $cfg_sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $cfg_sync_inputs

# Held data into the core domain: crossing-buffer sideband words, held
# station time and held register request. Each is stable from before its
# synchronized qualifier is raised until the core side has answered, so
# the bound only has to beat the two synchronizer flops.
set held_registers [get_cells -hierarchical *.held_*]
set_max_delay 941 -ignore_clock_latency -from $held_registers -to [get_clocks core_clk]
set_false_path -hold -from $held_registers -to [get_clocks core_clk]

# Read data returned to the register block: loaded by the core before it
# toggles the acknowledge, and kept until the next request.
set reply_registers [get_cells -hierarchical *.core_rdata*]
set_max_delay 941 -ignore_clock_latency -from $reply_registers -to [get_clocks cfg_clk]
set_false_path -hold -from $reply_registers -to [get_clocks cfg_clk]

# The crossing-buffer and flow context macros are written on one clock and
# read on another. Their views have no arc from the write clock to the read
# data, so no path crosses them. The read is qualified by the synchronized
# write pointer (crossing buffer) and by the flow enable rule (context).

# ============================================================================
# Resets
# ============================================================================

# Reset ports are asynchronous. They assert the reset synchronizers at
# once and are released through two flops of each clock they reach, so only
# their delay is bounded.
set reset_ports [get_ports {core_rst_n rx_rst_n ref_rst_n cfg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
