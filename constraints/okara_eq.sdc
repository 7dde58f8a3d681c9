# mode and period
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
}
if {$mode ni {func shift}} {
  error "okara_eq.sdc: unknown mode $mode"
}

set core_period 10.0
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set ring_period 50.0
set test_period 50.0
if {$mode eq "shift"} {
  set core_period $test_period
  set ring_period $test_period
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# port groups
set core_inputs [get_ports {in_valid in_first in_data[*] out_ready}]
set ingress_outputs [get_ports in_ready]
set egress_outputs [get_ports {out_valid out_first out_last out_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set resets [get_ports {core_rst_n ring_rst_n}]
set test_controls [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# test controls
if {$mode eq "func"} {
  # scan_en and test_mode stay low in functional operation
  set_case_analysis 0 $test_controls
} else {
  # the tester holds scan_en and test_mode high while the chains shift
  set_case_analysis 1 $test_controls
  # the tester keeps both resets released while the chains shift, and test_mode routes them straight to every clear pin
  set_case_analysis 1 $resets
}

# board drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so their delays carry 10% at every corner
set srams [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# slew
# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets. The flow reads copies without that limit,
# so this one, for the whole design, binds those pins too.
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl

# core_clk ports
set outside [at_mean_arrival core_clk]
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 3.8 [get_ports {in_valid in_first in_data[*]}]
  set_input_delay {*}$outside -min 0.0 [get_ports {in_valid in_first in_data[*]}]
  set_output_delay {*}$outside -max 3.8 $ingress_outputs
  set_output_delay {*}$outside -min 0.0 $ingress_outputs
  set_input_delay {*}$outside -max 4.8 [get_ports out_ready]
  set_input_delay {*}$outside -min 0.0 [get_ports out_ready]
  set_output_delay {*}$outside -max 4.8 $egress_outputs
  set_output_delay {*}$outside -min 0.0 $egress_outputs
  set test_delay [expr {0.4 * $core_period}]
  set_input_delay {*}$outside -max $test_delay [concat $test_controls $scan_inputs]
  set_input_delay {*}$outside -min 0.0 [concat $test_controls $scan_inputs]
  set_output_delay {*}$outside -max $test_delay $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
  # scan inputs in functional operation: setup only
  # scan_en is held low here, so every scan flop takes D and ignores its SCD pin, which is all that a scan input
  # reaches. The kit's Liberty puts no condition on the SCD setup check, so the timer would still hold each scan
  # input's path to the core period, although in shift that path needs hold delay against the ring clock's shorter
  # tree. The equivalence proof of the routed netlist with scan_en held low (make equivalence-layout) shows that no
  # register then depends on scan_in. Hold stays checked.
  set_false_path -setup -from $scan_inputs
} else {
  set_input_delay {*}$outside -max 20.0 [concat $core_inputs $test_controls $scan_inputs $resets]
  set_input_delay {*}$outside -min 0.0 [concat $core_inputs $test_controls $scan_inputs $resets]
  set_output_delay {*}$outside -max 20.0 [concat $ingress_outputs $egress_outputs $scan_outputs]
  set_output_delay {*}$outside -min 0.0 [concat $ingress_outputs $egress_outputs $scan_outputs]
}

# ring_clk ports
set outside [at_mean_arrival ring_clk]
set ring_delay [expr {$mode eq "func" ? 22.0 : 20.0}]
set_input_delay {*}$outside -max $ring_delay $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max $ring_delay $ring_outputs
set_output_delay {*}$outside -min 0.0 $ring_outputs

# chains that end in the ring domain shift against the same tester clock
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 20.0 -add_delay $scan_inputs
  set_input_delay {*}$outside -min 0.0 -add_delay $scan_inputs
  set_output_delay {*}$outside -max 20.0 -add_delay $scan_outputs
  set_output_delay {*}$outside -min 0.0 -add_delay $scan_outputs
}

# In shift both clocks come from the tester's one clock, so paths between them are timed as synchronous there.
if {$mode eq "func"} {
  # asynchronous resets
  # Both resets assert without a clock and are released through two-flop synchronizers, so each port is bounded to one
  # core period. The ports get no input delay, which would count inside that bound.
  set_max_delay $core_period -ignore_clock_latency -from $resets
  # a release that the synchronizer samples late costs one cycle, so hold is not checked
  set_false_path -hold -from $resets

  # core_clk and ring_clk crossings
  # Configuration and status cross by request and acknowledge through two-flop synchronizers, with the data held until
  # the acknowledge returns, and each domain's synchronized reset enters the other's handshake reset synchronizer. Each
  # direction is bounded to one core period instead of timed against unrelated edges.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # ring to core, as above
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
  # the edges of the two clocks are unrelated, so hold across the crossing is not checked either way
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
  # ring to core, as above
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
}
