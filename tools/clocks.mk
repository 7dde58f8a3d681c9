# included after flow.mk, whose libraries, router and thread settings it reads
CLOCKS_MK_GOAL := $(.DEFAULT_GOAL)

# The checks' own LAYOUT_DB defaults to the placed database, so a LAYOUT_DB given on the command line or in the
# environment is taken here and the final database otherwise.
CLOCK_DB ?= $(if $(filter command line environment,$(origin LAYOUT_DB)),$(LAYOUT_DB),$(FINAL_DIR)/final.odb)
CLOCK_REPORT_DIR ?= build/checks/clocks
PERIOD_B ?= 9.615
# extraction on a routed database; placement or global_routing on an earlier one, such as the clock tree's
PORT_PARASITICS ?= extraction
EGRESS_PORT_COUNT ?= 52
CLOCK_TIMING_ENV = ODB_FILE=$(CLOCK_DB) SDC_FILE=$(SDC_FILE) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' FAST_LIBS='$(FAST_LIB) $(SRAM_LIBS)'

# clock tree report, one corner a session
$(CLOCK_REPORT_DIR)/clock_%.rpt: $(CLOCK_DB) flow/clock_report.tcl $(SDC_FILE) $(SRAM_LIBS)
	mkdir -p $(@D)
	$(CLOCK_TIMING_ENV) CORNER=$* MODE=func SPEF_FILE=$(@D)/clock_$*.spef \
	  EXTRACTION_RULES=$(call RCX_RULES,$(if $(filter slow,$*),max,min)) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/clock_report.tcl > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: clock-report
clock-report: $(CLOCK_REPORT_DIR)/clock_slow.rpt $(CLOCK_REPORT_DIR)/clock_fast.rpt

# egress ports at the revision B period
$(CLOCK_REPORT_DIR)/ports_b.rpt: $(CLOCK_DB) flow/port_timing.tcl $(SDC_FILE) $(SRAM_LIBS)
	mkdir -p $(@D)
	$(CLOCK_TIMING_ENV) CORNER=slow MODE=func CORE_PERIOD=$(PERIOD_B) PARASITICS=$(PORT_PARASITICS) \
	  EXTRACTION_RULES=$(call RCX_RULES,max) \
	  SPEF_FILE=$(@D)/ports_b.spef \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/port_timing.tcl > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: out-budget-b
out-budget-b: $(CLOCK_REPORT_DIR)/ports_b.rpt
	python3 scripts/check_port_slack.py $< --period $(PERIOD_B) --prefix out_ --count $(EGRESS_PORT_COUNT)

# reset paths into the other domain's synchronizers, with clear arcs timed, on the clock report's slow extraction
$(CLOCK_REPORT_DIR)/reset_paths.rpt: $(CLOCK_REPORT_DIR)/clock_slow.rpt flow/reset_paths.tcl $(SDC_FILE) $(SRAM_LIBS)
	$(CLOCK_TIMING_ENV) CORNER=slow MODE=func SPEF_FILE=$(@D)/clock_slow.spef \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/reset_paths.tcl > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: reset-paths
reset-paths: $(CLOCK_REPORT_DIR)/reset_paths.rpt
	python3 scripts/check_reset_paths.py $<

.DEFAULT_GOAL := $(CLOCKS_MK_GOAL)
