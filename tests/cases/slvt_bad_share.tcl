# ============================================================================
# slvt_bad_share.tcl
# Two fifths of the cells swapped to SLVT
# ============================================================================

# expected: slvt_share.placed misses: 4[0-9.]+% of

set db    [ord::get_db]
set insts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lappend insts $inst
  }
}

set wanted [expr {[llength $insts] * 2 / 5 + 1}]
set swapped 0
foreach inst $insts {
  if {$swapped >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
