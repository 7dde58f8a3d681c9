foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# parasitics, from the kit's typical extraction rules
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# constraints against the built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# activity
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)

puts "power of the $::env(RUN) run, func mode, typical corner"
report_activity_annotation
report_power -digits 4
