set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# Without extraction rules the SPEF given is read as it stands, such as the sign-off's own of the same layout.
if {[info exists ::env(EXTRACTION_RULES)]} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(SPEF_FILE)
}
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# late arrival of the clock's rising source edge at a pin, in ns, or an error where the clock does not reach it
proc late_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set pattern [format {\(%s \^\) r (\S+):(\S+) f (\S+):(\S+)} $clock]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  if {$rise_late ne "---"} {
    return $rise_late
  }
  return $fall_late
}

# the instance path of a cell, to two levels, such as u_engine_fwd.u_trellis
proc unit_of {name} {
  set parts [lrange [split $name .] 0 end-1]
  if {![llength $parts]} {
    return top
  }
  return [join [lrange $parts 0 1] .]
}

proc stats {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

# port registers
# A port register is a register that launches to an output port or captures from an input port of the group.
set port_groups {
  egress {out_valid out_first out_last out_data[*] out_ready}
  ingress {in_valid in_first in_data[*] in_ready}
  ring {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
}
set port_group_of {}
dict for {name patterns} $port_groups {
  set ports [get_ports $patterns]
  set cells [concat \
    [get_fanin -to [get_ports -quiet -filter "direction == output" $ports] -startpoints_only -only_cells] \
    [get_fanout -from [get_ports -quiet -filter "direction == input" $ports] -endpoints_only -only_cells]]
  set count 0
  foreach cell $cells {
    if {[get_full_name $cell] eq "" || ![get_property $cell is_sequential]} continue
    dict set port_group_of [get_full_name $cell] ports:$name
    incr count
  }
  if {$count == 0} {
    error "no port registers found for $name"
  }
}

# sink arrivals
# clock gates are nodes of the tree, not sinks
set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}
set arrival {}
set samples {}
set macros {}
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} continue
    set name [get_full_name $cell]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set kind srams
      lappend macros $name
    } elseif {[dict exists $latch_pins [get_full_name $pin]]} {
      set kind latches
    } else {
      set kind registers
    }
    set time [late_arrival $pin $clock]
    dict set arrival [get_full_name $pin] $time
    dict lappend samples [list $clock all $kind] $time
    dict lappend samples [list $clock [unit_of $name] $kind] $time
    if {[dict exists $port_group_of $name]} {
      dict lappend samples [list $clock [dict get $port_group_of $name] $kind] $time
    }
  }
  if {![dict exists $samples [list $clock all registers]]} {
    error "$clock reaches no register"
  }
}
if {![llength $macros]} {
  error "no SRAM clock pins found"
}

puts "clock report, $corner corner, core_clk period [get_property [get_clocks core_clk] period] ns"
puts ""
puts "insertion delay in ns, the late arrival of the rising source edge at each clock pin"
puts "offset is the group mean less the mean over all registers of the clock"
puts [format "%-9s %-20s %-10s %6s %7s %7s %7s %7s %7s" clock group kind sinks min mean max skew offset]
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [dict keys $samples]]]] {
  lassign $key clock group kind
  lassign [stats [dict get $samples $key]] count min mean max
  lassign [stats [dict get $samples [list $clock all registers]]] - - reference -
  puts [format "%-9s %-20s %-10s %6d %7.3f %7.3f %7.3f %7.3f %+7.3f" $clock $group $kind $count $min $mean $max \
    [expr {$max - $min}] [expr {$mean - $reference}]]
}

# unit clock gates
puts ""
puts "clock gates, late arrivals in ns, with the register and SRAM clock pins below each"
puts [format "%-36s %-26s %7s %7s %6s" gate cell clk gclk sinks]
set gates [lsort [lmap cell [get_cells -hierarchical *] {
  if {[get_property $cell is_clock_gate]} {get_full_name $cell} else continue
}]]
if {![llength $gates]} {
  error "no clock gates found"
}
foreach gate $gates {
  set input [get_pins $gate/CLK]
  set output [get_pins $gate/GCLK]
  set clock [get_name [lindex [get_property $input clocks] 0]]
  set sinks 0
  foreach pin [get_fanout -from $output -endpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      incr sinks
    }
  }
  puts [format "%-36s %-26s %7.3f %7.3f %6d" $gate [get_property [get_cells $gate] ref_name] \
    [late_arrival $input $clock] [late_arrival $output $clock] $sinks]
}

