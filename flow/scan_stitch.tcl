set block [ord::get_db_block]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set ::band 20.0
set fanout 20
set ::new_cells 0
set ::clock_roots {}

proc centre {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc new_cell {master_name prefix x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  incr ::new_cells
  set inst [odb::dbInst_create $block $master "${prefix}_$::new_cells"]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {prefix} {
  incr ::new_cells
  return [odb::dbNet_create [ord::get_db_block] "${prefix}_$::new_cells"]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_net]
    $iterm connect $net
  }
  return $net
}

# clock domain: the port behind buffers, inverters and clock gates
proc clock_root {net} {
  set start [$net getName]
  if {[dict exists $::clock_roots $start]} {
    return [dict get $::clock_roots $start]
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set ::clock_roots $start [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {set iterm} else continue
    }]
    set clock_inputs [lmap iterm $inputs {
      if {[[$iterm getMTerm] getName] eq "CLK"} {set iterm} else continue
    }]
    if {[llength $clock_inputs] == 1} {
      set net [[lindex $clock_inputs 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock of $start passes [[$driver getInst] getName], which is no buffer or clock gate"
    }
  }
  error "clock of $start has no root"
}

# scan flops with place and domain
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  lassign [centre $inst] x y
  lappend flops [list $inst $x $y [clock_root [$clock getNet]] [$clock getNet]]
}
puts "scan: [llength $flops] scan flops in [llength [lsort -unique [lmap flop $flops {lindex $flop 3}]]] clock domains"

# chain order
# the flops are cut into eight strips of equal count from west to east; each chain climbs the
# west half of its strip and comes back down the east half, in bands, so it starts and ends at the south edge
proc serpentine {flops upward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $::band))}]
    lappend keyed [list [expr {$upward ? $row : -$row}] [expr {$row % 2 ? -$x : $x}] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc is_first_stage {flop} {
  return [string match */stage1_q* [string map {. /} [[lindex $flop 0] getName]]]
}

proc can_end_chain {flop} {
  set inst [lindex $flop 0]
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  # crossing checks reject a chain that ends on a synchronizer's first stage
  return [expr {![string match */stage1_q* [string map {. /} [$inst getName]]]}]
}

set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
  set half [expr {([llength $strip] + 1) / 2}]
  set order [concat [serpentine [lrange $strip 0 $half-1] 1] [serpentine [lrange $strip $half end] 0]]

  # each smaller clock domain as one run, spliced in where the chain passes nearest to it
  set counts {}
  foreach flop $order {
    dict incr counts [lindex $flop 3]
  }
  set domains {}
  foreach {domain count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    lappend domains $domain
  }
  set backbone [lsearch -all -inline -exact -index 3 $order [lindex $domains 0]]
  foreach domain [lrange $domains 1 end] {
    set run [lsearch -all -inline -exact -index 3 $order $domain]
    set run_x 0.0
    set run_y 0.0
    foreach flop $run {
      set run_x [expr {$run_x + [lindex $flop 1] / [llength $run]}]
      set run_y [expr {$run_y + [lindex $flop 2] / [llength $run]}]
    }
    set nearest 0
    set distance Inf
    for {set index 0} {$index < [llength $backbone]} {incr index} {
      lassign [lindex $backbone $index] inst x y
      set here [expr {abs($x - $run_x) + abs($y - $run_y)}]
      if {$here < $distance} {
        set nearest [expr {$index + 1}]
        set distance $here
      }
    }
    set backbone [linsert $backbone $nearest {*}$run]
  }
  set order $backbone

  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end_chain [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "no flop of chain $chain can end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  # A synchronizer's first stage may feed its second stage alone, so it may not stand last before a change of clock
  # domain either, where the lockup latch would take its output too (the crossing check failed on one placement). Such
  # a stage trades places with the nearest flop before it in the same run of its domain.
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    set flop [lindex $order $index]
    if {![is_first_stage $flop] || [lindex $order $index+1 3] eq [lindex $flop 3]} {
      continue
    }
    set swap -1
    for {set other [expr {$index - 1}]} {$other >= 0 && [lindex $order $other 3] eq [lindex $flop 3]} {incr other -1} {
      if {![is_first_stage [lindex $order $other]]} {
        set swap $other
        break
      }
    }
    if {$swap < 0} {
      error "chain $chain: [[lindex $flop 0] getName] ends a run of its clock domain, and no flop of that run can take its place"
    }
    set other_flop [lindex $order $swap]
    set order [lreplace [lreplace $order $swap $swap $flop] $index $index $other_flop]
    puts "scan: chain $chain: [[lindex $flop 0] getName] moved ahead of [[lindex $other_flop 0] getName], off a domain change"
  }
  lappend orders $order
}

# an output port that the netlist ties low, perhaps behind buffers, is driven by the net given;
# the tie cell goes once nothing reads it
proc drive_port {port net} {
  set sink [[ord::get_db_block] findBTerm $port]
  set tie {}
  set from [$sink getNet]
  while {$from ne "NULL" && [$from getFirstOutput] ne "NULL"} {
    set driver [[$from getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match *__conb_* $master]} {
      set tie $driver
      break
    }
    set inputs [lmap iterm [$driver getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {![string match *buf* $master] || [llength $inputs] != 1} {
      error "$port is driven by [$driver getName], not by a tie cell"
    }
    set sink [lindex $inputs 0]
    set from [$sink getNet]
  }
  if {$from ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  if {$tie eq ""} {
    return
  }
  set tie_nets [lmap iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
  }]
  foreach tie_net $tie_nets {
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] > 1} {
      return
    }
  }
  foreach tie_net $tie_nets {
    odb::dbNet_destroy $tie_net
  }
  odb::dbInst_destroy $tie
}

# stitching, with a lockup latch where the clock domain changes
# the latch is transparent while the launching clock is low, so the next domain sees the data half a cycle late
set lockups 0
set enables {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set previous {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  foreach flop $order {
    lassign $flop inst x y domain clock
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      lassign $previous source source_x source_y source_domain source_clock
      set latch [new_cell sky130_fd_sc_hd__dlxtn_1 scan_lockup $source_x $source_y]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect $source_clock
      set net [output_net $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] connect $net
    lappend enables [$inst findITerm SCE]
    set net [output_net $inst Q]
    set previous $flop
  }
  drive_port "scan_out\[$chain\]" $net
  set domains [lsort -unique [lmap flop $order {lindex $flop 3}]]
  puts "scan: chain $chain has [llength $order] flops ([join $domains {, }])"
}
puts "scan: $lockups lockup latches"

# scan enable tree
# loads are taken in chain order, so each buffer serves flops that lie together
set root [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
if {[llength $port_loads] == 1 && [string match *buf* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
  set root [output_net [[lindex $port_loads 0] getInst] X]
}
set other_loads [lmap iterm [$root getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
foreach iterm $other_loads {
  $iterm disconnect
}
set loads [concat $enables $other_loads]
set buffers 0
set master sky130_fd_sc_hd__buf_4
while {[llength $loads] > $fanout} {
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set buffer [new_cell $master scan_en_buffer [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set net [output_net $buffer X]
    foreach iterm $group {
      $iterm connect $net
    }
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set loads $inputs
  set master sky130_fd_sc_hd__buf_8
}
foreach iterm $loads {
  $iterm connect $root
}
puts "scan: scan_en reaches [llength $enables] scan flops and [llength $other_loads] other loads through $buffers buffers"

# reset trees, in the same pass after global placement
source [file join [file dirname [info script]] reset_tree.tcl]

# supply pins of the cells added here
global_connect
