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

# parasitics of this corner, as delivered
# The router's own extraction gives short nets up to a third more capacitance than the sign-off's, so the SPEF comes
# from the sign-off's extraction of the final DEF, made ahead of this session.
set corner $::env(VIEW)
read_spef $::env(SPEF_FILE)
report_parasitic_annotation

# timing view
# SDC_FILE here is a copy without the board driving cells, which the model would otherwise count into every arc from
# an input port. Source latency is zeroed, since the model would carry it as well.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name okara_eq_$corner -cell_name okara_eq $out/okara_eq_$corner.lib
