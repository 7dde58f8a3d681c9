# revision B: ECO rounds on the routed revision A database, timed at 9.615 ns
ECO_B_DIR ?= build/eco_b
ECO_B_PERIOD := 9.615
ECO_B_CONFIG := signoff/okara_eq_b.toml
# sign-off timing of the base at the revision B period, whose parasitics the first round reads
ECO_B_BASE_TIMING ?= build/signoff_b_timing
ECO_B_BASE_SPEF := $(ECO_B_BASE_TIMING)/parasitics/ss_100C_1v60.spef $(ECO_B_BASE_TIMING)/parasitics/ff_n40C_1v95.spef
ECO_B_ROUND1 := $(ECO_B_DIR)/round1
# the last round, which the hand-off of revision B reads
ECO_B_FINAL_DIR := $(ECO_B_ROUND1)
ECO_B_VARIANT := $(BUILD_NAME)_eco_b_round1
ECO_B_RESULTS := $(ORFS_HOME)/results/sky130hd/okara_eq/$(ECO_B_VARIANT)
ECO_B_SETUP_MARGIN ?= 0.15
# The rounds run on a fixed thread count, the one that made and recorded round 1, because the repair's choices can
# change with the count and the sign-off record of revision B holds the round's exact changes.
ECO_B_THREADS := 4
ECO_B_HOLD_MARGIN ?= 0.05

# The sign-off command exits non-zero when timing fails, which is expected of the base at the new period, so only the
# missing parasitics stop the rule.
$(ECO_B_BASE_SPEF) &: $(FINAL_DIR)/final.def $(SDC_FILE)
	$(SIGNOFF) run $(ECO_B_CONFIG) -D layout=$(FINAL_DIR) --only timing --out $(ECO_B_BASE_TIMING) -j $(THREADS) \
	  > $(ECO_B_BASE_TIMING).log 2>&1; tail -3 $(ECO_B_BASE_TIMING).log
	test -s $(ECO_B_BASE_TIMING)/parasitics/ss_100C_1v60.spef && test -s $(ECO_B_BASE_TIMING)/parasitics/ff_n40C_1v95.spef

.PHONY: eco-b-base-timing
eco-b-base-timing: $(ECO_B_BASE_SPEF)

# round 1: setup repair by sizes, pin swaps and buffers on the slew-repaired routed base
$(ECO_B_ROUND1)/final.def: eco/round1_setup.tcl $(ECO_DIR)/eco.odb $(ECO_B_BASE_SPEF) $(SDC_FILE) flow/region_members.tcl
	mkdir -p $(@D)
	MODE=func CORE_PERIOD=$(ECO_B_PERIOD) ODB_FILE=$(ECO_DIR)/eco.odb SDC_FILE=$(SDC_FILE) OUT_DIR=$(@D) \
	  SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' FAST_LIBS='$(FAST_LIB) $(SRAM_LIBS)' \
	  SLOW_SPEF=$(word 1,$(ECO_B_BASE_SPEF)) FAST_SPEF=$(word 2,$(ECO_B_BASE_SPEF)) \
	  SETUP_MARGIN=$(ECO_B_SETUP_MARGIN) HOLD_MARGIN=$(ECO_B_HOLD_MARGIN) DONT_USE='$(LATE_DONT_USE)' \
	  FILL_CELLS='$(shell sed -n 's/^export ECO_FILL_CELLS = //p' flow/config.mk)' \
	  REGION_MEMBERS_TCL=flow/region_members.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(LAYPNR) -exit -no_init -threads $(ECO_B_THREADS) eco/round1_setup.tcl > $(@D)/round.log 2>&1 \
	  || { tail -40 $(@D)/round.log; exit 1; }
	grep '^round:' $(@D)/round.log

# GDS of the round, merged by KLayout in a flow variant of its own
$(ECO_B_ROUND1)/okara_eq.gds: $(ECO_B_ROUND1)/final.def
	mkdir -p $(ECO_B_RESULTS) $(ORFS_HOME)/logs/sky130hd/okara_eq/$(ECO_B_VARIANT)
	cp $(ECO_B_ROUND1)/final.odb $(ECO_B_RESULTS)/6_final.odb
	cp $(ECO_B_ROUND1)/final.def $(ECO_B_RESULTS)/6_final.def
	$(ORFS_LATE_MAKE) FLOW_VARIANT=$(ECO_B_VARIANT) do-gds > $(ECO_B_ROUND1)/gds.log 2>&1 \
	  || { tail -40 $(ECO_B_ROUND1)/gds.log; exit 1; }
	cp $(ECO_B_RESULTS)/6_final.gds $@

