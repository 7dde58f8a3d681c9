# hold repair on the routed database, one corner and one mode a session
# The repairs before routing time hold on estimated wires, and with both corners loaded in one session, where the port
# budgets of the constraints (at_mean_arrival) take one corner's clock latency for both. In shift mode the scan inputs
# count from the ring clock, whose tree is about 1.5 ns shorter than the one behind the core clock's unit gates, so
# their hold depends on the latency of each corner: on a trial layout scan_in[2] met hold by 0.15 ns at the tree and
# missed it by 0.141 ns at the routed typical corner, which no repair had timed. This stage times the routed database
# as sign-off does, on parasitics extracted with sign-off's rules for the corner, in one mode and one corner, and
# pads only the endpoints under ECO_HOLD_MARGIN. Nothing is changed where every endpoint meets the margin.

set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
set ::env(MODE) $::env(HOLD_MODE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.0

set margin $::env(ECO_HOLD_MARGIN)
set label "$::env(HOLD_MODE) mode, $corner corner"
set before [worst_slack -min]
set failing [llength [sta::find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 \
  -endpoint_path_count 1]]
puts "eco hold: $label, worst hold [format %.4f $before] ns, $failing endpoints under [format %.3f $margin] ns,\
  worst setup [format %.4f [worst_slack -max]] ns"

# the check after a repair changes nothing, and fails on any endpoint under 0
if {$::env(HOLD_PASS) eq "check"} {
  if {$before < 0.0} {
    report_checks -path_delay min -group_path_count 5 -format end -digits 4
    error "eco hold: $label, hold missed by [format %.4f [expr {-$before}]] ns after the repair"
  }
  exit
}
if {$failing == 0} {
  puts "eco hold: $label, nothing to repair"
  exit
}

report_checks -path_delay min -group_path_count 5 -format end -digits 4

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $margin -skip_cell_moves

# new and resized cells
# The repair may also take cells out, so the cells are found again by name.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [lindex [dict get $masters $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend locked $inst
  }
}
puts "eco hold: $label, [llength $changed] cells added or resized"

# only the new and resized cells move, each within the region where it stands
source [file join [file dirname [info script]] region_members.tcl]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# every net on a changed cell is routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco hold: $label, [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(DRC_FILE) -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
filler_placement $::env(ECO_FILL_CELLS)
global_connect

puts "eco hold: $label, repaired"
write_db $::env(OUT_ODB)
