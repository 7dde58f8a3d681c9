THREADS ?= 8
# sign-off jobs, apart from the flow's threads: revision B's sign-off needs -j 6 to stay inside 48 GB
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RUN := signoff run signoff/okara_eq.toml -j $(SIGNOFF_JOBS)

.PHONY: ci model cases bench mutants docs lock floorplan-check placed-slack grt-overflow

include tools/flow.mk
include tools/checks.mk
include tools/clocks.mk
include tools/eco.mk

lock:
	signoff lock

model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py
	git diff --exit-code -- tests/cases

docs:
	for f in doc/*.rst; do python3 -m docutils --halt=warning $$f /dev/null || exit 1; done

bench:
	$(SIGNOFF_RUN) --only lock,design,bench --out build/signoff/function

mutants:
	$(SIGNOFF_RUN) --only mutants,coverage --out build/signoff/mutants

floorplan-check: place
	python3 scripts/check_floorplan.py $(PLACE_DIR)/placed.def --config flow/config.mk

placed-slack: place
	python3 scripts/check_placed_slack.py $(PLACE_DIR)/timing.rpt signoff/pending

# no gcell edge over capacity after the full global route and after its last update before detailed routing
grt-overflow: grt
	python3 tools/grt_overflow.py --check --pending signoff/pending $(GRT_DIR)/grt.log

ci: model cases docs bench unit mutants xcheck powerup equivalence place early floorplan-check placed-slack grt-overflow route \
	route-check scan-shift equivalence-layout

# The whole sign-off rebuilds revision A to GDS and its hand-off views, signs it off, and runs the project's own checks
# of what the command does not measure. It then runs the ECO rounds of revision B on that database, builds revision B's
# views, and signs off and checks revision B the same way. Every part runs, and the target fails at the end if any part
# failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed with the figures that it holds, and
# SIGNOFF_ARGS=--release applies the release bars to both levels.
SIGNOFF_ARGS ?=
SIGNOFF_RUN_B := signoff run signoff/okara_eq_b.toml -j $(SIGNOFF_JOBS)
OWN_CHECKS := grt-overflow route-check scan-shift xcheck equivalence equivalence-layout power-ratio clock-report out-budget-b \
	reset-paths handoff-timing
OWN_CHECKS_B := eco-b-changes eco-b-grid eco-b-equivalence eco-b-equivalence-base eco-b-scan-shift eco-b-power-ratio \
	eco-b-clocks handoff-timing-b

.PHONY: signoff
signoff: gds handoff
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; \
	done; \
	if $(MAKE) --no-print-directory eco-b && $(MAKE) --no-print-directory handoff REVISION=b; then \
	  $(SIGNOFF_RUN_B) $(SIGNOFF_ARGS) || status=1; \
	  for check in $(OWN_CHECKS_B); do \
	    $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; \
	  done; \
	else \
	  echo "failed: revision B rounds or views"; status=1; \
	fi; \
	exit $$status