.PHONY: eco-b
eco-b: $(ECO_B_ROUND1)/final.def $(ECO_B_ROUND1)/okara_eq.gds

# own checks of the round: change counts, supply wiring, equivalence, and sign-off timing of its layout
.PHONY: eco-b-changes eco-b-grid eco-b-equivalence eco-b-equivalence-base eco-b-timing
eco-b-changes: $(ECO_B_ROUND1)/final.def
	python3 scripts/eco_changes.py $(FINAL_DIR)/final.def $< --list $(ECO_B_ROUND1)/changes.txt

eco-b-grid: $(ECO_B_ROUND1)/final.def
	python3 scripts/check_supply_wires.py $(FINAL_DIR)/final.def $<

ECO_B_NETLIST := $(ECO_B_ROUND1)/netlist/okara_eq.v

$(ECO_B_NETLIST): $(ECO_B_ROUND1)/final.def tools/write_netlist.tcl
	mkdir -p $(@D)
	ODB_FILE=$(ECO_B_ROUND1)/final.odb NETLIST_FILE=$@.new $(LAYPNR) -exit -no_init -threads $(THREADS) \
	  tools/write_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -5 $(@D)/netlist.log; exit 1; }
	mv $@.new $@

# the round against the RTL, and against the base's layout netlist, both with scan held off
eco-b-equivalence: $(ECO_B_NETLIST) $(SRAM_LIBS)
	$(EQ_ENV) tools/eqcheck.sh $(ECO_B_ROUND1)/eqcheck_rtl $< $(EQ_STAGES) scan

eco-b-equivalence-base: $(ECO_B_NETLIST) $(LAYOUT_NETLIST_DIR)/okara_eq.v $(SRAM_LIBS)
	EQ_GOLDEN=$(LAYOUT_NETLIST_DIR)/okara_eq.v $(EQ_ENV) tools/eqcheck.sh $(ECO_B_ROUND1)/eqcheck_base $< $(EQ_STAGES) scan

eco-b-timing: $(ECO_B_ROUND1)/final.def
	$(SIGNOFF) run $(ECO_B_CONFIG) --only timing,electrical --out $(ECO_B_ROUND1)/signoff_timing -j $(THREADS)

# the project's own checks of the last round, in a folder of their own
CHECKS_B_DIR ?= build/checks_b

.PHONY: eco-b-scan-shift eco-b-power-ratio eco-b-clocks
eco-b-scan-shift: $(ECO_B_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_B_NETLIST) SCAN_DIR=$(CHECKS_B_DIR)/scan_shift

# The windows hold the same bursts as at 10 ns, from one period before the first beat of burst 3 to one period before
# that of burst 8. At 9.615 ns these beats come at 25,297.065 ns and 129,187.140 ns, which is not the 10 ns time
# scaled, because the reset and the ring configuration ahead of the bursts run on the ring clock.
eco-b-power-ratio: $(ECO_B_FINAL_DIR)/final.def
	CORE_PERIOD=$(ECO_B_PERIOD) $(MAKE) --no-print-directory power-ratio \
	  POWER_NETLIST=$(ECO_B_FINAL_DIR)/final.v POWER_DB=$(ECO_B_FINAL_DIR)/final.odb POWER_DIR=$(CHECKS_B_DIR)/power \
	  POWER_PLUSARGS=+period_ns=$(ECO_B_PERIOD) POWER_WORKLOAD_FROM_PS=25287450 POWER_WORKLOAD_TO_PS=129177525

eco-b-clocks: $(ECO_B_FINAL_DIR)/final.def
	CORE_PERIOD=$(ECO_B_PERIOD) $(MAKE) --no-print-directory clock-report out-budget-b reset-paths \
	  CLOCK_DB=$(ECO_B_FINAL_DIR)/final.odb CLOCK_REPORT_DIR=$(CHECKS_B_DIR)/clocks
