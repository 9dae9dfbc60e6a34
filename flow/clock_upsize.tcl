# ============================================================================
# clock_upsize.tcl
# Strong buffers above the leaves of the core_clk tree
# ============================================================================

# The tree builder sizes every buffer of the core tree as BUFx12. Above the
# leaves, one stage drove 16 buffers (48 fF) with 57 ps of output slew at SS
# on pass 6, and the latest core register was clocked 356.9 ps after the
# port against the specification's 350 ps. A buffer of the core tree whose
# output drives only buffers, and at least three of them, becomes a BUFx24
# of the same flavor. Stages of one or two loads keep BUFx12, since a
# BUFx24's larger input loads the stage before it for little gain. The
# leaves keep their size, so the clock pin slew and the balance between
# leaves are the tree builder's. Any other LVT or RVT buffer of the tree
# becomes its SLVT twin: the clock net repair of the tree builder takes its
# repeaters from the cells that synthesis may use, and one LVT BUFx12
# between the root buffer and the first tree stage took 46 ps at global
# route on pass 7, against 27 ps for the SLVT repeater of pass 6. Sourced
# by cts_post.tcl after the SRAM clock buffers are placed, ahead of timing
# repair and legalization.
#
# Judged on the routed database of pass 6 with its extracted SPEF, the swap
# applied before timing (func, SS, 5% late derate, scripts/clock_report.tcl):
#   no swap                     356.9 ps insertion, 57.6 ps skew
#   every stage above leaves    363.2 ps, 59.8 ps (153 swaps)
#   three loads or more         342.8 ps, 51.9 ps (88 swaps)
#   three or more, and repeaters of one load  350.2 ps, 51.9 ps
#   eight loads or more         347.5 ps, 52.6 ps (76 swaps)

proc fsync_upsize_clock_tree {mux_name min_fanout} {
  set block  [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set mux    [$block findInst $mux_name]
  if {$mux eq "NULL" || $strong eq "NULL"} {
    error "clock_upsize: $mux_name or BUFx24_ASAP7_75t_SL is missing"
  }
  set pending [list [[$mux findITerm Y] getNet]]
  set seen    [dict create]
  set swapped  0
  set flavored 0
  set kept     0
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set load   [$output getNet]
      if {$load eq "NULL"} {
        continue
      }
      # only buffers whose loads are all buffer inputs are stages above the
      # leaves
      set above 1
      set fanout 0
      foreach sink [$load getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        incr fanout
        if {![string match BUF* [[[$sink getInst] getMaster] getName]]} {
          set above 0
          break
        }
      }
      lappend pending $load
      if {!$above || $fanout < $min_fanout} {
        set twin [regsub {_ASAP7_75t_(L|R)$} [$master getName] _ASAP7_75t_SL]
        if {$twin ne [$master getName]} {
          $inst swapMaster [[ord::get_db] findMaster $twin]
          incr flavored
        } else {
          incr kept
        }
        continue
      }
      if {[$master getName] ne [$strong getName]} {
        $inst swapMaster $strong
        incr swapped
      }
    }
  }
  puts "clock_upsize: $mux_name tree, $swapped buffers above the leaves made\
        [$strong getName] (fanout $min_fanout or more), $flavored made SLVT, $kept others kept"
  return $swapped
}

fsync_upsize_clock_tree u_occ_a.u_mux.u_mux 3
