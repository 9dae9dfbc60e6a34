# ============================================================================
# views_check.tcl
# Read-back of the hand-off views against the block
# ============================================================================

# The block side times the netlist view with its SPEF and the kit's cells.
# The model side reads the abstract and the timing model under a wrapper,
# times the same ports with the same constraints, and compares.

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

foreach name {FSYNC_VIEWS_DIR FSYNC_VIEW_CORNER FSYNC_READBACK_SIDE FSYNC_READBACK_OUT FSYNC_VIEW_TOLERANCE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is missing"
  }
}
set views     $::env(FSYNC_VIEWS_DIR)
set corner    $::env(FSYNC_VIEW_CORNER)
set side      $::env(FSYNC_READBACK_SIDE)
set out       $::env(FSYNC_READBACK_OUT)
set tolerance $::env(FSYNC_VIEW_TOLERANCE)
set design    $::env(DESIGN_NAME)

set required [list $design.gds $design.v ${design}_physical.v $design.lef \
                   ${design}_slow.lib ${design}_fast.lib ${design}_slow_min.lib ${design}_fast_min.lib \
                   ${design}_slow.spef ${design}_fast.spef \
                   ${design}_func.sdc ${design}_shift.sdc ${design}_capture.sdc]
# A missing view stops the side that reads it. The model side lists every
# missing view in its report, so a trial without a GDS still checks the rest
# and fails.
set missing {}
foreach file $required {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    lappend missing $file
  }
}
set needed [dict create block [list $design.v ${design}_$corner.spef] \
                        model [list $design.v $design.lef ${design}_$corner.lib ${design}_${corner}_min.lib]]
if {![dict exists $needed $side]} {
  stop "side $side is not block or model"
}
foreach file [dict get $needed $side] {
  if {$file in $missing} {
    stop "missing view $views/$file"
  }
}

# ============================================================================
# Sample ports
# ============================================================================

# One setup and hold check at an input and one clock-to-out of each
# functional clock, on both sides of each interface that has them.
set sample_inputs {
  rx_tdata[0]   rx_clk
  rx_tvalid     rx_clk
  mem_rdata[0]  core_clk
  mem_arready   core_clk
  tx_tready     core_clk
  st_time[0]    ref_clk
  reg_addr[2]   cfg_clk
}
set sample_outputs {
  rx_tready     rx_clk
  mem_arvalid   core_clk
  mem_awaddr[6] core_clk
  tx_tvalid     core_clk
  tx_tdata[0]   core_clk
  reg_ack       cfg_clk
  reg_rdata[0]  cfg_clk
}

# The same plain constraints on both sides: functional clocks, zero port
# delays, the specification's 5 fF load and the func derates. The model
# already holds the block's clock latency, so no uncertainty is applied to
# either side.
#
# The model's delay arcs are written without derates, and a chip session
# derates them like any other cell, so both sides get the same global
# derates here. They do not reach the model's setup and hold constraints,
# which hold the block's own derates instead (flow/views_model.tcl).
proc apply_compare_constraints {} {
  global sample_inputs sample_outputs
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late  -cell_delay 1.05
  set_timing_derate -early -net_delay  0.95
  set_timing_derate -late  -net_delay  1.05

  create_clock -name core_clk -period 941.176 [get_ports core_clk]
  create_clock -name rx_clk   -period 1280    [get_ports rx_clk]
  create_clock -name ref_clk  -period 6400    [get_ports ref_clk]
  create_clock -name cfg_clk  -period 10000   [get_ports cfg_clk]
  set_case_analysis 0 [get_ports {test_mode scan_en scan_clk scan_in*}]
  foreach {port clock} $sample_inputs {
    set_input_delay 0 -clock $clock [get_ports $port]
  }
  foreach {port clock} $sample_outputs {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
  set_load 5 [all_outputs]
  set_propagated_clock [all_clocks]
}

proc port_slack {direction port min_max} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 1]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $min_max -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return "none"
  }
  return [format %.1f [get_property [lindex $ends 0] slack]]
}

