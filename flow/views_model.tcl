# ============================================================================
# views_model.tcl
# Block derates and earliest clock-to-output in the Liberty timing model
# ============================================================================

# Sourced by views.tcl once write_timing_model has written the model, in the
# same session, with the model's SDC and the block's parasitics loaded.
#
# write_timing_model leaves two gaps that a chip session cannot close:
#
# - It times the model without the SDC's derates, and a chip's derates scale
#   only the model's delay arcs, never its setup and hold constraints. Each
#   input's constraints take the block's own derates here: the port's slack
#   without derates less its slack with them, for setup and for hold, rise
#   and fall, is added to that constraint. The slacks are taken with a zero
#   input delay on the clock of each arc, as write_timing_model sets the port
#   delays aside: the SDC's input delays count from the clock arrival at a
#   register, which the derates move too (15.2 ps of the 36.1 ps at
#   mem_rdata[0] at SS on pass 7).
# - It writes one clock-to-output arc an output, from the latest path, which
#   a chip session also reads for the earliest path. A second library, the
#   model for minimum delay (${design}_${corner}_min.lib, read with
#   read_liberty -min), holds each arc less the difference between the
#   latest and the earliest arrival at the port without derates, rise and
#   fall. With the earliest arc beside the latest in one library, OpenSTA
#   still timed the earliest path on the first (a trial on the pass 7
#   views left the minimum 194.7 ps apart from the block's at SS).
#
# The models stay free of the block's derates on their delay arcs, which the
# chip's derates scale. The rewritten model replaces the one as written; a
# figure that cannot be measured stops the session, so no model is left
# half rewritten.

proc fsync_model_stop {message} {
  error "views_model: $message"
}

# ----------------------------------------------------------------------------
# Reading the model as written
# ----------------------------------------------------------------------------

# Pins with their arcs: dict pin -> list of {timing_type related_pin}.
proc fsync_model_arcs {lines} {
  set arcs [dict create]
  set pin ""
  set related ""
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
      if {$pin eq ""} {
        fsync_model_stop "timing_type $type outside a pin"
      }
      dict lappend arcs $pin [list $type $related]
    }
  }
  return $arcs
}

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

proc fsync_model_number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fsync_model_stop "$what is not a finite figure ($value)"
  }
  return $value
}

