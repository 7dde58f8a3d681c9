foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# every corner at once
# The constraints give each port budget a reference register near the mean clock arrival. With the three corners
# loaded on their delivered parasitics, that register is the one nearest the mean at all of them, so the resolved file
# serves every corner.
define_corners slow typical fast
foreach corner {slow typical fast} {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}
read_def $::env(DEF_FILE)
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(OUT_DIR)/okara_eq_$corner.spef
}

# constraints of one mode, written out resolved so that they need none of the project's helper procedures
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(OUT_DIR)/okara_eq_$::env(MODE).sdc