# SRAM read ports against their capture registers
puts ""
puts "SRAM clock pins against the registers that capture their read data, late arrivals in ns"
puts "offset is the SRAM clock pin less the capture mean"
puts [format "%-46s %-5s %7s %8s %7s %7s %7s %7s" sram pin arrival captures min mean max offset]
foreach cell [lsort -unique $macros] {
  foreach port {0 1} {
    set clock_pin [get_pins $cell/clk$port]
    set clock [get_name [lindex [get_property $clock_pin clocks] 0]]
    set own [late_arrival $clock_pin $clock]
    set times {}
    foreach capture [get_fanout -from [get_pins -quiet $cell/dout$port*] -endpoints_only -only_cells] {
      if {[get_full_name $capture] eq "" || ![get_property $capture is_sequential]} continue
      foreach pin [get_pins -of_objects $capture] {
        if {[get_property $pin is_register_clock]} {
          lappend times [dict get $arrival [get_full_name $pin]]
        }
      }
    }
    if {![llength $times]} {
      puts [format "%-46s %-5s %7.3f %8d %7s %7s %7s %7s" $cell clk$port $own 0 - - - -]
      continue
    }
    lassign [stats $times] count min mean max
    puts [format "%-46s %-5s %7.3f %8d %7.3f %7.3f %7.3f %+7.3f" $cell clk$port $own $count $min $mean $max \
      [expr {$own - $mean}]]
  }
}

# latency difference on timed paths
# The difference of a path is the late arrival at its capture clock pin less that at its launch clock pin, as in the
# tables above. A positive difference lends setup time to the path and takes the same from its hold check. Paths from
# ports, recovery and removal checks, and paths between the two clocks have no difference and are left out.
proc path_difference {path} {
  global arrival
  set start [get_property $path startpoint]
  set launch_clock [get_property $path startpoint_clock]
  set capture_clock [get_property $path endpoint_clock]
  if {$launch_clock eq "" || $capture_clock eq "" || [get_property $start is_port]} {
    return {}
  }
  set clock [get_name $launch_clock]
  if {[get_name $capture_clock] ne $clock || [regexp {/(RESET_B|SET_B)$} [get_full_name [get_property $path endpoint]]]} {
    return {}
  }
  set cell [get_cells -of_objects $start]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    regexp {dout(\d)} [get_full_name $start] -> port
    set launch_pin [get_pins [get_full_name $cell]/clk$port]
  } else {
    set launch_pin [lindex [lmap pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {set pin} else continue
    }] 0]
  }
  set times {}
  foreach pin [list $launch_pin [get_property $path endpoint_clock_pin]] {
    set name [get_full_name $pin]
    if {![dict exists $arrival $name]} {
      dict set arrival $name [late_arrival $pin $clock]
    }
    lappend times [dict get $arrival $name]
  }
  list [get_full_name $cell] [get_full_name [get_cells -of_objects [get_property $path endpoint_clock_pin]]] \
    [expr {[lindex $times 1] - [lindex $times 0]}]
}

# a register's own name without its bit index, such as s1_survivor
proc register_group {name} {
  regsub {\[.*$|\$.*$} [lindex [split $name .] end] {} group
  regsub {_q$} $group {} group
  return $group
}

set path_count 2000
set critical_slack 1.0
set setup_rows {}
foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1] {
  set difference [path_difference $path]
  if {![llength $difference]} continue
  lappend setup_rows [concat [get_property $path slack] $difference]
}
set setup_rows [lsort -real -index 0 $setup_rows]
set trellis_rows [lmap row $setup_rows {
  if {[string match *.u_trellis [unit_of [lindex $row 2]]]} {set row} else continue
}]
if {![llength $trellis_rows]} {
  error "no register paths into a trellis among the $path_count worst setup endpoints"
}

puts ""
puts "setup, the worst path to each of the $path_count worst endpoints of each path group, register to register"
puts "difference is the capture clock arrival less the launch clock arrival in ns, positive lends setup time"
puts "zero is the worst slack with the difference taken out of every path, which removes no CRPR or derate"
puts [format "%-30s %6s %7s %7s %7s %7s %7s %7s" capture paths slack helped {max +} costed {max -} zero]
set by_unit {}
foreach row $setup_rows {
  dict lappend by_unit [unit_of [lindex $row 2]] $row
}
foreach unit [lsort [dict keys $by_unit]] {
  set rows [dict get $by_unit $unit]
  set differences [lmap row $rows {lindex $row 3}]
  set helped [lmap value $differences {if {$value > 0} {set value} else continue}]
  set costed [lmap value $differences {if {$value < 0} {set value} else continue}]
  set zero [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 0] - [lindex $row 3]}}]]
  puts [format "%-30s %6d %7.3f %7d %7.3f %7d %7.3f %7.3f" $unit [llength $rows] [lindex $rows 0 0] \
    [llength $helped] [tcl::mathfunc::max 0 {*}$helped] [llength $costed] [tcl::mathfunc::min 0 {*}$costed] $zero]
}

