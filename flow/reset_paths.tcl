# Reset paths into the other domain's synchronizers, for the handshakes' reset argument.
# A reset of one domain clears that domain's handshake request at once and reaches the other domain's handshake reset
# through a synchronizer there. The receiving half drops a request that the reset made only if the two falls reach the
# receiving domain's request and reset synchronizers less than one receiving period apart. Each path runs through a
# flop's asynchronous clear to its output, so the clear arcs are timed here. Both paths start at the same port, so each
# one's arrival bounds the difference: the report gives the worst arrival of each path at the slow corner and its slack
# against the functional constraints' bound on the reset ports.
set corner $::env(CORNER)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set pairs {
  {configuration ring_rst_n core_clk u_ring.u_config_sync.u_req_sync.stage1_q* u_clock_reset.u_hs_core_sync.stage1_q*}
  {status core_rst_n ring_clk u_ring.u_status_sync.u_req_sync.stage1_q* u_clock_reset.u_hs_ring_sync.stage1_q*}
}

puts "reset paths, $corner corner, core_clk period [get_property [get_clocks core_clk] period] ns"
puts [format "%-14s %-11s %-9s %-8s %-72s %9s %9s %9s" handshake port receiver period synchronizer arrival bound slack]
foreach pair $pairs {
  lassign $pair handshake port receiver request reset
  set period [get_property [get_clocks $receiver] period]
  foreach pattern [list $request $reset] {
    set pins [get_pins $pattern/D]
    if {[llength $pins] != 1} {
      error "reset_paths: [llength $pins] pins match $pattern/D"
    }
    set paths [find_timing_paths -from [get_ports $port] -to $pins -path_delay max]
    if {[llength $paths] == 0} {
      error "reset_paths: no path from $port to [get_full_name $pins]"
    }
    set path [lindex $paths 0]
    set arrival [get_property $path arrival]
    set required [get_property $path required]
    set slack [get_property $path slack]
    puts [format "%-14s %-11s %-9s %-8.3f %-72s %9.3f %9.3f %9.3f" $handshake $port $receiver $period \
      [get_full_name $pins] $arrival $required $slack]
  }
}
puts "end of reset paths"
