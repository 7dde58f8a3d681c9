export DESIGN_NAME = okara_eq
export DESIGN_NICKNAME = okara_eq
export PLATFORM = sky130hd

# design
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/okara_eq.sdc

# corners
# The SRAMs have a typical view only, which stands in at both corners. Their copies under the build folder drop the
# kit's 0.04 ns slew limit on address and mask pins.
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export ADDITIONAL_LIBS = $(SRAM_LIB_COPIES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	$(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
	$(SRAM_DIR)/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB_COPIES)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB_COPIES)

# enable flops have a slower scan twin than a mux ahead of a plain flop
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# synthesis
# the netlist comes from the project's synthesis step (SYNTH_NETLIST_FILES on the command line)

# floorplan
export FOOTPRINT_TCL = flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/macro_placement.tcl
# the pins are placed by the macros, so after them
export POST_MACRO_PLACE_TCL = flow/io_pins.tcl
export PDN_TCL = flow/pdn.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MAX_ROUTING_LAYER = met4
# The flow makes a first outline before its hook runs, and flow/floorplan.tcl then sets the real one from the
# netlist, so this utilization only lets the first step run.
export CORE_UTILIZATION = 40
export CORE_ASPECT_RATIO = 0.714

# placement
# Pins are placed with the floorplan, so the placer's pass without pins is skipped, and the chains are stitched after
# the placement with pins. The same hook builds the reset trees.
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
# The timing-driven placer packs the setup-critical trellis logic up to the target density, and the repairs after it
# add their buffers and larger cells there. With 0.55 the forward trellis region's densest cluster left 14 gcell edges
# over after global routing, and 9 with 0.52, on the same netlist and floorplan (runs/route_global_congestion.rst).
export PLACE_DENSITY = 0.52
# Each trellis's compare-select networks are placed with two empty sites beside each cell, so that they spread over
# the area that their wiring needs; without it their box left 21 gcell edges over after global routing
# (runs/route_global_congestion.rst, runs 16 to 20).
export PRE_GLOBAL_PLACE_TCL = flow/compare_select_room.tcl
export COMPARE_SELECT_PAD = 2
# Cells that lie in a region join its group before legalizing, and the nets that legalizing stretched are repaired
# after it.
export PRE_DETAIL_PLACE_TCL = flow/region_members.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# clock tree
# The unit clock gates are placed before the tree is built. Timing is repaired after it, once the constraints are read
# again so that port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = flow/clock_gates.tcl
export POST_CTS_TCL = flow/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Unit gates whose port registers' mean clock arrival lies more than this many ns before the core clock's mean get
# clock buffers of this kind ahead of their clock pins, up to this many (flow/clock_tree.tcl).
export PORT_CLOCK_GAP = 0.1
export PORT_CLOCK_BUFFER = sky130_fd_sc_hd__clkbuf_2
export PORT_CLOCK_BUFFERS = 4
export CLOCK_TREE_SDC_FILE = $(SDC_FILE)
# The floorplan's and placement's repairs read SETUP_SLACK_MARGIN, HOLD_SLACK_MARGIN and SLEW_MARGIN as well, so the
# margins of the later stages have names of their own and the hooks hand them on. The setup margin is kept for the
# later, shorter period.
export LATE_SETUP_MARGIN = 0.4
export LATE_HOLD_MARGIN = 0.15
# Slew and load are repaired with 30% in hand, because the extraction of the sign-off corners gives more capacitance
# than the flow's estimate. With 20%, two gates that repair had put ahead of large inverters reached 0.82 ns of slew at
# the slow corner after routing, against the 0.75 ns limit.
export LATE_SLEW_MARGIN = 30

# global route
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antennas.tcl
# antennas are repaired in the hook above, with a margin on the ratio
export SKIP_ANTENNA_REPAIR = 1

# slew repair on the routed database
# Nets over the slow corner's slew limit less this margin, after extraction, get a buffer halfway to their loads.
export ECO_SLEW_MARGIN = 10
export ECO_BUFFER = sky130_fd_sc_hd__buf_8
export ECO_FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
# Hold is then timed on the routed database in each mode at the typical, fast and slow corners, one a session as
# sign-off times them, and endpoints under this margin in ns get delay. The margin covers the 20 ps by which the
# flow's extraction and sign-off's may differ (runs/timing_correlation.rst).
export ECO_HOLD_MARGIN = 0.03

# finishing
# the flow's own drop report, on the grid's net names
export PWR_NETS_VOLTAGES = VPWR 1.8
export GND_NETS_VOLTAGES = VGND 0.0