# trellis stages
puts ""
puts "setup into the trellis stages below $critical_slack ns, by launch and capture register group"
puts [format "%-24s %-36s %6s %7s %7s %7s %7s %7s" unit {launch -> capture} paths slack min mean max zero]
set by_stage {}
foreach row $trellis_rows {
  if {[lindex $row 0] >= $critical_slack} continue
  lassign $row slack launch capture
  dict lappend by_stage [list [unit_of $capture] "[register_group $launch] -> [register_group $capture]"] $row
}
if {![dict size $by_stage]} {
  puts "none"
}
foreach key [lsort -index 0 [lsort -index 1 [dict keys $by_stage]]] {
  set rows [dict get $by_stage $key]
  lassign [stats [lmap row $rows {lindex $row 3}]] count min mean max
  set zero [tcl::mathfunc::min {*}[lmap row $rows {expr {[lindex $row 0] - [lindex $row 3]}}]]
  puts [format "%-24s %-36s %6d %7.3f %+7.3f %+7.3f %+7.3f %7.3f" {*}$key $count [lindex $rows 0 0] $min $mean $max \
    $zero]
}

puts ""
puts "trellis setup paths below $critical_slack ns that the difference helps most"
puts [format "%7s %7s %7s  %s" slack diff zero {launch -> capture}]
set helped [lmap row $trellis_rows {
  if {[lindex $row 0] < $critical_slack && [lindex $row 3] > 0} {set row} else continue
}]
foreach row [lrange [lsort -real -decreasing -index 3 $helped] 0 9] {
  lassign $row slack launch capture difference
  puts [format "%7.3f %+7.3f %7.3f  %s -> %s" $slack $difference [expr {$slack - $difference}] $launch $capture]
}
set critical [llength [lmap row $trellis_rows {if {[lindex $row 0] < $critical_slack} {set row} else continue}]]
puts "$critical trellis paths below $critical_slack ns, [llength $helped] of them helped"

puts ""
puts "worst setup paths that the difference works against"
puts [format "%7s %7s %7s  %s" slack diff zero {launch -> capture}]
set costed [lmap row $setup_rows {if {[lindex $row 3] < 0} {set row} else continue}]
foreach row [lrange $costed 0 14] {
  lassign $row slack launch capture difference
  puts [format "%7.3f %+7.3f %7.3f  %s -> %s" $slack $difference [expr {$slack - $difference}] $launch $capture]
}
puts "[llength $costed] of [llength $setup_rows] register paths have the capture clock earlier than the launch clock"

# clock gate enables
# The unit gates stand near the root, so their enables are captured about 2 to 3 ns ahead of the registers that
# launch them. That is the price of gating high in the tree, and these checks are outside the worst endpoints above.
puts ""
puts "unit clock gate enables, the worst setup and hold path to each gate"
puts [format "%-36s %7s %7s %7s %7s  %s" gate setup diff hold diff {setup launch}]
foreach gate $gates {
  set enable [get_pins $gate/GATE]
  set figures {}
  set launch port
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -to $enable -group_path_count 1] 0]
    if {$path eq ""} {
      error "no $delay path to $gate/GATE"
    }
    set difference [path_difference $path]
    lappend figures [format %7.3f [get_property $path slack]]
    if {[llength $difference]} {
      lappend figures [format %+7.3f [lindex $difference 2]]
    } else {
      lappend figures -
    }
    if {$delay eq "max" && [llength $difference]} {
      set launch [lindex $difference 0]
    }
  }
  puts [format "%-36s %7s %7s %7s %7s  %s" $gate {*}$figures $launch]
}

# hold
set hold_rows {}
foreach path [find_timing_paths -path_delay min -group_path_count $path_count -endpoint_path_count 1] {
  set difference [path_difference $path]
  if {![llength $difference]} continue
  lappend hold_rows [concat [get_property $path slack] $difference]
}
set hold_rows [lsort -real -index 0 $hold_rows]

puts ""
puts "worst hold paths that the difference works against, the capture clock later than the launch clock"
puts [format "%7s %7s %7s  %s" slack diff zero {launch -> capture}]
set costed [lmap row $hold_rows {if {[lindex $row 3] > 0} {set row} else continue}]
foreach row [lrange $costed 0 14] {
  lassign $row slack launch capture difference
  puts [format "%7.3f %+7.3f %7.3f  %s -> %s" $slack $difference [expr {$slack + $difference}] $launch $capture]
}
puts "[llength $costed] of [llength $hold_rows] register paths have the capture clock later than the launch clock"

