# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# unit clock gates
# Global placement puts the four gates together near the middle of the die, at the west end of the box of the core
# clock's root net (the gates and the 118 registers that the clock reaches ungated), since each gate's 9,650-pin
# output net weighs little in placement while its input and enable nets are short. The tree builder, left free, moved
# each gate to the root of the branch that it built below it, anew with each placement: on the fifth base's placement
# the backward gate went 600 um south, among the survivor SRAMs, the register latency spread over 1.03 ns at the slow
# corner and the tree needed 413 hold buffers. Held FIRM where global placement put them, which the builder keeps, the
# same placement gave a spread of 0.76 ns, 244 hold buffers and 0.36 ns more routed setup slack
# (runs/route_clock_tree.rst, sixth base). Moved instead to the mean position of the registers and SRAMs that each
# clocks, they gave 0.6 to 1.1 ns more insertion delay (first base), and to the centre of their clock pins' box 0.39 ns
# more (trial 7), because each engine's branch also reaches its burst store SRAMs at the west edge.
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
  $gate setPlacementStatus FIRM
  puts [format "clock gate %s held at %.1f %.1f, %d sinks" [$gate getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] $sinks]
}

# regions off while the tree is built
# The tree builder keeps its cells out of regions whose groups they are not in. With the regions standing it put the
# trellis branches' cells outside the trellis regions, up to 400 um from their registers, with 672 ps of skew by its
# own estimate and 429 mm of clock wire. The regions are taken off here and put back after the tree in
# clock_tree.tcl. Built without them, the same placement got 115 ps and 295 mm.
set ::saved_regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  foreach group [$region getGroups] {
    lappend ::saved_regions [list [$region getName] [$region getRegionType] $boxes [$group getName] [$group getInsts]]
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "regions taken off: [llength $::saved_regions]"
