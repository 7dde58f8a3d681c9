THREADS ?= 8
SIGNOFF_RUN := signoff run signoff/okara_eq.toml -j $(THREADS)

.PHONY: ci model cases bench mutants docs lock floorplan-check placed-slack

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

ci: model cases docs bench mutants xcheck equivalence place early floorplan-check placed-slack route route-check scan-shift \
	equivalence-layout

# The whole sign-off rebuilds the layout to GDS and the hand-off views, runs the sign-off command in both modes, and
# then the project's own checks of what the command does not measure. Every part runs, and the target fails at the end
# if any part failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, which is then committed with the figures that it holds.
SIGNOFF_ARGS ?=
OWN_CHECKS := route-check scan-shift xcheck equivalence equivalence-layout power-ratio clock-report out-budget-b

.PHONY: signoff
signoff: gds handoff
	status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "failed: $$check"; status=1; }; \
	done; \
	exit $$status
