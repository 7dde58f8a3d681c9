# an include leaves the including Makefile's default goal alone
FLOW_MK_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# the flow's own make reads the kit's location from the environment
export PDK_ROOT
THREADS ?= 6
FLOW_DIR ?= build/flow
LANES ?=

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
SIGNOFF ?= signoff
TOOL_VERSIONS = $(shell $(GATESYN) --version; $(LAYPNR) -version)

# a LANES given on the command line builds apart from the default netlist
BUILD_NAME := $(if $(LANES),lanes$(LANES),base)
SYNTH_DIR := $(FLOW_DIR)/synth$(if $(LANES),_$(BUILD_NAME))
ORFS_HOME := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_HOME)/results/sky130hd/okara_eq/$(BUILD_NAME)
FLOORPLAN_DIR := $(FLOW_DIR)/floorplan$(if $(LANES),_$(BUILD_NAME))
PLACE_DIR := $(FLOW_DIR)/place$(if $(LANES),_$(BUILD_NAME))
EARLY_DIR ?= build/signoff_early

# kit views
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SLOW_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SRAM_LEFS := $(SRAM_NAMES:%=$(SRAM_DIR)/lef/%.lef)
SRAM_LIBS := $(SRAM_NAMES:%=$(FLOW_DIR)/lib/%_TT_1p8V_25C.lib)
# the kit's extraction rules: max for the slow corner, nom for the typical and min for the fast
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(1).calibre

# The SRAM views limit address and mask slew to 0.04 ns, which no cell meets and which stops repair at the slow
# corner. The run-time copies drop it, and the constraints' slew limit for the whole design binds those pins instead.
$(FLOW_DIR)/lib/%.lib: $(SRAM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# synthesis
RTL_SOURCES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/okara_eq.sdc
# Scan flops and lockup latches come with the scan hooks, and enable flops are left out because their scan twin
# (sedfxtp) is slower than a mux ahead of sdfxtp. Delay cells are kept for hold repair.
SYNTH_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* \
	sky130_fd_sc_hd__edf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlygate* \
	sky130_fd_sc_hd__clkdly*
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)
SYNTH_INPUTS := $(RTL_SOURCES) $(SDC_FILE) tools/synth.tcl $(SLOW_LIB) $(SRAM_LIBS) $(SYNTH_LEFS)

# the flow settings that a stage reads: flow/config.mk up to the section of the first later stage, so that an edit of
# a later stage's settings leaves the earlier stages alone
define settings_before
	@mkdir -p $(@D)
	@sed '/^# $(1)$$/,$$d' flow/config.mk > $(@D)/settings.mk
endef

# content of a stage's inputs: the stamp changes only when they do, so make reruns a stage on an edit and not on a touch
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: FORCE
FORCE:

$(SYNTH_DIR)/inputs.sha: FORCE $(SRAM_LIBS)
	$(call content_stamp,$(TOOL_VERSIONS) $(LANES) $(SYNTH_DONT_USE),$(SYNTH_INPUTS))

$(SYNTH_DIR)/okara_eq.v: $(SYNTH_DIR)/inputs.sha $(SRAM_LIBS)
	mkdir -p $(@D)
	SYNTH_THREADS=$(THREADS) SYNTH_OUT=$(SYNTH_DIR) SYNTH_TOP=okara_eq \
	SYNTH_SOURCES='$(RTL_SOURCES)' SYNTH_PARAMETERS='$(if $(LANES),LANES=$(LANES))' \
	SYNTH_SLOW_LIB=$(SLOW_LIB) SYNTH_MACRO_LIBS='$(SRAM_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_SDC=$(SDC_FILE) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	$(GATESYN) counts --lib $(SLOW_LIB) --macro-lib $(word 1,$(SRAM_LIBS)) --macro-lib $(word 2,$(SRAM_LIBS)) \
	  --top okara_eq -o $(SYNTH_DIR)/cell_counts.txt $@ >> $(SYNTH_DIR)/synth.log 2>&1
	awk -f tools/cells_by_unit.awk $@ > $(SYNTH_DIR)/cells_by_unit.txt
	@cat $(SYNTH_DIR)/cells_by_unit.txt

.PHONY: synth
synth: $(SYNTH_DIR)/okara_eq.v

# floorplan and placement
# ORFS checks its stages by time alone, so its do- targets are called behind stamps of content.
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=$(BUILD_NAME) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_DIR)/okara_eq.v SRAM_LIB_COPIES='$(SRAM_LIBS)'
ODB_TO_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit -no_init -threads $(THREADS) $(FLOW_HOME)/scripts/write_def.tcl
FLOORPLAN_HOOKS := $(wildcard flow/floorplan.tcl flow/macro_placement.tcl flow/io_pins.tcl flow/pdn.tcl \
	flow/scan_replace.tcl)

