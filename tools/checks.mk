# included after flow.mk, whose netlist, library and thread settings it reads
CHECKS_MK_GOAL := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks
POPPY ?= poppy
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(sort $(wildcard tb/models/*.v))

# netlist of a layout database, the routed one after its slew repair unless LAYOUT_DB names another
LAYOUT_DB ?= $(ECO_DIR)/eco.odb
LAYOUT_NETLIST_DIR ?= $(CHECKS_DIR)/layout

$(LAYOUT_NETLIST_DIR)/okara_eq.v: $(LAYOUT_DB) tools/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$< NETLIST_FILE=$@.new $(LAYPNR) -exit -no_init -threads $(THREADS) tools/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }
	mv $@.new $@

# scan shift: chains traced in the netlist, then flushed in shift mode
# The flops get one unit of delay, so that data launched on a clock reached through fewer buffers or gates
# cannot race a capture behind more of them in zero-delay simulation.
SCAN_NETLIST ?= $(LAYOUT_NETLIST_DIR)/okara_eq.v
SCAN_DIR ?= $(CHECKS_DIR)/scan_shift

.PHONY: scan-shift
scan-shift: $(SCAN_NETLIST)
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/chains.txt
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --liberty $(SLOW_LIB) --chains $(SCAN_DIR)/chains.txt \
	  > $(SCAN_DIR)/chains.rpt; status=$$?; cat $(SCAN_DIR)/chains.rpt; exit $$status
	$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY=#1 -nospecify $(CELL_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	  --top scan_shift_tb --seed 1 --build-threads $(THREADS) --threads $(THREADS) \
	  +chains=$(SCAN_DIR)/chains.txt > $(SCAN_DIR)/sim.log 2>&1; status=$$?; \
	  grep -e '^chain [0-9]*:' -e 'SCAN PASS' -e 'SCAN FAIL' $(SCAN_DIR)/sim.log; \
	  [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log || { tail -5 $(SCAN_DIR)/sim.log; exit 1; }

# four-state reset check of the RTL, idle and one burst
XCHECK_SOURCES ?= $(RTL_SOURCES)
XCHECK_DIR ?= $(CHECKS_DIR)/xcheck

.PHONY: xcheck
xcheck:
	mkdir -p $(XCHECK_DIR)
	$(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS) $(XCHECK_SOURCES) tb/xcheck_tb.sv --top xcheck_tb --seed 1 \
	  --build-threads $(THREADS) --threads $(THREADS) > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	  grep -v -e 'warning' -e '^ *$$' $(XCHECK_DIR)/sim.log | tail -12; \
	  [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

# testbench runs from drawn start states of the block
# The gmsk and saturate runs are left out for their length, two minutes each in poppy; their case sets repeat
# bursts of the kinds that the listed runs start with.
POWERUP_DIR ?= $(CHECKS_DIR)/powerup
POWERUP_RUNS ?= '+test=workload' '+test=idle' '+test=paced' '+test=mixed +seed=1' '+test=truncated' \
	'+test=backpressure +seed=2' '+test=ring' '+test=reset_core' '+test=reset_ring' '+test=reset_both +seed=1'

.PHONY: powerup
powerup:
	POWERUP_BUILD=$(abspath $(POWERUP_DIR)) POWERUP_THREADS=$(THREADS) tools/run_powerup.sh $(POWERUP_RUNS)

# unit testbenches of tb/unit, at each direction and lane count that a bench takes
UNIT_DIR ?= $(CHECKS_DIR)/unit

.PHONY: unit
unit:
	UNIT_BUILD=$(abspath $(UNIT_DIR)) UNIT_THREADS=$(THREADS) tools/run_unit.sh

# equivalence of the synthesized netlist, and of the layout's with scan held off, to the RTL
EQ_NETLIST ?= $(SYNTH_DIR)/okara_eq.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET_S ?= 1800
EQ_ENV = EQ_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' EQ_SOURCES='$(RTL_SOURCES)' EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S)

.PHONY: equivalence equivalence-layout
equivalence: $(EQ_NETLIST) $(SRAM_LIBS)
	$(EQ_ENV) tools/eqcheck.sh $(CHECKS_DIR)/eqcheck $(EQ_NETLIST) $(EQ_STAGES)

equivalence-layout: $(LAYOUT_NETLIST_DIR)/okara_eq.v $(SRAM_LIBS)
	$(EQ_ENV) tools/eqcheck.sh $(CHECKS_DIR)/eqcheck_layout $< $(EQ_STAGES) scan

# idle-to-full-load ratio of standard-cell power, from the routed netlist and database at the typical corner
# The flops get one unit of delay, as in the scan shift, and the gates none, so glitches are not counted. The idle
# window starts at 2,000 ns, once both resets and the configuration resend are over, and runs to the end of the run. The
# workload window holds five whole burst intervals at 16 lanes and 10 ns, from the first beat of burst 3 to that of
# burst 8, when both engines are busy throughout. The run stops at the window's end, so a design that finishes
# sooner fails here and needs its own window.
POWER_NETLIST ?= $(FINAL_DIR)/final.v
POWER_DB ?= $(FINAL_DIR)/final.odb
POWER_DIR ?= $(CHECKS_DIR)/power
POWER_IDLE_FROM_PS ?= 2000000
POWER_WORKLOAD_FROM_PS ?= 26280000
POWER_WORKLOAD_TO_PS ?= 134330000
POWER_PLUSARGS ?=
POWER_SIM = $(POPPY) sim -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify $(CELL_MODELS) $(POWER_NETLIST) tb/okara_eq_tb.sv \
	--top okara_eq_tb --seed 1 --build-threads $(THREADS) --threads $(THREADS) --activity-scope okara_eq_tb.dut \
	--status $(@D)/status.txt --status-ended

$(POWER_DIR)/idle/activity.saif: $(POWER_NETLIST) $(CELL_MODELS) tb/okara_eq_tb.sv
	mkdir -p $(@D)
	rm -f $@ $(@D)/status.txt
	$(POWER_SIM) +test=idle $(POWER_PLUSARGS) --activity $@ --activity-from $(POWER_IDLE_FROM_PS) > $(@D)/sim.log 2>&1; status=$$?; \
	  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(@D)/sim.log && [ -s $@ ] \
	  || { grep -v warning $(@D)/sim.log | tail -5; cat $(@D)/status.txt; rm -f $@; exit 1; }

$(POWER_DIR)/workload/activity.saif: $(POWER_NETLIST) $(CELL_MODELS) tb/okara_eq_tb.sv
	mkdir -p $(@D)
	rm -f $@ $(@D)/status.txt
	$(POWER_SIM) +test=workload $(POWER_PLUSARGS) --activity $@ --activity-from $(POWER_WORKLOAD_FROM_PS) -timeout $(POWER_WORKLOAD_TO_PS) \
	  > $(@D)/sim.log 2>&1; \
	  grep -q '^timeout $(POWER_WORKLOAD_TO_PS)$$' $(@D)/status.txt && ! grep -q 'BENCH FAIL' $(@D)/sim.log && [ -s $@ ] \
	  || { grep -v warning $(@D)/sim.log | tail -5; cat $(@D)/status.txt; rm -f $@; exit 1; }

$(POWER_DIR)/%/pins.saif: $(POWER_DIR)/%/activity.saif scripts/saif_pins.py
	python3 scripts/saif_pins.py $(POWER_NETLIST) $< --scope okara_eq_tb.dut --output $@.new
	mv $@.new $@

$(POWER_DIR)/%/power.rpt: $(POWER_DIR)/%/pins.saif $(POWER_DB) flow/power_ratio.tcl $(SDC_FILE) $(SRAM_LIBS)
	RUN=$* TYPICAL_LIBS='$(TYPICAL_LIB) $(SRAM_LIBS)' ODB_FILE=$(POWER_DB) SPEF_FILE=$(@D)/final.spef \
	  SDC_FILE=$(SDC_FILE) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd EXTRACTION_RULES=$(call RCX_RULES,nom) \
	  ACTIVITY_FILE=$< ACTIVITY_SCOPE=okara_eq_tb/dut \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/power_ratio.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PRECIOUS: $(POWER_DIR)/%/pins.saif

.PHONY: power-ratio
power-ratio: $(POWER_DIR)/idle/power.rpt $(POWER_DIR)/workload/power.rpt
	python3 scripts/check_power_ratio.py $^

.DEFAULT_GOAL := $(CHECKS_MK_GOAL)