# hold buffers
# Each buffer that hold repair inserted is charged to the worst hold path through it. The delay of the hold buffers
# on that path, less its slack above the repair's margin, is what the path needs from them at this corner. A buffer is
# forced by the difference where that need goes away at zero difference. The margin is LATE_HOLD_MARGIN of the flow.
set hold_margin 0.15
set hold_buffers [get_cells -quiet hold*]
if {![llength $hold_buffers]} {
  error "no hold buffers found"
}
set charged {}
set buffer_rows {}
foreach buffer $hold_buffers {
  set name [get_full_name $buffer]
  if {[dict exists $charged $name]} continue
  set output [get_pins -of_objects $buffer -filter "direction == output"]
  set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
  if {$path eq ""} {
    lappend buffer_rows [list untimed untimed 1 0.0 - -]
    dict set charged $name 1
    continue
  }
  set padding 0.0
  set count 0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    set owner [lindex [split $pin_name /] 0]
    if {[string match hold* $owner] && $previous ne "" && [lindex [split $previous /] 0] eq $owner} {
      set padding [expr {$padding + [get_property $point arrival] - $previous_arrival}]
      if {![dict exists $charged $owner]} {
        dict set charged $owner 1
        incr count
      }
    }
    set previous $pin_name
    set previous_arrival [get_property $point arrival]
  }
  if {$count == 0} continue
  set slack [get_property $path slack]
  set need [expr {max(0.0, $padding - $slack + $hold_margin)}]
  set difference [path_difference $path]
  if {![llength $difference]} {
    set capture [get_full_name [get_cells -quiet -of_objects [get_property $path endpoint]]]
    lappend buffer_rows [list port [unit_of $capture] $count $padding $need -]
    continue
  }
  set need_at_zero [expr {max(0.0, $padding - $slack + $hold_margin - [lindex $difference 2])}]
  lappend buffer_rows [list register [unit_of [lindex $difference 1]] $count $padding $need $need_at_zero]
}

puts ""
puts "hold buffers by capture unit, each charged to the worst hold path through it"
puts "needed is the hold buffer delay that the paths need for $hold_margin ns of hold slack at this corner, at zero below it"
puts [format "%-30s %8s %8s %8s %8s %8s %8s %8s %8s" capture buffers delay {no need} forced other needed {at zero} \
  ports]
set by_unit {}
foreach row $buffer_rows {
  dict lappend by_unit [lindex $row 1] $row
}
set totals {0 0.0 0 0 0 0.0 0.0 0}
foreach unit [lsort [dict keys $by_unit]] {
  set line {0 0.0 0 0 0 0.0 0.0 0}
  foreach row [dict get $by_unit $unit] {
    lassign $row kind - count padding need need_at_zero
    lset line 0 [expr {[lindex $line 0] + $count}]
    lset line 1 [expr {[lindex $line 1] + $padding}]
    if {$kind eq "port" || $kind eq "untimed"} {
      lset line 7 [expr {[lindex $line 7] + $count}]
      continue
    }
    if {$need == 0} {
      set column 2
    } elseif {$need_at_zero == 0} {
      set column 3
    } else {
      set column 4
    }
    lset line $column [expr {[lindex $line $column] + $count}]
    lset line 5 [expr {[lindex $line 5] + $need}]
    lset line 6 [expr {[lindex $line 6] + $need_at_zero}]
  }
  puts [format "%-30s %8d %8.3f %8d %8d %8d %8.3f %8.3f %8d" $unit {*}$line]
  set totals [lmap total $totals value $line {expr {$total + $value}}]
}
puts [format "%-30s %8d %8.3f %8d %8d %8d %8.3f %8.3f %8d" all {*}$totals]

# clock network slew
# Every pin that a clock reaches through the tree counts: ports, buffer and inverter pins, gate pins and sink pins.
set worst {}
set pin_count {}
set network_pins [concat [get_ports *] [get_pins -hierarchical *]]
foreach pin $network_pins {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} continue
  if {[get_property $pin is_port]} {
    set part port
  } else {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      set part sram
    } elseif {[get_property $cell is_clock_gate]} {
      set part gate
    } elseif {[get_property $pin is_register_clock]} {
      set part sink
    } else {
      set part tree
    }
  }
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    foreach key [list [list [get_name $clock] all] [list [get_name $clock] $part]] {
      dict incr pin_count $key
      if {![dict exists $worst $key] || $slew > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slew [get_full_name $pin]]
      }
    }
  }
}

if {![dict exists $worst {core_clk tree}] || ![dict exists $worst {ring_clk tree}]} {
  error "no clock tree pins found"
}

puts ""
puts "clock network slew in ns, the worst transition at any pin of each part"
puts [format "%-9s %-6s %6s %7s  %s" clock part pins slew pin]
foreach key [lsort -index 0 [dict keys $worst]] {
  lassign $key clock part
  lassign [dict get $worst $key] slew pin
  puts [format "%-9s %-6s %6d %7.3f  %s" $clock $part [dict get $pin_count $key] $slew $pin]
}

puts ""
report_clock_latency -digits 3