$(FLOORPLAN_DIR)/inputs.sha: FORCE $(SYNTH_DIR)/okara_eq.v
	$(call settings_before,clock tree)
	$(call content_stamp,$(TOOL_VERSIONS) $(FLOORPLAN_HOOKS),$(SYNTH_DIR)/okara_eq.v $(SDC_FILE) $(@D)/settings.mk \
	  $(FLOORPLAN_HOOKS) $(SRAM_LIBS) $(SRAM_LEFS))

$(FLOORPLAN_DIR)/floorplan.def: $(FLOORPLAN_DIR)/inputs.sha $(SYNTH_DIR)/okara_eq.v
	mkdir -p $(@D)
	$(ORFS_MAKE) do-yosys-canonicalize do-yosys do-1_synth do-floorplan > $(@D)/floorplan.log 2>&1 \
	  || { tail -40 $(@D)/floorplan.log; exit 1; }
	cp $(ORFS_RESULTS)/2_floorplan.odb $(@D)/floorplan.odb
	$(call ODB_TO_DEF,$(@D)/floorplan.odb,$@) > $(@D)/def.log 2>&1

.PHONY: floorplan
floorplan: $(FLOORPLAN_DIR)/floorplan.def

# the placement hooks: the scan stitch sources the reset trees, and the detailed placement hooks join cells to their
# regions and repair the nets that legalizing stretched
PLACE_HOOKS := $(wildcard flow/compare_select_room.tcl flow/scan_stitch.tcl flow/reset_tree.tcl flow/region_members.tcl \
	flow/place_repair.tcl)
$(PLACE_DIR)/inputs.sha: FORCE $(FLOORPLAN_DIR)/inputs.sha
	$(call settings_before,clock tree)
	$(call content_stamp,$(TOOL_VERSIONS) $(PLACE_HOOKS),$(FLOORPLAN_DIR)/inputs.sha $(@D)/settings.mk $(PLACE_HOOKS))

$(PLACE_DIR)/placed.def: $(PLACE_DIR)/inputs.sha $(FLOORPLAN_DIR)/floorplan.def
	mkdir -p $(@D)
	$(ORFS_MAKE) do-place > $(@D)/place.log 2>&1 || { tail -40 $(@D)/place.log; exit 1; }
	cp $(ORFS_RESULTS)/3_place.odb $(@D)/placed.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(@D)/placed.sdc
	$(call ODB_TO_DEF,$(@D)/placed.odb,$@) > $(@D)/def.log 2>&1

$(PLACE_DIR)/timing.rpt: $(PLACE_DIR)/placed.def flow/placed_timing.tcl $(SDC_FILE)
	ODB_FILE=$(@D)/placed.odb SDC_FILE=$(SDC_FILE) SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/placed_timing.tcl > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: place
place: $(PLACE_DIR)/placed.def $(PLACE_DIR)/timing.rpt

# early sign-off of the constraints and taps on the placed layout
.PHONY: early
early: $(PLACE_DIR)/placed.def
	$(SIGNOFF) run signoff/okara_eq.toml --early $< --out $(EARLY_DIR) -j $(THREADS)

# clock tree, routing and finishing
# These stages run in a flow variant of their own, each from a copy of the database that the stage before saved, so
# that a new placement never changes the database under a running stage.
LATE_VARIANT := $(BUILD_NAME)_route
LATE_RESULTS := $(ORFS_HOME)/results/sky130hd/okara_eq/$(LATE_VARIANT)
LATE_REPORTS := $(ORFS_HOME)/reports/sky130hd/okara_eq/$(LATE_VARIANT)
CTS_DIR := $(FLOW_DIR)/cts$(if $(LANES),_$(BUILD_NAME))
GRT_DIR := $(FLOW_DIR)/grt$(if $(LANES),_$(BUILD_NAME))
ROUTE_DIR := $(FLOW_DIR)/route$(if $(LANES),_$(BUILD_NAME))
FINAL_DIR := $(FLOW_DIR)/final$(if $(LANES),_$(BUILD_NAME))
RESULTS_DIR := $(FLOW_DIR)/results$(if $(LANES),_$(BUILD_NAME))

# The tree builder spends skew on data paths unless a bound is given. Its own slew aim at the leaves left thousands
# of register clock pins above 150 ps at the typical corner after routing, so the aim at the slow corner is set to
# what the typical limit allows.
CTS_ARGS := -sink_clustering_enable -repair_clock_nets -max_skew 0.3 -max_slew 0.15

# The kit's SRAM views give their input pins no gate area, so nets into them pass the antenna check at any length.
# The run-time copies add 0.06 um2 to each input pin.
SRAM_ANTENNA_LEFS := $(SRAM_NAMES:%=$(FLOW_DIR)/lef/%.lef)

$(FLOW_DIR)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	mkdir -p $(@D)
	sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@.new
	test $$(grep -c ANTENNAGATEAREA $@.new) -eq $$(grep -c 'DIRECTION INPUT' $<)
	mv $@.new $@

ORFS_LATE_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=$(LATE_VARIANT) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_DIR)/okara_eq.v SRAM_LIB_COPIES='$(SRAM_LIBS)' \
	SRAM_ANTENNA_LEFS='$(SRAM_ANTENNA_LEFS)' CTS_ARGS='$(CTS_ARGS)'