proc measure {} {
  global sample_inputs sample_outputs
  set figures [dict create]
  foreach {port clock} $sample_inputs {
    dict set figures "$port setup" [port_slack input $port max]
    dict set figures "$port hold"  [port_slack input $port min]
  }
  foreach {port clock} $sample_outputs {
    dict set figures "$port max" [port_slack output $port max]
    dict set figures "$port min" [port_slack output $port min]
  }
  return $figures
}

set figure_file $out/block_$corner.txt

# ============================================================================
# Block side
# ============================================================================

if {$side eq "block"} {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES)] {
    read_liberty $lib
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $views/$design.v
  link_design $design

  read_spef $views/${design}_$corner.spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  puts $annotation
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found \d+ partially unannotated drivers\.\n(.*)$} \
          $annotation -> count drivers partial]} {
    stop "unparsed parasitic annotation report"
  }

  # A driver without loads has no net to annotate: the unread inputs
  # reg_addr[1:0] and the outputs of the tree's dummy loads (clkload*).
  set unannotated {}
  set unloaded 0
  set block [ord::get_db_block]
  foreach driver [concat $drivers $partial] {
    set iterm [$block findITerm $driver]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $driver]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] <= 1} {
      incr unloaded
      continue
    }
    lappend unannotated $driver
  }
  puts "views_check: $unloaded unannotated drivers have no load"
  if {[llength $unannotated] > 0} {
    stop "SPEF leaves [llength $unannotated] drivers of the netlist view unannotated: [lrange $unannotated 0 4]"
  }

  apply_compare_constraints

  # SRAM macros as in the func SDC
  set macros [get_lib_cells {*/fakeram7_2048x39 */fakeram7_256x256 */fakeregfile_128x64 */fakeregfile_32x46}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late  -cell_delay 1.10 $macros
  set channel [open $figure_file w]
  dict for {key value} [measure] {
    puts $channel "$key\t$value"
  }
  close $channel
  puts "views_check: block figures in $figure_file"
  exit 0
}

# ============================================================================
# Model side: abstract
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  stop "abstract has no macro $design"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[llength [$mterm getMPins]] == 0} {
    stop "abstract pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend supply_pins "[$mterm getName] [[$box getTechLayer] getName]"
      }
    }
  } else {
    incr signal_pins
  }
}
set supply_pins [lsort -unique $supply_pins]

# The PLL keep-out, 40 um deep and 60 um tall and centred on the west edge,
# must be blocked on every signal layer.
set keepout [list 0 [expr {$height / 2 - 30}] 40 [expr {$height / 2 + 30}]]
set blocked {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  set covers [expr {[$box xMin] <= 0 && [$box yMin] <= [lindex $keepout 1] * $dbu
                    && [$box xMax] >= 40 * $dbu && [$box yMax] >= [lindex $keepout 3] * $dbu}]
  if {$covers} {
    lappend blocked [$layer getName]
  }
}
set open_layers {}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    lappend open_layers $layer
  }
}

# ============================================================================
# Model side: timing
# ============================================================================

# The model for minimum delay holds the arcs of the earliest paths
# (flow/views_model.tcl), as a chip session reads it.
read_liberty -max $views/${design}_$corner.lib
read_liberty -min $views/${design}_${corner}_min.lib
foreach library [list ${design}_$corner ${design}_${corner}_min] {
  if {[llength [get_lib_cells -quiet $library/$design]] != 1} {
    stop "timing model $library has no cell $design"
  }
}

# wrapper with the ports of the netlist view
set ports {}
set declarations {}
set channel [open $views/$design.v r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  } elseif {[llength $ports] > 0 && ![regexp {^\s*$} $line]} {
    break
  }
}
close $channel
if {[llength $ports] == 0} {
  stop "no port declarations in $views/$design.v"
}
set wrapper $out/wrapper.v
set channel [open $wrapper w]
puts $channel "module ${design}_wrapper ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
set connections {}
foreach port $ports {
  lappend connections ".$port\($port\)"
}
puts $channel "  $design u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $wrapper
link_design ${design}_wrapper

