# ============================================================================
# clock_leaves.tcl
# Leaf drivers and clock gate copies ahead of the tree
# ============================================================================

# The registers of each tree root are cut into leaves here, and the tree
# builder then joins the leaf drivers without sink clustering of its own.
# A clock gate of the RTL is a leaf driver like a buffer: its registers are
# cut into leaves of their own, and each leaf gets a copy of the gate with
# the same enable and test enable, placed at the middle of its registers.
# A gate below a leaf buffer would put the gate's delay on top of a full
# tree path, while as a leaf driver it stands in for the leaf buffer.
set block         [ord::get_db_block]
set leaf_sinks    $::env(FSYNC_LEAF_SINKS)
set leaf_diameter $::env(FSYNC_LEAF_DIAMETER)
set gate_diameter $::env(FSYNC_GATE_DIAMETER)

proc leaf_is_register {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [[$iterm getMTerm] getName] eq "CLK"
                && ![string match ICG* [$master getName]]}]
}

# Loads are cut at the median of the longer side of their box, into parts
# of whole leaves where the count allows, until each part holds at most
# leaf_sinks registers within leaf_diameter (width plus height).
proc leaf_clusters {points size diameter {load_limit 0.0}} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  set count  [llength $points]
  set light  [expr {$load_limit == 0.0 || [leaf_load $points] < $load_limit}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $diameter && $light)} {
    return [list $points]
  }
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set parts  [expr {max(2, int(ceil(double($count) / $size)))}]
  set cut    [expr {max(1, min($count - 1, int(round(double($count) * ($parts / 2) / $parts))))}]
  return [concat [leaf_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter $load_limit] \
                 [leaf_clusters [lrange $sorted $cut end] $size $diameter $load_limit]]
}

proc leaf_points {iterms} {
  lmap iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
  }
}

proc leaf_place {inst points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1] / [llength $points]}]
    set y [expr {$y + [lindex $point 2] / [llength $points]}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Driver sizes
# ============================================================================

# Each driver is chosen for its leaf's load, its register clock pins and
# its wire, so that its delay at SS comes close to that of a BUFx6f driving
# a full leaf, which keeps small leaves from running early without dummy
# loads. The wire is priced at 0.164 fF a micron of width plus height and
# 0.076 fF a pin, the fit to the extracted leaf nets of pass 15, whose full
# BUFx6f leaves took 32 ps at SS from driver input to the last register
# (29.5 ps in the Liberty tables at 35 ps of input slew). The bounds below
# are the loads at which each buffer takes those 29.5 ps in the tables.
# Sized by register count alone, a BUFx3 drove 12 registers spread over
# 40 um with 18 fF of pin and wire load, and its far pins read 66 ps of
# slew at TT against the limit of 60. A gate copy is chosen for the same
# delays by its load, taken as 0.5 fF a flop and 0.2 fF a micron of width
# and height. An ICGx1 on 5 flops over 40 um took 65 ps with 110 ps of slew
# at SS, so the smallest copy is an ICGx2.
proc leaf_buffer {points} {
  set load [leaf_wire_load $points]
  if {$load > 10.5} {
    return BUFx6f_ASAP7_75t_SL
  } elseif {$load > 7.7} {
    return BUFx4f_ASAP7_75t_SL
  } elseif {$load > 4.9} {
    return BUFx3_ASAP7_75t_SL
  }
  return BUFx2_ASAP7_75t_SL
}

proc leaf_wire_load {points} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set pins 0.0
  foreach point $points {
    set pins [expr {$pins + [leaf_pin_cap [lindex $point 0]] + 0.076}]
  }
  return [expr {$pins + 0.164 * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}]
}

set ::leaf_pin_caps [dict create]
proc leaf_pin_cap {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::leaf_pin_caps $key]} {
    set pins [get_lib_pins -quiet */$key]
    if {![llength $pins]} {
      error "clock_leaves: no Liberty pin $key"
    }
    dict set ::leaf_pin_caps $key [get_property [lindex $pins 0] capacitance]
  }
  return [dict get $::leaf_pin_caps $key]
}

proc leaf_load {points} {
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  return [expr {0.5 * [llength $points] + 0.2 * ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0])}]
}

# The DC gates bring their pins on M2 with V1 cuts of their own, and
# detailed routing put a V1 of its own too close to those of two ICGx8DC
# (V1.S.2, corner to corner). A gate leaf is therefore cut until an ICGx5
# drives it as fast as a BUFx6f drives a full leaf (33.5 ps at 12 fF).
set gate_load_limit 12.0

proc leaf_gate {points} {
  set load [leaf_load $points]
  if {$load >= 9.0} {
    return ICGx5_ASAP7_75t_SL
  } elseif {$load >= 5.0} {
    return ICGx3_ASAP7_75t_SL
  }
  return ICGx2_ASAP7_75t_SL
}

# ============================================================================
# Leaves of each root
# ============================================================================

set ::fsync_leaf_drivers {}
set leaf_nets {}
foreach root_name $::env(FSYNC_CLOCK_ROOTS) {
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    error "clock_leaves: clock root $root_name is missing"
  }
  set registers {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } elseif {[leaf_is_register $iterm]} {
      lappend registers $iterm
    } else {
      error "clock_leaves: [[$iterm getInst] getName] on $root_name is neither a register nor a clock gate"
    }
  }

  # gated leaves
  set copies 0
  set gated 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {![leaf_is_register $iterm]} {
        error "clock_leaves: [[$iterm getInst] getName] behind [$gate getName] is not a register"
      }
      lappend loads $iterm
    }
    incr gated [llength $loads]
    set index 0
    foreach cluster [leaf_clusters [leaf_points $loads] $leaf_sinks $gate_diameter $gate_load_limit] {
      if {$index == 0} {
        set copy $gate
        set net  $gated_net
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
        set net  [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach point $cluster {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy swapMaster [[ord::get_db] findMaster [leaf_gate $cluster]]
      leaf_place $copy $cluster
      lappend ::fsync_leaf_drivers $copy
      lappend leaf_nets $net
      incr index
    }
  }

  # ungated leaves
  set index 0
  foreach cluster [leaf_clusters [leaf_points $registers] $leaf_sinks $leaf_diameter] {
    set name   "${root_name}_leaf_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [leaf_buffer $cluster]] $name]
    set net    [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach point $cluster {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $net
    }
    leaf_place $buffer $cluster
    lappend ::fsync_leaf_drivers $buffer
    lappend leaf_nets $net
    incr index
  }
  puts "clock_leaves: $root_name, [llength $registers] registers on $index leaf buffers,\
        $gated behind [llength $gates] clock gates with $copies copies"
}

# The tree builder must not build trees of its own below the leaf drivers.
foreach net $leaf_nets {
  cts::set_skip_clock_nets $net
}
