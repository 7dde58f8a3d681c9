set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_x0 [expr {[$core xMin] / double($dbu)}]
set ::core_y0 [expr {[$core yMin] / double($dbu)}]
set ::core_x1 [expr {[$core xMax] / double($dbu)}]
set ::core_y1 [expr {[$core yMax] / double($dbu)}]
set ::row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set ::column_pitch 0.92
set ::channel 60.0

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc hierarchical_name {inst} {
  return [string map {. /} [$inst getName]]
}

proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [hierarchical_name $inst]]} {
      lappend found [list [hierarchical_name $inst] $inst]
    }
  }
  return [lmap pair [lsort -index 0 $found] {lindex $pair 1}]
}

proc expect_count {macros count what} {
  if {[llength $macros] != $count} {
    error "found [llength $macros] $what, expected $count"
  }
}

# x on the met4 pitch, moved away from the edge it is measured from
proc snap_x {x direction} {
  set steps [expr {($x - $::core_x0) / $::column_pitch}]
  set steps [expr {$direction > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::core_x0 + $steps * $::column_pitch}]
}

# y on the row grid, moved away from the edge it is measured from until the top edge lies
# 0.3 to 1.3 um above a multiple of 6.9 um: columns of these SRAMs with the top edge 0.8 um
# above that grid have routed on this kit, and with it 2.5 or 3.6 um above it they overflowed
proc snap_y {y height direction} {
  set row [expr {($y - $::core_y0) / $::row_height}]
  set row [expr {$direction > 0 ? ceil($row - 1e-6) : floor($row + 1e-6)}]
  for {set step 0} {$step < 60} {incr step} {
    set candidate [expr {$::core_y0 + ($row + $direction * $step) * $::row_height}]
    set offset [expr {fmod($candidate + $height, 6.9)}]
    if {$offset >= 0.3 && $offset <= 1.3} {
      return $candidate
    }
  }
  error "no row near y $y suits the routing grid"
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "macro %-48s %9.2f %9.2f %s" [hierarchical_name $inst] $x $y $orientation]
}

proc width_of {inst} {
  return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [um [[$inst getMaster] getHeight]]
}

# burst stores
# a column on the west edge, right halves north and left halves south; the inner one of each pair has its write port
# (port 0 on the bottom edge in R0) towards the gap in the middle where the ingress sits, and the outer one is
# flipped, so that both read ports of a pair face the channel between them and no read bus faces the core edge,
# where no buffer can stand
set right_halves [macros_matching u_burst_store/u_right*]
set left_halves [macros_matching u_burst_store/u_left*]
expect_count $right_halves 2 "right-half burst stores"
expect_count $left_halves 2 "left-half burst stores"

set burst_x [snap_x [expr {$::core_x0 + $::channel}] 1]
set top $::core_y1
foreach inst $right_halves orientation {MX R0} {
  set y [snap_y [expr {$top - $::channel - [height_of $inst]}] [height_of $inst] -1]
  place_sram $inst $burst_x $y $orientation
  set top $y
}
set bottom $::core_y0
foreach inst $left_halves orientation {R0 MX} {
  set y [snap_y [expr {$bottom + $::channel}] [height_of $inst] 1]
  place_sram $inst $burst_x $y $orientation
  set bottom [expr {$y + [height_of $inst]}]
}

