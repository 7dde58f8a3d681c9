# Room around the trellis compare-select networks
# Each engine's compare-select compares every pair of its eight 16-bit candidates and picks the winner's metric and
# history, so every candidate bit reaches seven comparators and the select. The placer packs this network into a
# small box, since its paths are the trellis's longest, and its wiring on met1 and met2 then needs more tracks than
# the gcells there hold (runs/route_global_congestion.rst). Each cell of the network gets empty sites beside it in
# global placement, so that the network is spread over the area that its wiring needs. The network is the logic cone
# from the stage 3 candidate registers up to the next registers.
proc compare_select_cells {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set front {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_engine_(fwd|bwd)\.u_trellis\.s3_candidate} [$inst getName]]} {
      lappend front $inst
      dict set seen [$inst getName] 1
    }
  }
  if {[llength $front] == 0} {
    error "compare_select_room: no stage 3 candidate registers found"
  }
  set cone {}
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set cell [$load getInst]
          set name [$cell getName]
          if {[dict exists $seen $name]} {
            continue
          }
          dict set seen $name 1
          set master [$cell getMaster]
          # registers, latches, clock gates and macros end the cone
          if {[$master isBlock] || [$master isSequential]} {
            continue
          }
          lappend cone $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cone
}

set ::compare_select_cells [compare_select_cells]
set_placement_padding -instances $::compare_select_cells -left $::env(COMPARE_SELECT_PAD) \
  -right $::env(COMPARE_SELECT_PAD)
puts "compare-select room: $::env(COMPARE_SELECT_PAD) sites each side of [llength $::compare_select_cells] cells"
