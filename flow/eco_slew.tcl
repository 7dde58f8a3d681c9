# slew repair on the routed database
# The global route's estimate reads the resistance of long nets low, because the detailed routes of some of them run
# largely on met1 and met2 (one scan_en branch of 1.4 mm: 688 ohm estimated, 2,030 extracted). A few such nets came
# out at the slew limit of the slow corner. After extraction, each net over the limit less ECO_SLEW_MARGIN percent gets
# a buffer halfway between its driver and its loads, and only the changed nets are routed again.

foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.0

# test controls free
# Each mode holds scan_en and test_mode constant, which leaves their nets without slew, while sign-off limits it.
unset_case_analysis [get_ports {scan_en test_mode}]

proc extract_slow {} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
}

# nets with a load over the given slew, each with its worst load slew
proc slow_nets {threshold} {
  set nets [dict create]
  foreach pin [concat [get_pins -hierarchical * -filter "direction == input"] [all_outputs]] {
    set slew [get_property $pin slew_max]
    if {$slew <= $threshold} continue
    set name [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
      dict set nets $name $slew
    }
  }
  return $nets
}

extract_slow
set limit [sta::max_slew_check_limit]
set threshold [expr {$limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
# SRAM read pins
# The SRAM views limit the load of their outputs (27.56 fF), and the repairs before routing see only the estimate: on
# one trial layout a read pin drove 63 fF of routed wire. Each SRAM output whose net holds more than the limit less the
# margin gets a buffer next to the pin, so that the pin drives only a short stub.
proc sram_load_limit {} {
  set least Inf
  foreach lib $::env(SLOW_LIBS) {
    if {![string match *sram* [file tail $lib]]} continue
    set file [open $lib]
    foreach value [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $file]] {
      if {[string is double -strict $value]} {
        set least [expr {min($least, $value)}]
      }
    }
    close $file
  }
  if {$least == Inf} {
    error "no max_capacitance in the SRAM views"
  }
  return $least
}

proc sram_heavy_nets {threshold} {
  set heavy [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set load [get_property [get_nets [$net getName]] capacitance]
      if {$load > $threshold} {
        dict set heavy [$net getName] $load
      }
    }
  }
  return $heavy
}

set load_limit [sram_load_limit]
set load_threshold [expr {$load_limit * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]

# nets to repair: those over the slew bar and the SRAM outputs over the load bar
proc repair_nets {} {
  global threshold limit load_threshold heavy
  set nets [slow_nets $threshold]
  puts "eco: [dict size $nets] nets over [format %.3f $threshold] ns, worst slew\
    [format %.4f [expr {$limit - [sta::max_slew_check_slack]}]] ns"

  set heavy [sram_heavy_nets $load_threshold]
  puts "eco: [dict size $heavy] SRAM outputs over [format %.5f $load_threshold] pF of load"
  dict for {name load} $heavy {
    puts "eco: $name, [format %.5f $load] pF on an SRAM output"
    if {![dict exists $nets $name]} {
      dict set nets $name 0.0
    }
  }
  return $nets
}

# A net far over the bar can stay over it with one buffer, so the repair runs again on what is left, up to three
# passes.
set routed 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set nets [repair_nets]
  if {![dict size $nets]} {
    break
  }
  set block [ord::get_db_block]
  global_route -start_incremental
  remove_fillers
  set fixed_insts [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {set inst} else continue
  }]

  # one buffer a net, halfway from the driver to the centre of the far loads
  # A load nearer the driver than the buffer stays on the driver. One scan enable net had a second buffer beside its
  # driver and seven flops 1.2 mm away, and a buffer aimed at the centre of all eight drove a wire back to the first.
  set touched {}
  dict for {name slew} $nets {
    set net [$block findNet $name]
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[$iterm isInputSignal]} {
        lappend loads [list [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list [sta::find_pin [$bterm getName]] $x $y]
      } else {
        set driver [list $x $y]
      }
    }
    lassign $driver driver_x driver_y
    # halfway for slew, a tenth of the way for an SRAM output's load
    set share [expr {[dict exists $heavy $name] ? 0.1 : 0.5}]
    set far $loads
    for {set round 0} {$round < 3} {incr round} {
      set sum_x 0.0
      set sum_y 0.0
      foreach load $far {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
      }
      set buffer_x [expr {$driver_x + $share * ($sum_x / [llength $far] - $driver_x)}]
      set buffer_y [expr {$driver_y + $share * ($sum_y / [llength $far] - $driver_y)}]
      if {$round == 2} break
      set next [lmap load $loads {
        lassign $load pin x y
        set to_buffer [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        set to_driver [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$to_buffer < $to_driver} {set load} else continue
      }]
      if {![llength $next] || $next eq $far} break
      set far $next
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {$buffer_x / $dbu}]
    set y [expr {$buffer_y / $dbu}]
    set loads [lmap load $far {lindex $load 0}]
    # port nets and port buffers are held so that the port buffers stay, and are held again after the edit
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set held_cells {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch]} {
        lappend held_cells [$iterm getInst]
        [$iterm getInst] setDoNotTouch 0
      }
    }
    set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew]
    foreach inst $held_cells {
      $inst setDoNotTouch 1
    }
    if {$held} {
      foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    puts "eco: $name, [format %.4f $slew] ns at [llength $loads] loads, buffer [get_full_name $buffer] at\
      [format {%.1f %.1f} $x $y]"
    lappend touched $net
  }

  # only the new buffers move, each within the region where it stands
  source [file join [file dirname [info script]] region_members.tcl]
  foreach inst $fixed_insts {
    $inst setPlacementStatus LOCKED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $fixed_insts {
    $inst setPlacementStatus PLACED
  }

  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(DRC_FILE) -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  filler_placement $::env(ECO_FILL_CELLS)
  global_connect

  extract_slow
  puts "eco: after the repair, worst slew [format %.4f [expr {$limit - [sta::max_slew_check_slack]}]] ns,\
    [dict size [slow_nets $threshold]] nets over [format %.3f $threshold] ns,\
    [dict size [sram_heavy_nets $load_threshold]] SRAM outputs over [format %.5f $load_threshold] pF"
  set routed 1
}
if {!$routed} {
  file copy -force $::env(ROUTE_DRC_FILE) $::env(DRC_FILE)
}

write_db $::env(OUT_ODB)