# each corner in a session of its own, as sign-off times them
STAGE_TIMING = for corner in slow fast; do \
	  rules=$(call RCX_RULES,max); [ $$corner = fast ] && rules=$(call RCX_RULES,min); \
	  STAGE=$(1) ODB_FILE=$(2) SDC_FILE=$(SDC_FILE) PARASITICS=$(3) CORNER=$$corner SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' \
	  EXTRACTION_RULES=$$rules \
	  FAST_LIBS='$(FAST_LIB) $(SRAM_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/stage_timing.tcl || exit 1; done
# copies a stage's database into the flow variant under the names that the next stage reads
SEED_STAGE = mkdir -p $(LATE_RESULTS) && cp $(1).odb $(LATE_RESULTS)/$(2).odb && cp $(1).sdc $(LATE_RESULTS)/$(2).sdc
CLOCK_TREE_HOOKS := flow/clock_gates.tcl flow/clock_tree.tcl flow/shift_hold.tcl
# the shift-mode hold repair runs in a session of its own, with the flow's hold margin and the platform's barred cells
LATE_HOLD_MARGIN := $(shell sed -n 's/^export LATE_HOLD_MARGIN = //p' flow/config.mk)
LATE_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf*
GLOBAL_ROUTE_HOOKS := flow/global_route.tcl flow/antennas.tcl

# clock tree
$(CTS_DIR)/inputs.sha: FORCE $(PLACE_DIR)/inputs.sha
	$(call settings_before,global route)
	$(call content_stamp,$(TOOL_VERSIONS) $(CTS_ARGS),$(PLACE_DIR)/inputs.sha $(@D)/settings.mk $(CLOCK_TREE_HOOKS))

$(CTS_DIR)/cts.def: $(CTS_DIR)/inputs.sha $(PLACE_DIR)/placed.def
	$(call SEED_STAGE,$(PLACE_DIR)/placed,3_place)
	$(ORFS_LATE_MAKE) do-cts > $(@D)/cts.log 2>&1 || { tail -40 $(@D)/cts.log; exit 1; }
	ODB_FILE=$(LATE_RESULTS)/4_cts.odb SDC_FILE=$(SDC_FILE) SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' \
	  FAST_LIBS='$(FAST_LIB) $(SRAM_LIBS)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  DONT_USE='$(LATE_DONT_USE)' HOLD_MARGIN=$(LATE_HOLD_MARGIN) \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/shift_hold.tcl > $(@D)/shift_hold.log 2>&1 \
	  || { tail -40 $(@D)/shift_hold.log; exit 1; }
	cp $(LATE_RESULTS)/4_cts.odb $(@D)/cts.odb
	cp $(LATE_RESULTS)/4_cts.sdc $(@D)/cts.sdc
	$(call ODB_TO_DEF,$(@D)/cts.odb,$@) > $(@D)/def.log 2>&1

$(CTS_DIR)/timing.rpt: $(CTS_DIR)/cts.def flow/stage_timing.tcl
	$(call STAGE_TIMING,cts,$(@D)/cts.odb,placement) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: cts
cts: $(CTS_DIR)/cts.def $(CTS_DIR)/timing.rpt

# global route, with timing repair and antenna repair
$(GRT_DIR)/inputs.sha: FORCE $(CTS_DIR)/inputs.sha $(SRAM_ANTENNA_LEFS)
	$(call settings_before,detailed route)
	$(call content_stamp,$(TOOL_VERSIONS),$(CTS_DIR)/inputs.sha $(@D)/settings.mk $(GLOBAL_ROUTE_HOOKS) \
	  $(SRAM_ANTENNA_LEFS))

$(GRT_DIR)/grt.def: $(GRT_DIR)/inputs.sha $(CTS_DIR)/cts.def
	$(call SEED_STAGE,$(CTS_DIR)/cts,4_cts)
	rm -f $(LATE_REPORTS)/congestion*.rpt $(@D)/congestion*.rpt $(@D)/overflow.txt $(@D)/stale_reports.txt
	$(ORFS_LATE_MAKE) do-5_1_grt > $(@D)/grt.log 2>&1 || { tail -40 $(@D)/grt.log; exit 1; }
	cp $(LATE_RESULTS)/5_1_grt.odb $(@D)/grt.odb
	cp $(LATE_RESULTS)/5_1_grt.sdc $(@D)/grt.sdc
	python3 tools/grt_overflow.py $(@D)/grt.log --stale $(@D)/stale_reports.txt > $(@D)/overflow.txt \
	  || { cat $(@D)/overflow.txt; exit 1; }
	cat $(@D)/overflow.txt
	# a route without overflow writes no full report, and its updates write an earlier route's markers
	for report in $(LATE_REPORTS)/congestion.rpt $(LATE_REPORTS)/congestion_post_*.rpt; do \
	  [ ! -f $$report ] || grep -qx "$$(basename $$report)" $(@D)/stale_reports.txt || cp $$report $(@D)/ || exit 1; \
	done
	cp $(LATE_REPORTS)/grt_antennas.log $(@D)/
	cp $(LATE_RESULTS)/route.guide $(@D)/
	$(call ODB_TO_DEF,$(@D)/grt.odb,$@) > $(@D)/def.log 2>&1

$(GRT_DIR)/timing.rpt: $(GRT_DIR)/grt.def flow/stage_timing.tcl
	$(call STAGE_TIMING,grt,$(@D)/grt.odb,global_routing) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: grt
grt: $(GRT_DIR)/grt.def $(GRT_DIR)/timing.rpt

# detailed route and filler cells
$(ROUTE_DIR)/inputs.sha: FORCE $(GRT_DIR)/inputs.sha
	$(call settings_before,slew repair on the routed database)
	$(call content_stamp,$(TOOL_VERSIONS),$(GRT_DIR)/inputs.sha $(@D)/settings.mk)

$(ROUTE_DIR)/route.def: $(ROUTE_DIR)/inputs.sha $(GRT_DIR)/grt.def
	$(call SEED_STAGE,$(GRT_DIR)/grt,5_1_grt)
	$(ORFS_LATE_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/route.log 2>&1 \
	  || { tail -40 $(@D)/route.log; exit 1; }
	cp $(LATE_RESULTS)/5_route.odb $(@D)/route.odb
	cp $(LATE_RESULTS)/5_route.sdc $(@D)/route.sdc
	cp $(LATE_REPORTS)/5_route_drc.rpt $(@D)/drc.rpt
	$(call ODB_TO_DEF,$(@D)/route.odb,$@) > $(@D)/def.log 2>&1

$(ROUTE_DIR)/timing.rpt: $(ROUTE_DIR)/route.def flow/stage_timing.tcl
	$(call STAGE_TIMING,route,$(@D)/route.odb,extraction) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: route
route: $(ROUTE_DIR)/route.def $(ROUTE_DIR)/timing.rpt

# slew repair on the routed database, with the flow's margin and buffer
ECO_DIR := $(FLOW_DIR)/eco$(if $(LANES),_$(BUILD_NAME))
ECO_SETTINGS = $(shell sed -n "s/^export \(ECO_[A-Z_]*\) = \(.*\)/\1='\2'/p" flow/config.mk)

$(ECO_DIR)/inputs.sha: FORCE $(ROUTE_DIR)/inputs.sha
	$(call settings_before,finishing)
	$(call content_stamp,$(TOOL_VERSIONS),$(ROUTE_DIR)/inputs.sha $(@D)/settings.mk flow/eco_slew.tcl \
	  flow/eco_hold.tcl flow/signoff_extraction.tcl flow/region_members.tcl $(SDC_FILE))

# Hold on the routed database, in one session for each mode and corner, shift mode first, on parasitics extracted as
# sign-off extracts them. A session that repairs writes a new database, which the next sessions extract again. After
# any repair every mode and corner is timed once more, and an endpoint under 0 stops the stage.
ECO_HOLD_LIB_typical = $(TYPICAL_LIB)
ECO_HOLD_LIB_fast = $(FAST_LIB)
ECO_HOLD_LIB_slow = $(SLOW_LIB)
ECO_HOLD_RULES_typical := nom
ECO_HOLD_RULES_fast := min
ECO_HOLD_RULES_slow := max
ECO_HOLD = \
	current=$(1)/slew.odb; version=0; rm -f $(1)/hold_v*; : > $(1)/hold.log; \
	for pass in repair check; do \
	  [ $$pass = check ] && [ $$version = 0 ] && break; \
	  for mode in shift func; do for corner in typical fast slow; do \
	    case $$corner in \
	      typical) lib=$(ECO_HOLD_LIB_typical); rules=$(ECO_HOLD_RULES_typical);; \
	      fast) lib=$(ECO_HOLD_LIB_fast); rules=$(ECO_HOLD_RULES_fast);; \
	      slow) lib=$(ECO_HOLD_LIB_slow); rules=$(ECO_HOLD_RULES_slow);; \
	    esac; \
	    spef=$(1)/hold_v$${version}_$$corner.spef; \
	    if [ ! -f $$spef ]; then \
	      [ -f $(1)/hold_v$$version.def ] || $(call ODB_TO_DEF,$$current,$(1)/hold_v$$version.def) >> $(1)/hold.log 2>&1 \
	        || exit 1; \
	      LEF_FILES='$(EXTRACTION_LEFS)' DEF_FILE=$(1)/hold_v$$version.def SPEF_FILE=$$spef \
	        EXTRACTION_RULES=$(call RCX_RULES,$$rules) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	        flow/signoff_extraction.tcl >> $(1)/hold.log 2>&1 || { tail -20 $(1)/hold.log; exit 1; }; \
	    fi; \
	    rm -f $(1)/hold_next.odb; \
	    $(ECO_SETTINGS) CORNER=$$corner HOLD_MODE=$$mode HOLD_PASS=$$pass LIBS="$$lib $(SRAM_LIBS)" \
	      ODB_FILE=$$current SPEF_FILE=$$spef OUT_ODB=$(1)/hold_next.odb SDC_FILE=$(SDC_FILE) \
	      DRC_FILE=$(1)/drc.rpt DONT_USE='$(LATE_DONT_USE)' PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	      $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_hold.tcl >> $(1)/hold.log 2>&1 \
	      || { tail -40 $(1)/hold.log; exit 1; }; \
	    if [ -f $(1)/hold_next.odb ]; then \
	      version=$$((version + 1)); mv $(1)/hold_next.odb $(1)/hold_v$$version.odb; current=$(1)/hold_v$$version.odb; \
	    fi; \
	  done; done; \
	done; \
	grep '^eco hold:' $(1)/hold.log; \
	cp $$current $(1)/eco.odb; rm -f $(1)/hold_v*.def $(1)/hold_v*.spef

