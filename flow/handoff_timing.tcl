foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design okara_eq
read_spef $::env(SPEF_FILE)

# every driver of a loaded net takes its parasitics from the delivered SPEF
# Antenna diodes are physical cells, absent from the netlist, so their pins in the SPEF are not found. Tie cells, spare
# outputs and the dummy loads of the clock tree drive no load and have no wire to annotate.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation]} {
  error "handoff timing: parasitic annotation report not read"
}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [[get_pins $name] net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net]] > 0} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
puts "drivers without parasitics: [llength $missing] with loads, $unloaded without"
if {[llength $missing]} {
  error "handoff timing: loaded drivers without parasitics, first [lindex $missing 0]"
}

# The results are renamed into place at the end, so that a session that fails leaves no file to be read.
set corner $::env(CORNER)
set out [open $::env(OUT_FILE).part w]

# constraints as delivered, against the sign-off's timing
if {$::env(CHECK) eq "signoff"} {
  read_sdc $::env(SDC_FILE)
  puts "delivered views, func mode, $corner corner"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_tns -min -digits 3
  foreach side {max min} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      puts $out "$side\t[format %.6f [expr {[$path slack] * 1e9}]]\t[get_full_name [$path pin]]"
    }
  }
  close $out
  file rename -force $::env(OUT_FILE).part $::env(OUT_FILE)
  exit
}

# conditions of the timing model
# The model is written without the board driving cells, and its writer sets port loads and derates aside, so the
# netlist is timed the same way here.
set sdc [open $::env(SDC_FILE)]
set command ""
set kept [open $::env(OUT_FILE).sdc w]
foreach line [split [read $sdc] "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {![regexp {^\s*set_driving_cell\s} $command]} {
    puts -nonewline $kept $command
  }
  set command ""
}
close $sdc
close $kept
read_sdc $::env(OUT_FILE).sdc
unset_timing_derate
set_load 0 [all_outputs]

# source port and edge times of each clock
foreach clock [all_clocks] {
  lassign [$clock waveform] rise fall
  set ports [get_full_name [get_property $clock sources]]
  puts $out "edge\t[get_name $clock]\t$ports\t[sta::time_sta_ui $rise]\t[sta::time_sta_ui $fall]"
}

# arrival at each output from each clock edge, with the load on its net
# A port's net can carry another name, and its capacitance a rise and a fall value, of which the mean is taken.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net [[[sta::find_pin $name] term] net]
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set report [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?\s} $report -> low high]} {
    error "handoff timing: no capacitance of $name"
  }
  set load [expr {$high eq "" ? $low : ($low + $high) / 2}]
  sta::redirect_string_begin
  report_arrival -digits 6 $port
  set report [sta::redirect_string_end]
  set pattern {\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)}
  foreach {- clock mark early_rise late_rise early_fall late_fall} [regexp -all -inline $pattern $report] {
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    puts $out "output\t$name\t$load\t$clock\t$edge\t$early_rise\t$late_rise\t$early_fall\t$late_fall"
  }
}

# insertion delay of each clock
# This report leaves the data arrivals unset, so it runs after the outputs.
foreach clock [all_clocks] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 5
  set report [sta::redirect_string_end]
  puts $report
  set edge ""
  set source ""
  foreach line [split $report "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> from to]} {
      set edge [expr {$from eq $to ? $to : ""}]
      set source ""
    } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+source latency$} $line -> early late]} {
      set source [list $early $late]
    } elseif {$edge ne "" && $source ne "" && [regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
      puts $out "clock\t$name\t$edge\t[expr {$early - [lindex $source 0]}]\t[expr {$late - [lindex $source 1]}]"
      set edge ""
    }
  }
}

close $out
file rename -force $::env(OUT_FILE).part $::env(OUT_FILE)
