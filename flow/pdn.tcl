# ============================================================================
# pdn.tcl
# Power grid from the rails to the M9 supply pins
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# M6 and M8 both run east to west, so M7 straps join them. The M7 straps sit
# under the M9 straps, which leaves the rest of M7 to signals.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 2.656 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core_grid -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 1.472 -extend_to_boundary

# Above M6 the default via arrays break the cut spacing rules, so the cut
# pitches are given here.
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- macro grids
# Every macro has its supply pins on M4 across its width. Fine M5 straps over
# each macro pick them up and join the M6 straps of the core grid.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -cells $macro_masters \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 0.300
add_pdn_connect -grid macro_grid -layers {M4 M5}
add_pdn_connect -grid macro_grid -layers {M5 M6}