$(ECO_DIR)/eco.def: $(ECO_DIR)/inputs.sha $(ROUTE_DIR)/route.def
	$(ECO_SETTINGS) ODB_FILE=$(ROUTE_DIR)/route.odb OUT_ODB=$(@D)/slew.odb SDC_FILE=$(SDC_FILE) \
	  SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' EXTRACTION_RULES=$(call RCX_RULES,max) SPEF_FILE=$(@D)/eco_slow.spef \
	  ROUTE_DRC_FILE=$(ROUTE_DIR)/drc.rpt DRC_FILE=$(@D)/drc.rpt PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/eco_slew.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -40 $(@D)/eco.log; exit 1; }
	grep '^eco:' $(@D)/eco.log
	$(call ECO_HOLD,$(@D))
	cp $(ROUTE_DIR)/route.sdc $(@D)/eco.sdc
	$(call ODB_TO_DEF,$(@D)/eco.odb,$@) > $(@D)/def.log 2>&1

# The routed database is timed on parasitics extracted by OpenROAD with the sign-off's rules and cut resistances,
# because the router's own extraction reads short nets slow (0.28 ns of setup at the slow corner).
OPENROAD ?= openroad
EXTRACTION_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_ANTENNA_LEFS)

$(ECO_DIR)/signoff_%.spef: $(ECO_DIR)/eco.def flow/signoff_extraction.tcl
	LEF_FILES='$(EXTRACTION_LEFS)' DEF_FILE=$< SPEF_FILE=$@.new \
	  EXTRACTION_RULES=$(call RCX_RULES,$(if $(filter fast,$*),min,max)) \
	  $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/signoff_extraction.tcl > $(@D)/signoff_$*.log 2>&1 \
	  || { tail -20 $(@D)/signoff_$*.log; exit 1; }
	mv $@.new $@

