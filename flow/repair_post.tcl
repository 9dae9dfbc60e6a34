# ============================================================================
# repair_post.tcl
# Timing repair after the clock tree
# ============================================================================

# Every setup pass is bounded by iterations and by the share of the negative
# slack it works on, so that the stage ends within about 35 minutes while the
# RTL still misses the core period.
set tns_percent $::env(TNS_END_PERCENT)

# ============================================================================
# Port buffers of the test inputs
# ============================================================================

# Hold repair cannot delay a register input that a port drives directly,
# and stalled on the first scan input of a chain in shift. The functional
# SDC holds the test inputs by case analysis, which buffer_ports skips, so
# the case is lifted for it. Every other input has its port buffer from
# placement, and its net is held so that it gets no second one.
set block [ord::get_db_block]
set test_ports [get_ports {test_mode scan_en scan_clk scan_in*}]
set test_names [lmap port $test_ports {get_full_name $port}]
set held_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $test_names || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend held_nets $net
}

unset_case_analysis $test_ports
buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_L
set_case_analysis 0 $test_ports

foreach net $held_nets {
  $net setDoNotTouch 0
}

foreach name $test_names {
  set loads {}
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    lappend loads [[[$iterm getInst] getMaster] getName]
  }
  puts "repair_post: $name drives [llength $loads] pins ([lsort -unique $loads])"
}

# ============================================================================
# Fanout of repair nets
# ============================================================================

# Timing-driven placement buffers wide nets by slew alone, and left
# place12949 on 103 loads of the slot table, at 327 ps of slew at FF after
# routing. The wide nets are split here. repair_design with a fanout limit
# put buffers in series instead and cost 18 ps of setup at global route.
source [file join [file dirname [info script]] fanout_split.tcl]

# ============================================================================
# Setup
# ============================================================================

# LVT, keeping the port buffers
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $tns_percent \
  -skip_buffer_removal -max_iterations $::env(FSYNC_SETUP_ITERATIONS) -verbose

# SLVT swapped in only on paths that still fail
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
foreach pattern {*x1p*_ASAP7_75t_SL *xp*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL \
                 DFFHQx4_ASAP7_75t_SL DFFLQx4_ASAP7_75t_SL} {
  set_dont_use [get_lib_cells -quiet $pattern]
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $tns_percent \
  -sequence vt_swap -max_iterations $::env(FSYNC_SWAP_ITERATIONS) -verbose

# ============================================================================
# Hold, functional mode at both corners
# ============================================================================

# Hold buffers are LVT. SLVT buffers add little delay each and count
# against the SLVT share. The LVT hold cells HB1xp67 to HB4xp67, which the
# platform bars with every other *xp* cell, are freed for the hold repairs.
# HB4xp67 delays about 30 ps at FF where BUFx2 delays 11 ps, at 1.4 times
# its area, and an SRAM input needs about 50 ps.
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# No hold cell takes a path's setup below the setup margin (hold_mode.tcl).
#
# The repair can stop improving an endpoint while it goes on adding a
# buffer an iteration elsewhere, and its iteration bound does not end it.
# The share of new buffers bounds it instead, and the sessions of
# hold_mode.tcl mend what is left.
# The share ends the repair with RSZ-0060, an error, and the buffers that it
# placed until then stay.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) \
              -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent $::env(FSYNC_HOLD_BUFFER_PERCENT) \
              -max_iterations $::env(FSYNC_HOLD_ITERATIONS) -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "repair_post: hold repair ended at the buffer share"
}
