# revision B, round 1: setup repair at 9.615 ns on the routed revision A database
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# sign-off's parasitics of the base, one file a corner
# They are read before the constraints, whose port budgets choose their reference register by the clock arrivals. Read
# after them, the choice was made on unannotated wires, and the worst scan input path read 0.138 ns below sign-off.
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE)
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.0

proc report_round {label} {
  puts "round: $label"
  foreach corner {slow fast} {
    puts "round: $corner setup wns [format %.3f [worst_slack -corner $corner -max]]\
      tns [format %.3f [total_negative_slack -corner $corner -max]]\
      hold wns [format %.3f [worst_slack -corner $corner -min]]"
  }
  puts "round: worst slew slack [format %.4f [sta::max_slew_check_slack]],\
    capacitance slack [format %.4f [sta::max_capacitance_check_slack]]"
}

report_round "base at $::env(CORE_PERIOD) ns"
report_checks -path_delay max -corner slow -slack_max $::env(SETUP_MARGIN) -group_path_count 100000 -format end \
  -digits 4 > $::env(OUT_DIR)/endpoints_base.rpt

# cells of the base
set block [ord::get_db_block]
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# setup repair
# Only sizes, pin swaps and buffers are allowed, and the repair's own cell moves, re-placement and closing steps are
# left out because they can change the clock tree, which revision B keeps.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence size,swap,buffer -skip_last_gasp \
  -skip_placing_again -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_size_down -skip_vt_swap
report_round "after setup repair"
report_checks -path_delay max -corner slow -slack_max $::env(SETUP_MARGIN) -group_path_count 100000 -format end \
  -digits 4 > $::env(OUT_DIR)/endpoints_repaired.rpt

# hold, only where setup repair broke it
if {[worst_slack -corner fast -min] < $::env(HOLD_MARGIN) || [worst_slack -corner slow -min] < $::env(HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only -skip_placing_again -skip_last_gasp
  report_round "after hold repair"
}

# changed cells
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [dict get $base_cells $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  } else {
    lappend changed $inst
  }
}
puts "round: [llength $changed] cells added or resized"

# only new and resized cells move, each within the region where it stands
source $::env(REGION_MEMBERS_TCL)
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement

# new wiring for every net on a changed cell
set touched 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "round: wiring removed from $touched nets"
global_route -end_incremental
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

# antennas on the new routes
set antennas [check_antennas]
if {$antennas > 0} {
  repair_antennas -iterations 5
  detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  check_antennas
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUT_DIR)/final.odb
write_def $::env(OUT_DIR)/final.def
write_verilog $::env(OUT_DIR)/final.v
