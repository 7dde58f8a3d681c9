# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# unit clock gates
# The gates enter the tree builder where global placement put them, together near the middle of the die between the
# units, and the builder then moves each one (the specification gives where they end). Moved beforehand to the mean
# position of the registers and SRAMs that each clocks, they gave 0.6 to 1.1 ns more insertion delay after routing,
# because each engine's branch also reaches its burst store SRAMs at the west edge. This step only reports where they
# start.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gates [lsort [lmap inst [$block getInsts] {
  if {[string match u_clock_reset.u_gate_*.u_cell [$inst getName]]} {set inst} else continue
}]]
if {[llength $gates] != 4} {
  error "found [llength $gates] unit clock gates, expected 4"
}

foreach gate $gates {
  set sinks [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}]
  set box [$gate getBBox]
  puts [format "clock gate %s at %.1f %.1f, %d sinks" [$gate getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] $sinks]
}
