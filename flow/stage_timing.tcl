set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
# The router's own extraction gives short nets up to a third more ground capacitance than the sign-off extraction,
# which cost 0.28 ns of setup at the slow corner. Routed stages therefore read a SPEF made as sign-off makes it.
if {$::env(PARASITICS) eq "spef"} {
  read_spef $::env(SPEF_FILE)
} elseif {$::env(PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  set spef [file rootname $::env(ODB_FILE)]_$corner.spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -$::env(PARASITICS)
}

# The stage's own constraints name the slow library in set_driving_cell, so the project's are read instead, against
# the built tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

puts "$::env(STAGE) timing, func mode, $corner corner"
report_wns -digits 3
report_tns -digits 3
report_wns -min -digits 3
report_tns -min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end

# worst endpoints, for the comparison with sign-off
if {[info exists ::env(ENDPOINTS_FILE)]} {
  set endpoints [open $::env(ENDPOINTS_FILE) w]
  foreach side {max min} {
    foreach path [sta::find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
      puts $endpoints "$side\t[format %.6f [expr {[$path slack] * 1e9}]]\t[get_full_name [$path pin]]"
    }
  }
  close $endpoints
}

# slew with the test controls free
# Each mode holds scan_en and test_mode constant, which leaves their nets without slew in the reports above, while
# sign-off limits their slew all the same.
unset_case_analysis [get_ports {scan_en test_mode}]
puts "worst slew slack with test controls free [format %.4f [sta::max_slew_check_slack]] limit\
  [format %.4f [sta::max_slew_check_limit]]"
report_check_types -max_slew -violators -format end
set_case_analysis 0 [get_ports {scan_en test_mode}]

# egress port registers
report_checks -to [get_ports {out_valid out_last out_data[*]}] -path_delay max -format full_clock_expanded -digits 3
