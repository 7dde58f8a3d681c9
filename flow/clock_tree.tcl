# regions back, with the tree cells inside them
# The regions come back as clock_gates.tcl took them off. Each tree cell that stands in a region joins its group, so
# that later legalizing keeps it there. A cell outside every region whose loads centre in one goes to that centre and
# joins that group, since the legalizer would otherwise leave it up to 400 um from its registers.
set block [ord::get_db_block]
foreach saved $::saved_regions {
  lassign $saved name type boxes group_name members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes { odb::dbBox_create $region {*}$box }
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members { $group addInst $inst }
}
set region_boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend region_boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set returned 0
set joined 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
  set here [$inst getBBox]
  set hx [expr {([$here xMin] + [$here xMax]) / 2}]
  set hy [expr {([$here yMin] + [$here yMax]) / 2}]
  set inside 0
  foreach region_box $region_boxes {
    lassign $region_box group x0 y0 x1 y1
    if {$hx >= $x0 && $hx < $x1 && $hy >= $y0 && $hy < $y1} {
      $group addInst $inst
      incr joined
      set inside 1
      break
    }
  }
  if {$inside} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {set iterm} else continue
  }] 0]
  if {$output eq "" || [$output getNet] eq "NULL"} continue
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {$loads == 0} continue
  set x [expr {$sum_x / $loads}]
  set y [expr {$sum_y / $loads}]
  foreach region_box $region_boxes {
    lassign $region_box group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $group addInst $inst
      incr returned
      break
    }
  }
}
puts "clock tree: $joined cells joined the region they stand in, $returned returned to the region of their loads"

# root cells at the clock pins
# Without the regions the builder put the ring clock's root buffer at its registers, 650 um from the pin, and left the
# port to drive the wire up to it. Each clock port's root cell goes back beside its pin.
set core [$block getCoreArea]
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [llength [$net getITerms]] != 1} continue
  set root [[lindex [$net getITerms] 0] getInst]
  if {![string match clkbuf_* [$root getName]]} continue
  set pin [$port getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$root getMaster] getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$root getMaster] getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  lassign [$root getLocation] root_x root_y
  if {abs($root_x - $x) + abs($root_y - $y) > 50 * [$block getDbUnitsPerMicron]} {
    $root setLocation $x $y
    puts "clock tree: root [$root getName] of [$port getName] moved beside its pin"
  }
}

# constraints against the built tree
# Port delays count from the registers' mean clock arrival, which the constraints find once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# weak drivers of long tree branches
# Returning tree cells to their regions lengthens some branches between a cell outside a region and one inside it,
# up to 0.9 ns of slew at the slow corner. Each tree cell whose loads see more than 0.25 ns is given the largest cell
# of its kind, in two passes, since a larger cell loads the branch above it.
set tree_sizes {inv sky130_fd_sc_hd__inv_16 clkinv sky130_fd_sc_hd__clkinv_16 clkbuf sky130_fd_sc_hd__clkbuf_16 \
  buf sky130_fd_sc_hd__buf_16 bufinv sky130_fd_sc_hd__bufinv_16}
for {set pass 1} {$pass <= 2} {incr pass} {
  set resized 0
  foreach cell [get_cells clkbuf_*] {
    set master [get_property [get_lib_cells -of $cell] name]
    if {![regexp {^sky130_fd_sc_hd__(inv|clkinv|clkbuf|buf|bufinv)_[0-9]+$} $master -> kind]} continue
    set largest [dict get $tree_sizes $kind]
    if {$master eq $largest} continue
    set output [get_pins -of $cell -filter "direction == output"]
    set worst 0.0
    foreach load [get_pins -quiet -of [get_nets -of $output] -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $load slew_max])}]
    }
    if {$worst > 0.25} {
      replace_cell $cell $largest
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "clock tree cells resized in pass $pass: $resized"
}

