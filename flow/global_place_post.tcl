# ============================================================================
# global_place_post.tcl
# Scan stitch and OCC placement after global placement
# ============================================================================

# Chains are ordered by the global placement, ahead of legalization.
source $::env(FSYNC_SCAN_STITCH_TCL)
global_connect

# ============================================================================
# OCCs at their clock pins
# ============================================================================

# Global placement pulls each OCC towards its many loads, far from its clock
# port, and a fence around it made the placer diverge. Its cells are moved
# here to a point 3 um inside the core from the port, and the legalizer
# spreads them around it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [ord::microns_to_dbu 3.0]

foreach {occ port} {u_occ_a core_clk u_occ_b rx_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "global_place_post: port $port not found"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match "$occ.*" [$inst getName]]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  if {$moved == 0} {
    error "global_place_post: no cell of $occ found"
  }
  puts "global_place_post: $moved cells of $occ moved to\
        ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um beside $port"
}

# ============================================================================
# Output entries at their ports
# ============================================================================

# The writer's two output entries feed mem_wdata, mem_wstrb and mem_wlast
# through one multiplexer a bit. With clock gates in place of their load
# multiplexers, nothing holds the data entries near the ports: global
# placement put them about 150 um north of the south edge (mean y 159 um at
# global route of the gated trial, against 12 um in release 1.0), and the
# path from the entry through the multiplexer to the port took 170 ps of
# wire more than the 533 ps that the output budget leaves, so mem_wdata
# missed setup by up to 46 ps. The strobe and last entries, which are
# reset and still have their multiplexers, stayed at the ports (mean y
# 3 um). Each data entry register and the
# cells between it and its port are moved to the port's x, a few microns
# inside the core, and the legalizer spreads them there, as for the OCCs.
# Their inputs come from the crossing buffer's read port, which has the
# whole cycle.
set stage_patterns {u_writer.out_data*}

proc output_stage_cone {iterm depth} {
  # the cells and output port that a register output reaches through
  # combinational cells and buffers, up to depth levels (the entry reaches
  # its port through a NAND2, an OA21 and up to three buffers after
  # timing-driven global placement)
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return [list {} {}]
  }
  set cells {}
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports $bterm
  }
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      lassign [output_stage_cone $output [expr {$depth - 1}]] more_cells more_ports
      if {[llength $more_ports]} {
        lappend cells $inst {*}$more_cells
        lappend ports {*}$more_ports
      }
    }
  }
  return [list $cells $ports]
}

set stage_registers 0
set stage_cells     [dict create]
set stage_rows      [dict create]
foreach inst [$block getInsts] {
  set matched 0
  foreach pattern $stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set ports {}
  set cells {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [output_stage_cone $iterm 8] more_cells more_ports
      lappend cells {*}$more_cells
      lappend ports {*}$more_ports
    }
  }
  set ports [lsort -unique $ports]
  if {[llength $ports] != 1} {
    error "global_place_post: [$inst getName] reaches [llength $ports] output ports, not one"
  }
  set port [lindex $ports 0]
  set box  [$port getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2}]
  set x    [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
  if {[$box yMin] > [$core yMin]} {
    error "global_place_post: [$port getName] is not on the south edge"
  }
  # registers of one port stand one above the other
  set row [expr {[dict exists $stage_rows [$port getName]] ? [dict get $stage_rows [$port getName]] : 0}]
  dict set stage_rows [$port getName] [expr {$row + 1}]
  $inst setLocation $x [expr {[$core yMin] + [ord::microns_to_dbu [expr {5.0 + 2.0 * $row}]]}]
  $inst setPlacementStatus PLACED
  incr stage_registers
  foreach cell $cells {
    dict set stage_cells [$cell getName] [list $cell $x]
  }
}
foreach name [dict keys $stage_cells] {
  lassign [dict get $stage_cells $name] cell x
  $cell setLocation $x [expr {[$core yMin] + $inset}]
  $cell setPlacementStatus PLACED
}
if {$stage_registers == 0} {
  error "global_place_post: no output entry register of $stage_patterns found"
}
puts "global_place_post: $stage_registers output entry registers and [dict size $stage_cells] cells\
      on their way moved to their ports"

# The buffers that global placement put on the net of the entries' select,
# u_writer.out_read, stand where the multiplexers were, so each of them is
# moved to the middle of its loads, from the last buffers of the tree back
# to the first.
set select [$block findInst {u_writer.out_read$_SDFF_PP0_}]
if {$select eq "NULL"} {
  set select ""
  foreach inst [$block getInsts] {
    if {[string match {u_writer.out_read$*} [$inst getName]]} {
      set select $inst
    }
  }
}
if {$select eq ""} {
  error "global_place_post: the select register u_writer.out_read is missing"
}
set select_buffers {}
set queue {}
foreach iterm [$select getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend queue [$iterm getNet]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [lsearch -exact $select_buffers $inst] < 0} {
      lappend select_buffers $inst
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
}
foreach inst [lreverse $select_buffers] {
  set x 0
  set y 0
  set count 0
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    lassign [[$sink getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
    incr count
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
}
puts "global_place_post: [llength $select_buffers] buffers of u_writer.out_read moved to their loads"