$(ECO_DIR)/timing.rpt: $(ECO_DIR)/eco.def flow/stage_timing.tcl $(ECO_DIR)/signoff_slow.spef $(ECO_DIR)/signoff_fast.spef
	for corner in slow fast; do \
	  STAGE=eco ODB_FILE=$(@D)/eco.odb SDC_FILE=$(SDC_FILE) PARASITICS=spef CORNER=$$corner \
	  SPEF_FILE=$(@D)/signoff_$$corner.spef ENDPOINTS_FILE=$(@D)/endpoints_$$corner.tsv \
	  SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' FAST_LIBS='$(FAST_LIB) $(SRAM_LIBS)' \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/stage_timing.tcl || exit 1; done > $@.new 2>&1 \
	  || { tail -5 $@.new; exit 1; }
	mv $@.new $@

# worst endpoints of the routed database against a sign-off timing run of the same layout
CORRELATION_DIR ?= build/signoff_timing
.PHONY: timing-correlation
timing-correlation: $(ECO_DIR)/timing.rpt
	python3 scripts/compare_timing.py $(ECO_DIR)/endpoints_slow.tsv \
	  $(CORRELATION_DIR)/timing/func/ss_100C_1v60/sta.tsv --side max
	python3 scripts/compare_timing.py $(ECO_DIR)/endpoints_fast.tsv \
	  $(CORRELATION_DIR)/timing/func/ff_n40C_1v95/sta.tsv --side min

.PHONY: eco
eco: $(ECO_DIR)/eco.def $(ECO_DIR)/timing.rpt

# the database comes with the DEF, for the rules that read it
$(PLACE_DIR)/placed.odb: $(PLACE_DIR)/placed.def ;
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.def ;
$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.def ;
$(FINAL_DIR)/final.odb: $(FINAL_DIR)/final.def ;

# constraints, placement, supplies and wiring of the routed database that goes to finishing, with the router's
# markers and the stage timing
$(ECO_DIR)/checks.log: $(ECO_DIR)/eco.def flow/route_checks.tcl $(SDC_FILE)
	ODB_FILE=$(@D)/eco.odb SDC_FILE=$(SDC_FILE) SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' \
	  $(LAYPNR) -exit -no_init -threads $(THREADS) flow/route_checks.tcl > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