# The model's supply pins are counted with the abstract's supply pins.
set supply_names {}
foreach entry $supply_pins {
  lappend supply_names [lindex $entry 0]
}
set model_bits 0
foreach pin [get_pins u_block/*] {
  if {[get_property $pin lib_pin_name] ni $supply_names} {
    incr model_bits
  }
}
set port_bits  [llength [get_ports *]]

# a deliberately spoiled copy, for the self-test
if {[info exists ::env(FSYNC_CHECK_SPOIL)] && $::env(FSYNC_CHECK_SPOIL) ne ""} {
  source $::env(FSYNC_CHECK_SPOIL)
}

apply_compare_constraints
set model [measure]

# ============================================================================
# Report
# ============================================================================

if {![file readable $figure_file]} {
  stop "missing block figures $figure_file"
}
set block [dict create]
set channel [open $figure_file r]
while {[gets $channel line] >= 0} {
  lassign [split $line "\t"] key value
  dict set block $key $value
}
close $channel

set failures 0
set report [open $out/views_check_$corner.rpt w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
proc failed {text} {
  global failures
  incr failures
  line "FAIL: $text"
}

line "views_check: $views, $corner corner"
foreach file $missing {
  failed "missing view $views/$file"
}
line [format "abstract: %.3f x %.3f um, %d signal pins, supply pins %s" $width $height $signal_pins [join $supply_pins ", "]]
line "abstract: keep-out blocked on [lsort -unique $blocked]"
if {[llength $open_layers] > 0} {
  failed "keep-out not blocked on [join $open_layers {, }] in the abstract"
}
if {[llength $supply_pins] == 0} {
  failed "abstract has no supply pins"
}
if {$signal_pins != $port_bits || $model_bits != $port_bits} {
  failed "pin counts differ: $port_bits netlist ports, $signal_pins abstract pins, $model_bits model pins"
} else {
  line "pins: $port_bits netlist ports, abstract pins and model pins"
}

# Port timing is judged in three items, the input checks and the latest and
# earliest clock-to-output, each by its largest disagreement.
set item_class [dict create setup inputs hold inputs max output_max min output_min]
set worst [dict create]
line [format "%-16s %-6s %10s %10s %10s" port check "block(ps)" "model(ps)" "diff(ps)"]
dict for {key block_slack} $block {
  lassign $key port check
  if {![dict exists $item_class $check]} {
    failed "$port $check is not a known check"
    continue
  }
  if {![dict exists $model $key]} {
    failed "$port $check not measured on the model"
    continue
  }
  set model_slack [dict get $model $key]
  if {$block_slack eq "none" || $model_slack eq "none"} {
    failed "$port $check has no path (block $block_slack, model $model_slack)"
    continue
  }
  set difference [expr {$model_slack - $block_slack}]
  line [format "%-16s %-6s %10.1f %10.1f %10.1f" $port $check $block_slack $model_slack $difference]
  set class [dict get $item_class $check]
  if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
    dict set worst $class [list $difference $port $check]
  }
}

set corner_name [dict get {slow SS fast FF} $corner]
set items [open $out/views_check_$corner.items w]
foreach class {inputs output_max output_min} {
  if {![dict exists $worst $class]} {
    failed "no port measured for $class"
    continue
  }
  lassign [dict get $worst $class] difference port check
  set magnitude [format %.1f [expr {abs($difference)}]]
  if {$magnitude > $tolerance} {
    puts $items "ITEM views_check.$class miss $corner_name $magnitude ps, model disagrees with the block\
                 by [format %.1f $difference] ps at $port $check (tolerance $tolerance ps)"
  } else {
    puts $items "ITEM views_check.$class pass $corner_name $magnitude ps (tolerance $tolerance ps)"
  }
}
puts $items END
close $items

if {$failures > 0} {
  line "views_check: $corner FAIL, $failures failures"
  close $report
  exit 1
}
line "views_check: $corner pass"
close $report
