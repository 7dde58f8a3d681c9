# OKARA-EQ revision B limits: those of revision A with core_clk at 9.615 ns (104 MHz) in functional mode

kind = "block"
kit = "sky130hd"

# planned size is about 90,000 cells; this ceiling is twice that, since synthesis settings move the count by half
cells = 180000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# The resets and the clock-domain crossings are bounded to one core period, which is 9.615 ns here. The bound follows
# the period so that the synchronizers keep the same share of a cycle as in revision A.
[timing]
max_delay_ns = 9.615

# clocks: core 104 MHz and ring 20 MHz in functional mode, both 20 MHz in scan shift

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["core_clk", "ring_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# clock ports

[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

# ingress on the west edge: the front end is adjacent

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# egress on the east edge: the channel decoder is across the die

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# register ring on the north edge

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# scan shift: every port against the 20 MHz test clock

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# test ports and resets in functional mode

[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput and latency at 16 branch-metric lanes, the setting nearest the planned size, from the testbench's
# sustained and paced runs

[[goal]]
figure = "bench_burst_interval_cycles"
max = 2200

[[goal]]
figure = "bench_latency_cycles"
max = 2400

# outline frozen with the RTL: 3,396.12 um by 2,425.80 um, 1.4:1 at 55% utilization at the start of placement

[[goal]]
figure = "die_area_um2"
min = 8238200
max = 8238400