.PHONY: route-check
route-check: $(ECO_DIR)/checks.log $(ECO_DIR)/timing.rpt
	python3 scripts/check_route.py $(ECO_DIR)/checks.log $(ECO_DIR)/timing.rpt $(ECO_DIR)/drc.rpt signoff/pending

# final database, netlist and DEF for sign-off
$(FINAL_DIR)/inputs.sha: FORCE $(ECO_DIR)/inputs.sha
	$(call content_stamp,$(TOOL_VERSIONS),$(ECO_DIR)/inputs.sha flow/config.mk)

$(FINAL_DIR)/final.def: $(FINAL_DIR)/inputs.sha $(ECO_DIR)/eco.def
	$(call SEED_STAGE,$(ECO_DIR)/eco,5_route)
	$(ORFS_LATE_MAKE) do-finish > $(@D)/final.log 2>&1 || { tail -40 $(@D)/final.log; exit 1; }
	cp $(LATE_RESULTS)/6_final.odb $(@D)/final.odb
	cp $(LATE_RESULTS)/6_final.sdc $(@D)/final.sdc
	cp $(LATE_RESULTS)/6_final.v $(@D)/final.v
	cp $(LATE_RESULTS)/6_final.def $@

$(RESULTS_DIR)/okara_eq.def: $(FINAL_DIR)/final.def
	mkdir -p $(@D)
	cp $< $@

.PHONY: final
final: $(RESULTS_DIR)/okara_eq.def

# GDS, merged by KLayout from the final DEF and the kit's cell and SRAM layouts
$(RESULTS_DIR)/okara_eq.gds: $(FINAL_DIR)/final.def
	$(ORFS_LATE_MAKE) do-gds > $(FINAL_DIR)/gds.log 2>&1 || { tail -40 $(FINAL_DIR)/gds.log; exit 1; }
	mkdir -p $(@D)
	cp $(LATE_RESULTS)/6_final.gds $@

.PHONY: gds
gds: $(RESULTS_DIR)/okara_eq.def $(RESULTS_DIR)/okara_eq.gds

# hand-off views: GDS, abstract LEF, netlists, resolved constraints of each mode, SPEF and a timing model for each
# corner, and for revision B the ECO scripts that made it. Each corner's SPEF is extracted from the final DEF as
# sign-off extracts it, and its timing model is written on that SPEF in a session of its own, so that no view takes
# another corner's delays. The constraints are resolved on all three SPEF. REVISION picks the database, DEF, netlist,
# GDS and core period, and every one of them can be given on the command line instead.
REVISION ?= a
TYPICAL_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib

# revision A: the base layout
HANDOFF_ODB_a = $(FINAL_DIR)/final.odb
HANDOFF_DEF_a = $(FINAL_DIR)/final.def
HANDOFF_NETLIST_a = $(FINAL_DIR)/final.v
HANDOFF_GDS_a = $(RESULTS_DIR)/okara_eq.gds
HANDOFF_PERIOD_a = 10.0
HANDOFF_ECO_SCRIPTS_a =

