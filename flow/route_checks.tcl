foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints
# Every warning printed between the two marks is a constraint that names nothing or cannot be applied.
set ::clock_tree_built 1
puts "begin constraints"
read_sdc $::env(SDC_FILE)
puts "end constraints"
set_propagated_clock [all_clocks]

puts "begin timing setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "end timing setup"

# placement
if {[catch {check_placement -verbose} message]} {
  puts "illegal placement: $message"
} else {
  puts "placement legal"
}

# macros
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {set inst} else continue
}]
foreach macro $macros {
  set box [$macro getBBox]
  set faults {}
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || \
      [$box yMax] > [$die yMax]} {
    lappend faults "outside the die"
  }
  set origin [$macro getOrigin]
  if {[lindex $origin 0] % $grid || [lindex $origin 1] % $grid} {
    lappend faults "off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && \
        [$them yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts "illegal macro [$macro getName]: [join $faults {, }]"
  }
}
puts "macros [llength $macros]"

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 20} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts "unconnected supply pins $unconnected"

# signal wiring
set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "unrouted net [$net getName]"
    }
  } else {
    incr routed
  }
}
puts "routed nets $routed"
puts "unrouted nets $unrouted"
