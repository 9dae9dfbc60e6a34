# ============================================================================
# cts_pre.tcl
# Clock wire estimate, SRAM clock pins and OCC cells
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M5 at about 19 ohm/um.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# far from their registers and left hold misses at their inputs. Their clock
# pins are taken off here and joined to the register tree in cts_post.tcl.
set block [ord::get_db_block]
set ::fsync_sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    set port [$pin liberty_port]
    if {$port eq "NULL" || ![get_property $port is_clock]} {
      continue
    }
    lappend ::fsync_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts_pre: [llength $::fsync_sram_clock_pins] SRAM clock pins taken off the tree"

# Instances before the tree, so that the tree's own cells can be told apart
set ::fsync_instances_before_tree [dict create]
foreach inst [$block getInsts] {
  dict set ::fsync_instances_before_tree [$inst getName] 1
}

# ============================================================================
# OCCs held at their pins
# ============================================================================

# The tree builder moved both OCC multiplexers, which drive the tree roots,
# next to their root buffers, OCC A's 180 um away from core_clk.
set held 0
foreach inst [$block getInsts] {
  if {[string match u_occ_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "cts_pre: $held OCC cells held at their places"
