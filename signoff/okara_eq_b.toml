include = "signoff/okara_eq_b.limits.toml"
design = "design.json"
patience = 4

# the last ECO round; -D layout=build/flow/final times the frozen base against these limits
[vars]
layout = "build/eco_b/round1"

[files]
synth = "build/flow/synth/okara_eq.v"
def = "$layout/final.def"
gds = "$layout/okara_eq.gds"

# revision A's routed layout as make rebuilds it
[frozen]
start = "build/flow/final/final.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]

# The workload runs the testbench's core clock at the revision B period, which the sign-off's power check requires.
[power]
workload = "test=workload +period_ns=9.615"

# modes

[[mode]]
name = "func"
sdc = ["constraints/okara_eq.sdc"]
vars = { MODE = "func", CORE_PERIOD = "9.615" }

[[mode]]
name = "shift"
sdc = ["constraints/okara_eq.sdc"]
vars = { MODE = "shift", CORE_PERIOD = "9.615" }

# memories

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# scan is stitched in the layout

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan, so the RTL ties scan_out low and leaves scan_in open"

# clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, asserted at once and released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_config_sync.req_q", "u_ring.u_config_sync.ack_q", "u_ring.u_status_sync.req_q", "u_ring.u_status_sync.ack_q"]
reason = "toggle request and acknowledge of the configuration and status handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_sync.stage2_q", "u_clock_reset.u_ring_sync.stage2_q"]
reason = "each domain's synchronized reset, through a two-flop synchronizer into the other domain's handshake reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sync.hold_*", "u_ring.u_status_sync.hold_*"]
reason = "held data without reset, loaded only at an edge that sends a request with the sending half out of reset, stable until the acknowledge returns; the receiving half takes a request one stage after its synchronizer, so its own reset drops a request that a reset made"

# structure

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the other, transparent only while that clock is low"

# SRAM pins

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell meets; the constraints' 0.75 ns limit holds there instead"

# ECO budget
# The ninth base holds 143,224 counted instances: every instance of the final DEF of revision A except taps, fill,
# decap and antenna diodes, with the clock tree and the 13 SRAMs included. Added or resized cells may reach 3% of that
# count and moved cells 5%.

[[goal]]
figure = "eco_added_resized_pct"
value = "100.0 * (cells_added + cells_resized) / 143224"
max = 3.0

[[goal]]
figure = "eco_moved_pct"
value = "100.0 * cells_moved / 143224"
max = 5.0
