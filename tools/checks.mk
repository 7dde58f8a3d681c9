# included after flow.mk, whose netlist, library and thread settings it reads
CHECKS_MK_GOAL := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks
POPPY ?= poppy
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(sort $(wildcard tb/models/*.v))

# netlist of a layout database, the routed one unless LAYOUT_DB names another
LAYOUT_DB ?= $(ROUTE_DIR)/route.odb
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

# equivalence of the synthesized netlist, and of the layout's with scan held off, to the RTL
EQ_NETLIST ?= $(SYNTH_DIR)/okara_eq.v
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_BUDGET_S ?= 1800
EQ_ENV = EQ_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' EQ_SOURCES='$(RTL_SOURCES)' EQ_THREADS=$(THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S)

.PHONY: eqcheck eqcheck-layout
eqcheck: $(EQ_NETLIST) $(SRAM_LIBS)
	$(EQ_ENV) tools/eqcheck.sh $(CHECKS_DIR)/eqcheck $(EQ_NETLIST) $(EQ_STAGES)

eqcheck-layout: $(LAYOUT_NETLIST_DIR)/okara_eq.v $(SRAM_LIBS)
	$(EQ_ENV) tools/eqcheck.sh $(CHECKS_DIR)/eqcheck_layout $< $(EQ_STAGES) scan

.DEFAULT_GOAL := $(CHECKS_MK_GOAL)
