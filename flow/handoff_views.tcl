foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set out $::env(OUT_DIR)
set ::clock_tree_built 1

# abstract and netlist with supply pins
if {$::env(VIEW) eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/okara_eq.lef
  write_verilog -include_pwr_gnd $out/okara_eq_power.v
  exit
}

# constraints of one mode
# They are written out resolved, so that they need none of the project's helper procedures.
if {$::env(VIEW) eq "constraints"} {
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $out/okara_eq_$::env(MODE).sdc
  exit
}

# parasitics of this corner, from the kit's extraction rules for it
set corner $::env(VIEW)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $out/okara_eq_$corner.spef
read_spef $out/okara_eq_$corner.spef

# timing view
# SDC_FILE here is a copy without the board driving cells, which the model would otherwise count into every arc from
# an input port. Source latency is zeroed, since the model would carry it as well.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name okara_eq_$corner -cell_name okara_eq $out/okara_eq_$corner.lib