# port registers at the clock's mean arrival
# Port budgets count from the mean clock arrival of all the core clock's registers, and sign-off holds each port
# register within 0.5 ns of that mean. The ingress and merge gates' branches (236 and 876 clock pins) come out shorter
# than the engines' (9,650 each), and routing lengthens the engines' branches further. On the seventh base's first
# build, which had no such step, the ingress port registers' mean arrival stood 0.29 ns before the clock's mean here
# and their earliest 0.50 ns before it after routing, so that sign-off failed the port skew by 1 ps. So each unit gate
# whose port registers' mean arrival lies more than PORT_CLOCK_GAP before the clock's mean at the slow corner gets a
# clock buffer ahead of its clock pin, one a round for up to PORT_CLOCK_BUFFERS rounds, until the two lie within it.
# There the ingress gate got two and the merge gate one, and after routing the earliest port registers stood 0.18 ns
# (ingress) and 0.16 ns (merge) before the mean (runs/route_clock_tree.rst, seventh base).

# Instance names without the escapes that the database and the timer write differently
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# registers that an input port of the clock reaches, or that reach an output port
proc port_register_names {} {
  set names {}
  foreach pin [get_fanout -from [get_ports {in_valid in_first in_data[*] out_ready}] -endpoints_only -flat] {
    dict set names [plain_name [get_full_name [get_cells -of_objects $pin]]] 1
  }
  foreach pin [get_fanin -to [get_ports {in_ready out_valid out_first out_last out_data[*]}] -startpoints_only -flat] {
    dict set names [plain_name [get_full_name [get_cells -of_objects $pin]]] 1
  }
  return $names
}

# late clock arrival at each core clock register at the slow corner, clock gates and SRAMs left out as sign-off does
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [plain_name [get_full_name $cell]]
    if {[string match u_clock_reset.u_gate_* $name]} continue
    if {[string match sky130_sram_* [get_property [get_lib_cells -of_objects $cell] name]]} continue
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  if {![dict size $arrivals]} {
    error "port clocks: no core clock register has an arrival"
  }
  return $arrivals
}

# instances that a tree net reaches through the tree's buffers and inverters
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [plain_name [$inst getName]]
    }
  }
  return $sinks
}

set port_names [port_register_names]
set dbu [$block getDbUnitsPerMicron]
set gates [lsort [lmap inst [$block getInsts] {
  if {[string match u_clock_reset.u_gate_*.u_cell [$inst getName]]} {set inst} else continue
}]]
set added 0
for {set round 1} {$round <= $::env(PORT_CLOCK_BUFFERS)} {incr round} {
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set late {}
  foreach gate $gates {
    set times [lmap name [tree_sinks [[$gate findITerm GCLK] getNet]] {
      if {[dict exists $port_names $name] && [dict exists $arrivals $name]} {dict get $arrivals $name} else continue
    }]
    if {![llength $times]} continue
    set gap [expr {$mean - [tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "port clocks, round %d: %s, %d port registers %.3f ns before the mean of %.3f ns" $round \
      [$gate getName] [llength $times] $gap $mean]
    if {$gap > $::env(PORT_CLOCK_GAP)} {
      lappend late $gate
    }
  }
  if {![llength $late]} break
  foreach gate $late {
    set unit [lindex [split [$gate getName] .] 1]
    lassign [$gate getLocation] x y
    insert_buffer -buffer_cell $::env(PORT_CLOCK_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_port_${unit} -net_name clknet_port_${unit}
    incr added
  }
}
puts "port clocks: $added clock buffers ahead of unit gates"

puts "clock tree, before repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# port cells
# Repair can merge a port's buffer into the gate behind it or hang a second load on the port, and every switching
# port must keep a buffer of its own, so each port net that meets one buffer or inverter is kept with that cell.
set kept 0
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[regexp {__(buf|inv|clkbuf|clkinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
    $net setDoNotTouch 1
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "kept the buffers of $kept ports"

# test controls
# scan_en and test_mode hold one value in each mode, so repair would leave their long nets from the south edge alone,
# while sign-off still limits their slew. From here on they are free inputs without timed paths, so that their nets
# are repaired for slew and load and the setup repair keeps to paths that the modes have.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
set_false_path -from $test_controls

# repair
set ::env(SETUP_SLACK_MARGIN) $::env(LATE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(LATE_HOLD_MARGIN)
set ::env(SLEW_MARGIN) $::env(LATE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(LATE_SLEW_MARGIN)
repair_design_helper
repair_timing_helper

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "clock tree, after repair"
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