# revision B: the last ECO round, whose folder ECO_B_FINAL_DIR is set with the rounds' targets
HANDOFF_ODB_b = $(ECO_B_FINAL_DIR)/final.odb
HANDOFF_DEF_b = $(ECO_B_FINAL_DIR)/final.def
HANDOFF_NETLIST_b = $(ECO_B_FINAL_DIR)/final.v
HANDOFF_GDS_b = $(firstword $(wildcard $(ECO_B_FINAL_DIR)/*.gds))
HANDOFF_PERIOD_b = $(PERIOD_B)
HANDOFF_ECO_SCRIPTS_b = $(sort $(wildcard eco/*.tcl))

HANDOFF_ODB ?= $(HANDOFF_ODB_$(REVISION))
HANDOFF_DEF ?= $(HANDOFF_DEF_$(REVISION))
HANDOFF_NETLIST ?= $(HANDOFF_NETLIST_$(REVISION))
HANDOFF_GDS ?= $(HANDOFF_GDS_$(REVISION))
HANDOFF_PERIOD ?= $(HANDOFF_PERIOD_$(REVISION))
HANDOFF_ECO_SCRIPTS ?= $(HANDOFF_ECO_SCRIPTS_$(REVISION))
HANDOFF_DIR ?= build/handoff/$(REVISION)

HANDOFF_VIEW = VIEW=$(1) LIBS='$(2) $(SRAM_LIBS)' ODB_FILE=$(HANDOFF_ODB) OUT_DIR=$(HANDOFF_DIR) \
	CORE_PERIOD=$(HANDOFF_PERIOD) $(LAYPNR) -exit -no_init -threads $(THREADS) flow/handoff_views.tcl \
	>> $(HANDOFF_DIR)/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }
# a corner's SPEF from the final DEF, by OpenROAD with the sign-off's extraction rules and cut resistances
HANDOFF_SPEF = LEF_FILES='$(EXTRACTION_LEFS)' DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF_DIR)/okara_eq_$(1).spef \
	EXTRACTION_RULES=$(call RCX_RULES,$(2)) $(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit \
	flow/signoff_extraction.tcl >> $(HANDOFF_DIR)/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }
# a mode's resolved constraints, by OpenROAD with the three corners' SPEF loaded
HANDOFF_CONSTRAINTS = MODE=$(1) SDC_FILE=$(SDC_FILE) LEF_FILES='$(EXTRACTION_LEFS)' DEF_FILE=$(HANDOFF_DEF) \
	SLOW_LIBS='$(SLOW_LIB) $(SRAM_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIB) $(SRAM_LIBS)' FAST_LIBS='$(FAST_LIB) $(SRAM_LIBS)' \
	OUT_DIR=$(HANDOFF_DIR) CORE_PERIOD=$(HANDOFF_PERIOD) \
	$(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/handoff_constraints.tcl \
	>> $(HANDOFF_DIR)/views.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views.log; exit 1; }

$(FINAL_DIR)/final.v: $(FINAL_DIR)/final.def ;

# the inputs are named after every makefile is read, so that a revision's folder may be set in a later include
.SECONDEXPANSION:
.PHONY: handoff
handoff: $$(HANDOFF_ODB) $$(HANDOFF_DEF) $$(HANDOFF_NETLIST) $$(HANDOFF_GDS) $(EXTRACTION_LEFS) $(SRAM_LIBS) \
	flow/handoff_views.tcl flow/handoff_constraints.tcl flow/signoff_extraction.tcl $(SDC_FILE) scripts/check_views.py
	test -n '$(HANDOFF_GDS)' || { echo "handoff: revision $(REVISION) has no GDS"; exit 1; }
	test '$(REVISION)' = a -o -n '$(HANDOFF_ECO_SCRIPTS)' || { echo "handoff: revision $(REVISION) has no ECO scripts"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/okara_eq.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/okara_eq.v
	$(call HANDOFF_VIEW,abstract,$(TYPICAL_LIB))

	$(call HANDOFF_SPEF,slow,max)
	$(call HANDOFF_SPEF,typical,nom)
	$(call HANDOFF_SPEF,fast,min)

	$(call HANDOFF_CONSTRAINTS,func)
	$(call HANDOFF_CONSTRAINTS,shift)
	grep -q 'create_clock .*-period $(HANDOFF_PERIOD)0* .*core_clk' $(HANDOFF_DIR)/okara_eq_func.sdc

	sed '/^set_driving_cell/d' $(SDC_FILE) > $(HANDOFF_DIR)/views.sdc
	SDC_FILE=$(HANDOFF_DIR)/views.sdc SPEF_FILE=$(HANDOFF_DIR)/okara_eq_slow.spef $(call HANDOFF_VIEW,slow,$(SLOW_LIB))
	SDC_FILE=$(HANDOFF_DIR)/views.sdc SPEF_FILE=$(HANDOFF_DIR)/okara_eq_typical.spef \
	  $(call HANDOFF_VIEW,typical,$(TYPICAL_LIB))
	SDC_FILE=$(HANDOFF_DIR)/views.sdc SPEF_FILE=$(HANDOFF_DIR)/okara_eq_fast.spef $(call HANDOFF_VIEW,fast,$(FAST_LIB))
	rm $(HANDOFF_DIR)/views.sdc
	python3 scripts/check_views.py $(HANDOFF_DIR) > $(HANDOFF_DIR)/views_check.txt || { cat $(HANDOFF_DIR)/views_check.txt; exit 1; }
	cat $(HANDOFF_DIR)/views_check.txt
	$(if $(HANDOFF_ECO_SCRIPTS),mkdir -p $(HANDOFF_DIR)/eco && cp $(HANDOFF_ECO_SCRIPTS) $(HANDOFF_DIR)/eco/)
	ls -lR $(HANDOFF_DIR)

# hand-off views against the sign-off's own run on the same layout, after it: the delivered SPEF of each corner net by
# net against the sign-off's, the delivered netlist, SPEF and functional constraints timed by OpenROAD one corner a
# session against the sign-off's worst endpoints, and each timing model's clock-to-output and insertion delay arcs
# against the same netlist timed as the model was written. Every corner runs, and the target fails at the end if any
# part failed.
HANDOFF_SIGNOFF_DIR_a = build/signoff/okara_eq
HANDOFF_SIGNOFF_DIR_b = build/signoff/okara_eq_b
HANDOFF_SIGNOFF_DIR ?= $(HANDOFF_SIGNOFF_DIR_$(REVISION))
HANDOFF_CHECK_DIR ?= build/checks/handoff_$(REVISION)
# The slack tolerance is the flow's bar against sign-off. Within it lie the antenna diodes, which the delivered netlist
# leaves out while sign-off counts their pins, and the one reference register that the delivered constraints must
# keep for every corner where sign-off takes the nearest at each.
HANDOFF_SLACK_TOLERANCE ?= 0.020
# The models are written by the router's timer, which reads the longest output nets up to 30 ps slower than OpenROAD's
# at the slow corner (ring_out_data, from the ring node to the north edge), while both agree within 1 ps on the clock
# tree.
HANDOFF_ARC_TOLERANCE ?= 0.040
HANDOFF_INSERTION_TOLERANCE ?= 0.005
HANDOFF_TIMING = LEF_FILES='$(EXTRACTION_LEFS)' LIBS="$$lib $(SRAM_LIBS)" NETLIST_FILE=$(HANDOFF_DIR)/okara_eq.v \
	SPEF_FILE=$(HANDOFF_DIR)/okara_eq_$$corner.spef SDC_FILE=$(HANDOFF_DIR)/okara_eq_func.sdc CORNER=$$corner \
	CHECK=$(1) OUT_FILE=$(HANDOFF_CHECK_DIR)/$(1)_$$corner.tsv \
	$(OPENROAD) -no_splash -no_init -threads $(THREADS) -exit flow/handoff_timing.tcl \
	> $(HANDOFF_CHECK_DIR)/$(1)_$$corner.log 2>&1

.PHONY: handoff-timing handoff-timing-b
handoff-timing: $(EXTRACTION_LEFS) $(SRAM_LIBS)
	rm -rf $(HANDOFF_CHECK_DIR)
	mkdir -p $(HANDOFF_CHECK_DIR)
	status=0; \
	for corner in slow typical fast; do \
	  case $$corner in \
	    slow) lib=$(SLOW_LIB); name=ss_100C_1v60;; \
	    typical) lib=$(TYPICAL_LIB); name=tt_025C_1v80;; \
	    fast) lib=$(FAST_LIB); name=ff_n40C_1v95;; \
	  esac; \
	  echo "== $$corner: SPEF against the sign-off's"; \
	  python3 scripts/compare_spef.py $(HANDOFF_DIR)/okara_eq_$$corner.spef \
	    $(HANDOFF_SIGNOFF_DIR)/parasitics/$$name.spef || { echo "failed: $$corner SPEF"; status=1; }; \
	  echo "== $$corner: delivered views against the sign-off's timing"; \
	  $(call HANDOFF_TIMING,signoff) || { tail -5 $(HANDOFF_CHECK_DIR)/signoff_$$corner.log; status=1; }; \
	  for side in max min; do \
	    python3 scripts/compare_timing.py $(HANDOFF_CHECK_DIR)/signoff_$$corner.tsv \
	      $(HANDOFF_SIGNOFF_DIR)/timing/func/$$name/sta.tsv --side $$side --tolerance $(HANDOFF_SLACK_TOLERANCE) \
	      --show 3 --label delivered \
	      || { echo "failed: $$corner $$side slack"; status=1; }; \
	  done; \
	  echo "== $$corner: timing model against the netlist"; \
	  $(call HANDOFF_TIMING,model) || { tail -5 $(HANDOFF_CHECK_DIR)/model_$$corner.log; status=1; }; \
	  python3 scripts/check_model_arcs.py $(HANDOFF_DIR)/okara_eq_$$corner.lib $(HANDOFF_CHECK_DIR)/model_$$corner.tsv \
	    --tolerance $(HANDOFF_ARC_TOLERANCE) --insertion-tolerance $(HANDOFF_INSERTION_TOLERANCE) \
	    || { echo "failed: $$corner model arcs"; status=1; }; \
	done; \
	echo "handoff timing, revision $(REVISION): $$([ $$status = 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# revision B's views against the sign-off run of okara_eq_b
handoff-timing-b:
	$(MAKE) --no-print-directory handoff-timing REVISION=b

# layout picture for the README, drawn by OpenROAD from the final DEF
doc/layout.png: $(RESULTS_DIR)/okara_eq.def flow/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES='$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS)' DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 \
	  openroad -no_splash -exit flow/layout_image.tcl > $(FINAL_DIR)/layout_image.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/layout_image.log; exit 1; }

.PHONY: layout-image
layout-image: doc/layout.png

# congestion picture of the global route: guide demand against the reserved capacity, with the router's overflowing
# gcells after the full route and after each incremental update marked
doc/congestion.png: $(GRT_DIR)/grt.def scripts/congestion_map.py $(GLOBAL_ROUTE_HOOKS)
	python3 scripts/congestion_map.py --def $< --guide $(GRT_DIR)/route.guide --lef $(SRAM_LEFS) \
	  --adjustments flow/global_route.tcl --overflow $$(ls $(GRT_DIR)/congestion*.rpt 2>/dev/null) \
	  --width 600 --out $@

.PHONY: congestion-image
congestion-image: doc/congestion.png

.PHONY: clean
clean:
	rm -rf $(FLOW_DIR) $(EARLY_DIR)

.DEFAULT_GOAL := $(FLOW_MK_GOAL)
