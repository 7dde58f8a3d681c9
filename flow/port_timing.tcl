set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "extraction"} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -$::env(PARASITICS)
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set mode func
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
set period [get_property [get_clocks core_clk] period]
puts "port timing, $mode mode, $corner corner, $::env(PARASITICS), core_clk period $period ns"
puts ""
puts "worst slack in ns of the paths to an output port or from an input port"
puts [format "%-14s %-9s %9s %9s" port direction setup hold]
foreach port [lsort -dictionary [lmap port [get_ports {in_* out_*}] {get_full_name $port}]] {
  set direction [get_property [get_ports $port] direction]
  puts [format "%-14s %-9s %9s %9s" $port $direction [get_property [get_ports $port] slack_max] \
    [get_property [get_ports $port] slack_min]]
}
puts ""

# egress paths
report_checks -to [get_ports {out_valid out_first out_last out_data[*]}] -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3
report_checks -from [get_ports out_ready] -path_delay max -format full_clock_expanded -digits 3
report_checks -to [get_ports {out_valid out_first out_last out_data[*]}] -path_delay min -digits 3

# ingress paths
report_checks -from [get_ports {in_valid in_first in_data[*]}] -path_delay max -digits 3
report_checks -to [get_ports in_ready] -path_delay max -digits 3