# arrival at an output port, of its latest or earliest path, rising or
# falling at the port, or "" where no path reaches that edge. The arrival
# is read at the port's pin, so it counts from the clock edge at the clock
# port, as the model's arcs do, also where the SDC gives the port only a
# maximum delay.
proc fsync_model_arrival {port min_max edge} {
  set arrival [get_property [sta::get_port_pin [get_ports $port]] arrival_${min_max}_$edge]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# the one clock defined on a clock port
proc fsync_model_clock {clock_port} {
  set clock {}
  foreach candidate [all_clocks] {
    if {$clock_port in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
      lappend clock $candidate
    }
  }
  if {[llength $clock] != 1} {
    fsync_model_stop "[llength $clock] clocks on port $clock_port, one expected"
  }
  return $clock
}

# Slack of the worst path from an input port to each clock that checks it,
# by the clock's port: dict port -> clock port -> check,edge -> slack. An
# input checked by one clock reads the port's own slack; the few checked by
# several (the resets) take one path query a clock.
proc fsync_model_slacks {arcs ports} {
  set slacks [dict create]
  foreach port $ports {
    set clocks [lsort -unique [lmap arc [dict get $arcs $port] {lindex $arc 1}]]
    set object [get_ports $port]
    foreach {check min_max} {setup_rising max hold_rising min} {
      foreach edge {rise fall} {
        if {[llength $clocks] == 1} {
          set slack [get_property $object slack_${min_max}_$edge]
          if {[string is double -strict $slack] && abs($slack) <= 1e6} {
            dict set slacks $port [lindex $clocks 0] $check,$edge $slack
          }
          continue
        }
        foreach clock_port $clocks {
          set clock [fsync_model_clock $clock_port]
          set ends [find_timing_paths -${edge}_from $object -to $clock -path_delay $min_max \
                      -group_path_count 1]
          if {[llength $ends] > 0} {
            dict set slacks $port $clock_port $check,$edge \
              [fsync_model_number [get_property [lindex $ends 0] slack] "$check $edge slack of $port"]
          }
        }
      }
    }
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Rewriting
# ----------------------------------------------------------------------------

# every number inside values(...) shifted by offset
proc fsync_model_shift {line offset} {
  if {![regexp {^(\s*values\()(.*)(\);\s*)$} $line -> head body tail]} {
    return $line
  }
  set shifted [regsub -all {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $body "\[format %.5f \[expr {&+$offset}\]\]"]
  return "$head[subst -novariables -nobackslashes $shifted]$tail"
}

proc fsync_model_fold {lib_file} {
  set channel [open $lib_file r]
  set lines [split [read $channel] "\n"]
  close $channel

  set arcs [fsync_model_arcs $lines]
  set inputs  {}
  set outputs {}
  dict for {pin list} $arcs {
    set types [lsort -unique [lmap arc $list {lindex $arc 0}]]
    set clocks [lsort -unique [lmap arc $list {lindex $arc 1}]]
    if {"rising_edge" in $types} {
      if {[llength $list] != 1} {
        fsync_model_stop "output $pin has [llength $list] arcs ($list), one expected"
      }
      lappend outputs $pin
    } elseif {"setup_rising" in $types || "hold_rising" in $types} {
      lappend inputs $pin
    }
  }
  if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    fsync_model_stop "model has [llength $inputs] checked inputs and [llength $outputs] outputs"
  }

  # zero input delays on the clocks of each input's arcs
  foreach pin $inputs {
    set port [get_ports $pin]
    unset_input_delay $port
    set first 1
    foreach clock_port [lsort -unique [lmap arc [dict get $arcs $pin] {lindex $arc 1}]] {
      set clock [fsync_model_clock $clock_port]
      if {$first} {
        set_input_delay 0 -clock $clock $port
      } else {
        set_input_delay 0 -clock $clock -add_delay $port
      }
      set first 0
    }
  }

  # inputs with the SDC's derates, then every figure without them
  set derated [fsync_model_slacks $arcs $inputs]
  unset_timing_derate
  set plain [fsync_model_slacks $arcs $inputs]

  set input_offsets [dict create]
  set largest 0.0
  set unused 0
  foreach pin $inputs {
    foreach arc [dict get $arcs $pin] {
      lassign $arc check clock
      if {$check ni {setup_rising hold_rising}} {
        continue
      }
      foreach edge {rise fall} {
        set key [list $clock $check,$edge]
        set with    [expr {[dict exists $derated $pin {*}$key] ? [dict get $derated $pin {*}$key] : ""}]
        set without [expr {[dict exists $plain $pin {*}$key] ? [dict get $plain $pin {*}$key] : ""}]
        # A transition that no path takes (the falling edge of an active-low
        # reset at a recovery check) keeps its constraint.
        if {$with eq "" && $without eq ""} {
          set offset 0.0
          incr unused
        } elseif {$with eq "" || $without eq ""} {
          fsync_model_stop "$pin has a $check arc to $clock with a $edge path only\
                            [expr {$with eq "" ? "without" : "with"}] derates"
        } else {
          set offset [expr {$without - $with}]
        }
        dict set input_offsets $pin $clock $check,$edge $offset
        set largest [expr {max($largest, abs($offset))}]
      }
    }
  }
  puts [format "views_model: %d inputs take the block derates, largest change %.1f ps,\
                %d constraints without a path kept" [llength $inputs] $largest $unused]

  set output_offsets [dict create]
  set widest 0.0
  set held 0
  foreach edge {rise fall} {
    foreach pin $outputs {
      set late  [fsync_model_arrival $pin max $edge]
      set early [fsync_model_arrival $pin min $edge]
      # an edge that no path takes (a port held by case analysis) keeps the
      # latest arc's figures in the earliest arc
      if {$late eq "" && $early eq ""} {
        dict set output_offsets $pin $edge 0.0
        incr held
        continue
      }
      if {$late eq "" || $early eq ""} {
        fsync_model_stop "output $pin has a $edge arrival only for the\
                          [expr {$late ne "" ? "latest" : "earliest"}] path"
      }
      if {$early > $late + 0.05} {
        fsync_model_stop "$pin $edge: earliest arrival $early after the latest $late"
      }
      dict set output_offsets $pin $edge [expr {$early - $late}]
      set widest [expr {max($widest, $late - $early)}]
    }
  }
  puts [format "views_model: %d outputs take an earliest arc, widest spread %.1f ps,\
                %d port edges without a path kept" [llength $outputs] $widest $held]

  # rewrite: the model, and the model for minimum delay
  set result {}
  set early  {}
  set pin ""
  set depth 0
  set group {}
  set in_timing 0
  set type ""
  set table ""
  set added 0
  set changed 0
  foreach line $lines {
    if {!$in_timing} {
      if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
        set pin $name
      }
      if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set in_timing 1
        set depth 0
        set group {}
        set type ""
        set related ""
      } else {
        if {[regexp {^(\s*library\s*\()([^)]+)(\).*)$} $line -> head name tail]} {
          lappend result $line
          lappend early "$head${name}_min$tail"
        } else {
          lappend result $line
          lappend early $line
        }
        continue
      }
    }
    # inside a timing group, kept until it closes
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
      set type $name
    }
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    }
    if {$depth > 0} {
      continue
    }
    set in_timing 0

    if {$type in {setup_rising hold_rising} && [dict exists $input_offsets $pin]} {
      set table ""
      foreach item $group {
        if {[regexp {^\s*(rise|fall)_constraint\(} $item -> edge]} {
          set table $edge
        }
        if {$table ne "" && [regexp {^\s*values\(} $item]} {
          set item [fsync_model_shift $item [dict get $input_offsets $pin $related "$type,$table"]]
          incr changed
        }
        lappend result $item
        lappend early $item
      }
      continue
    }
    lappend result {*}$group
    if {$type eq "rising_edge" && [dict exists $output_offsets $pin]} {
      set table ""
      foreach item $group {
        if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $item -> name]} {
          set table $name
        }
        if {$table in {cell_rise cell_fall} && [regexp {^\s*values\(} $item]} {
          set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
          set item [fsync_model_shift $item [dict get $output_offsets $pin $edge]]
        }
        lappend early $item
      }
      incr added
    } else {
      lappend early {*}$group
    }
  }
  if {$in_timing} {
    fsync_model_stop "$lib_file ends inside a timing group"
  }
  # every constraint table of the model, each with one values line
  set tables [llength [lsearch -all -regexp $lines {^\s*(rise|fall)_constraint\(}]]
  if {$changed != $tables} {
    fsync_model_stop "$changed constraint tables changed, $tables expected"
  }
  if {$added != [llength $outputs]} {
    fsync_model_stop "$added earliest arcs written for [llength $outputs] outputs"
  }

  set min_file [regsub {\.lib$} $lib_file _min.lib]
  foreach {file content} [list $lib_file $result $min_file $early] {
    set channel [open $file.new w]
    puts -nonewline $channel [join $content "\n"]
    close $channel
    file rename -force $file.new $file
  }
  puts "views_model: $lib_file rewritten, $changed constraint tables; $min_file written, $added earliest arcs"
}
