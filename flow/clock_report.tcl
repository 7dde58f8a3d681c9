set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_FILE)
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

proc unit_of {name} {
  set dot [string first . $name]
  if {$dot < 0} {
    return top
  }
  return [string range $name 0 $dot-1]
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