# survivor stores
# a 2 x 2 group beside the burst stores, difference memories outermost and decision memories inside, ping buffer
# west; the traceback reads a decision memory on both ports and a difference memory on port 0 alone, so no port that
# is read faces the core edge, where no buffer can stand; mirrored in x so that port 0's bus and controls lean east
# towards the trellis, and in y for the backward engine so that port 0 faces the middle of the die
set group_x [snap_x [expr {$burst_x + [width_of [lindex $right_halves 0]] + $::channel}] 1]
foreach engine {fwd bwd} {
  set macros [macros_matching u_engine_${engine}/u_survivor_store/*]
  expect_count $macros 4 "survivor stores of u_engine_$engine"
  set rows {}
  foreach inst $macros {
    regexp {/u_(dec|diff)\d+/} [hierarchical_name $inst] -> kind
    dict lappend rows $kind $inst
  }
  set edge [expr {$engine eq "fwd" ? $::core_y1 : $::core_y0}]
  foreach kind {diff dec} {
    set x $group_x
    foreach inst [dict get $rows $kind] {
      set height [height_of $inst]
      if {$engine eq "fwd"} {
        set y [snap_y [expr {$edge - $::channel - $height}] $height -1]
        place_sram $inst $x $y MY
        set next_edge $y
      } else {
        set y [snap_y [expr {$edge + $::channel}] $height 1]
        place_sram $inst $x $y R180
        set next_edge [expr {$y + $height}]
      }
      set group_east($engine) [expr {$x + [width_of $inst]}]
      set x [snap_x [expr {$group_east($engine) + $::channel}] 1]
    }
    set edge $next_edge
  }
  set group_inner($engine) $edge
}

# llr store
# at the east edge, halfway up, read port controls towards the egress pins
set llr_store [macros_matching u_merge/u_llr_store*]
expect_count $llr_store 1 "LLR stores"
set llr_store [lindex $llr_store 0]
set x [snap_x [expr {$::core_x1 - $::channel - [width_of $llr_store]}] -1]
set y [snap_y [expr {($::core_y0 + $::core_y1 - [height_of $llr_store]) / 2.0}] [height_of $llr_store] -1]
place_sram $llr_store $x $y R0

# The store's read bus leaves its top edge and its port 0 leaves its west edge and the west end of its bottom edge.
# Both turn west to the merge region round the store's west corners, where the egress, scan, reset and clock nets
# between the merge region and the east edge pass as well, and global routing overflowed there on every placement
# with the 60 um channel. The store's channels on the west, north and south are wider.
set ::llr_channel 90.0

# keep-outs
# a channel on every side of every macro; where it meets the core edge it carries routing only,
# elsewhere a soft blockage keeps the global placer out and lets repair buffers in
proc blockage {x0 y0 x1 y1 soft} {
  if {$x1 - $x0 < 0.01 || $y1 - $y0 < 0.01} {
    return
  }
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  if {$soft} {
    $blockage setSoft
  }
}

set edge_reach [expr {2.0 * $::channel}]
foreach inst [macros_matching *] {
  set macro_channel [expr {$inst eq $llr_store ? $::llr_channel : $::channel}]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set south [expr {$y0 - $::core_y0 <= $edge_reach ? $::core_y0 : max($::core_y0, $y0 - $macro_channel)}]
  set north [expr {$::core_y1 - $y1 <= $edge_reach ? $::core_y1 : min($::core_y1, $y1 + $macro_channel)}]
  set west [expr {$x0 - $::core_x0 <= $edge_reach ? $::core_x0 : max($::core_x0, $x0 - $macro_channel)}]
  set east [expr {$::core_x1 - $x1 <= $edge_reach ? $::core_x1 : min($::core_x1, $x1 + $macro_channel)}]
  blockage $west $south $x0 $north [expr {$west > $::core_x0}]
  blockage $x1 $south $east $north [expr {$east < $::core_x1}]
  blockage $x0 $south $x1 $y0 [expr {$south > $::core_y0}]
  blockage $x0 $y1 $x1 $north [expr {$north < $::core_y1}]
}

# rows stop at the hard blockages, so that no tap lands where only wires may go
proc cut_rows_at_blockages {} {
  set block [ord::get_db_block]
  set hard [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue else {$blockage getBBox}
  }]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blocked $hard {
      if {[$blocked yMin] >= [$box yMax] || [$blocked yMax] <= [$box yMin]} {
        continue
      }
      set left {}
      foreach piece $pieces {
        lassign $piece low high
        if {[$blocked xMin] > $low} {
          lappend left [list $low [expr {min($high, [$blocked xMin])}]]
        }
        if {[$blocked xMax] < $high} {
          lappend left [list [expr {max($low, [$blocked xMax])}] $high]
        }
      }
      set pieces $left
    }
    if {$pieces eq [list [list [$box xMin] [$box xMax]]]} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set index 0
    foreach piece $pieces {
      lassign $piece low high
      set first [expr {$origin + (($low - $origin + $step - 1) / $step) * $step}]
      set sites [expr {($high - $first) / $step}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_[incr index] $site $first $y $orient HORIZONTAL $sites $step
      }
    }
  }
}

cut_rows_at_blockages

# trellis regions
# each trellis fills 45% of a region east of its survivor stores, over their height,
# since every state metric fans out to eight successors below met4
# a unit is its registers and the logic that feeds them, whatever names synthesis gives that logic
proc unit_cells {prefix} {
  set cells {}
  set pending {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix/* [hierarchical_name $inst]] && ![[$inst getMaster] isBlock]} {
      dict set cells $inst 1
      lappend pending $inst
    }
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[dict exists $cells $source] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set cells $source 1
      lappend pending $source
    }
  }
  return [dict keys $cells]
}

set llr_box [$llr_store getBBox]
set llr_south [expr {[um [$llr_box yMin]] - $::llr_channel}]
set llr_north [expr {[um [$llr_box yMax]] + $::llr_channel}]
foreach engine {fwd bwd} {
  set region [odb::dbRegion_create $block trellis_$engine]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region trellis_$engine]
  set area 0.0
  set cells [unit_cells u_engine_$engine/u_trellis]
  foreach inst $cells {
    $group addInst $inst
    set area [expr {$area + [width_of $inst] * [height_of $inst]}]
  }
  if {$area == 0.0} {
    error "no cells under u_engine_$engine/u_trellis"
  }
  set x0 [expr {$group_east($engine) + $::channel}]
  if {$engine eq "fwd"} {
    set y0 [expr {max($group_inner($engine), $llr_north)}]
    set y1 [expr {$::core_y1 - $::channel}]
  } else {
    set y0 [expr {$::core_y0 + $::channel}]
    set y1 [expr {min($group_inner($engine), $llr_south)}]
  }
  set x1 [expr {min($::core_x1, $x0 + $area / 0.45 / ($y1 - $y0))}]
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set density [expr {100.0 * $area / ($x1 - $x0) / ($y1 - $y0)}]
  puts [format "region trellis_%s %.1f %.1f %.1f %.1f holds %d cells of %.0f um2 at %.0f%%" \
    $engine $x0 $y0 $x1 $y1 [llength $cells] $area $density]
  if {$density > 45.5} {
    puts "Warning: trellis_$engine is denser than 45% because the core ends east of it"
  }
}

# merge region
# the merge and the egress fill 50% of a region west of the LLR store, in the band between the trellis regions, so
# that the lanes which assemble LLR words stay together instead of spreading round the store into both regions
set region [odb::dbRegion_create $block merge]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region merge]
set area 0.0
set cells [unit_cells u_merge]
foreach inst $cells {
  $group addInst $inst
  set area [expr {$area + [width_of $inst] * [height_of $inst]}]
}
set x1 [expr {[um [$llr_box xMin]] - $::llr_channel}]
set x0 [expr {$x1 - $area / 0.50 / ($llr_north - $llr_south)}]
odb::dbBox_create $region [dbu $x0] [dbu $llr_south] [dbu $x1] [dbu $llr_north]
puts [format "region merge %.1f %.1f %.1f %.1f holds %d cells of %.0f um2 at 50%%" \
  $x0 $llr_south $x1 $llr_north [llength $cells] $area]
