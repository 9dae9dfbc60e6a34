# ============================================================================
# scan_swap.tcl
# Replace functional flops by their scan twins
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# OCC control flops and reset synchronizers stay off the chains.
set scan_exclude $::env(FSYNC_SCAN_EXEMPT)

# ---------------------------------------------------------------- swap
# DFFHQNx<n> and SDFHx<n> both store the inverse of D on QN, so the function
# is kept. odb refuses swapMaster between masters with different pins, so a
# new instance takes the old one's name, place and nets.
set swapped  0
set excluded 0
set no_twin  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }
  if {![regsub {^DFFHQNx([0-9])_} $master_name {SDFHx\1_} twin_name]} {
    if {![string match SDFH* $master_name]} {
      lappend no_twin "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    lappend no_twin "[$inst getName] ($master_name)"
    continue
  }

  set name   [$inst getName]
  set nets   {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient   [$inst getOrient]
  set status   [$inst getPlacementStatus]
  $inst rename "${name}_replaced"

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  odb::dbInst_destroy $inst
  incr swapped
}

global_connect

puts "scan_swap: $swapped flops swapped, $excluded left out by hierarchy"
if {[llength $no_twin] > 0} {
  puts "scan_swap: flops without a scan twin:"
  puts [join [lrange $no_twin 0 19] "\n"]
  error "scan_swap: [llength $no_twin] flops have no scan twin"
}
