set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::reset_buffer_pattern {__(buf|clkbuf)_[0-9]+$}
set ::reset_new_cells 0

# macro outlines, which no tree buffer may land in
set ::reset_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::reset_macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}

proc reset_is_buffer {inst} {
  return [regexp $::reset_buffer_pattern [[$inst getMaster] getName]]
}

proc reset_pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc reset_in_macro {x y} {
  foreach box $::reset_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc reset_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# loads behind a net through buffers: the buffers, and every other input pin as a sink
proc reset_fanout {net} {
  set buffers {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[reset_is_buffer $inst]} {
        lappend buffers $inst
        lappend pending [[reset_output $inst] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

# halves along the longer side until each part holds at most the fanout
proc reset_clusters {items fanout} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_clusters [lrange $sorted 0 $half-1] $fanout] [reset_clusters [lrange $sorted $half end] $fanout]]
}

# one buffer for each cluster, at the middle of its box, or on the member nearest to that where the middle lies in a
# macro
proc reset_level {items fanout master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  set inputs {}
  foreach cluster [reset_clusters $items $fanout] {
    set xs [lmap item $cluster {lindex $item 1}]
    set ys [lmap item $cluster {lindex $item 2}]
    set spot_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set spot_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    if {[reset_in_macro $spot_x $spot_y]} {
      set best Inf
      foreach item $cluster {
        lassign $item iterm x y
        set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
        if {$distance < $best} {
          set best $distance
          set member_x $x
          set member_y $y
        }
      }
      set spot_x $member_x
      set spot_y $member_y
    }
    incr ::reset_new_cells
    set buffer [odb::dbInst_create $block $cell "reset_buffer_$::reset_new_cells"]
    $buffer setLocation [expr {round($spot_x * $dbu - [$cell getWidth] / 2.0)}] [expr {round($spot_y * $dbu - [$cell getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "reset_net_$::reset_new_cells"]
    [reset_output $buffer] connect $net
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    set input [$buffer findITerm A]
    lappend inputs [list $input $spot_x $spot_y]
  }
  return $inputs
}

# reset nets: the nets that reach clear and set pins through buffers alone
set least_sinks 64
set leaf_fanout 16
set branch_fanout 6
set roots {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {RESET_B SET_B} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {[$net getFirstOutput] ne "NULL" && [reset_is_buffer [[$net getFirstOutput] getInst]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    dict incr roots [$net getName]
  }
}

# Global placement repairs each reset net as a chain of buffers that runs across the die. The chain is taken out and
# a tree is built by location, with the leaves close to their flops, so that the release reaches every flop within
# its recovery time.
foreach {name count} $roots {
  if {$count < $least_sinks} {
    continue
  }
  set root [$block findNet $name]
  if {[llength [$root getBTerms]] > 0} {
    continue
  }
  lassign [reset_fanout $root] buffers sinks
  foreach buffer $buffers {
    set net [[reset_output $buffer] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  set items {}
  foreach iterm $sinks {
    $iterm disconnect
    lappend items [list $iterm {*}[reset_pin_point $iterm]]
  }
  set levels 0
  set items [reset_level $items $leaf_fanout sky130_fd_sc_hd__buf_4]
  incr levels
  while {[llength $items] > 1} {
    set items [reset_level $items $branch_fanout sky130_fd_sc_hd__buf_8]
    incr levels
  }
  lassign [lindex $items 0] top top_x top_y
  $top connect $root

  # The release is timed from the synchronizer's clock, so the root's driver and the synchronizer stages behind it
  # move to the top of the tree. A stage is a register that serves only the next one and a scan input.
  set driver [[$root getFirstOutput] getInst]
  set moved [list $driver]
  set stage $driver
  while {$stage ne ""} {
    set next ""
    foreach iterm [$stage getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      if {$stage ne $driver && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      set source [[$net getFirstOutput] getInst]
      if {[[$source getMaster] isSequential] && [llength [$net getITerms]] <= 3 && $source ni $moved} {
        set next $source
      }
    }
    if {$next ne ""} {
      lappend moved $next
    }
    set stage $next
  }
  foreach inst $moved {
    set cell [$inst getMaster]
    $inst setLocation [expr {round($top_x * $dbu - [$cell getWidth] / 2.0)}] [expr {round($top_y * $dbu - [$cell getHeight] / 2.0)}]
  }
  puts "reset: $name reaches [llength $sinks] pins through $levels levels, in place of [llength $buffers] buffers;\
    [join [lmap inst $moved {$inst getName}] {, }] moved to [format {%.0f %.0f} $top_x $top_y]"
}
# The later repairs take out buffers that they did not place and chain the net anew: on one placement the release
# then crossed the die three times through 40 repeaters and missed recovery by 0.38 ns. Held, the tree's buffers
# stay where they are built, and repairs may still buffer the tree's nets.
foreach inst [$block getInsts] {
  if {[string match reset_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "reset: $::reset_new_cells buffers, held"
