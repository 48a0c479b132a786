# =============================================================================
# Makefile
# Build, check and sign-off targets for cpd_locator
# =============================================================================

SIGNOFF_CONFIG = signoff/cpd_locator.toml
SIGNOFF        = signoff run $(SIGNOFF_CONFIG)

include flow/flow.mk

.PHONY: ci cases cases-check model-test bench mutants reset-x butterfly-check early

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------

ci:
	bash scripts/ci_steps.sh

# -----------------------------------------------------------------------------
# Model and test cases
# -----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

cases-check:
	python3 model/make_cases.py --check

model-test:
	python3 -m pytest -q model

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

reset-x:
	scripts/reset_x_sim.sh

butterfly-check:
	bash scripts/butterfly_check.sh

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------

early: flow-place
	$(SIGNOFF) --early $(FLOW_RESULTS)/3_place.odb

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

.PHONY: final-checks spare-map signoff power-workload

final-checks:
	bash scripts/final_checks.sh

# The spare cell list of the last repair round, for metal-only changes
SPARE_RUN =

spare-map:
	SPARE_DB=$(CURDIR)/build/flow/results/ihp-sg13g2/cpd_locator/eco5/6_final.odb SPARE_SOURCE=$(SPARE_RUN) \
	    openroad -exit -no_init -no_splash scripts/spare_map.tcl

# The correlation run's power and drop are signed off beside the main run,
# against their own goal (signoff/cpd_locator_workload.toml).
signoff: flow-eco5
	@status=0; \
	$(MAKE) --no-print-directory power-workload >build/power_workload.log 2>&1 & workload=$$!; \
	$(SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory final-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	wait $$workload || status=1; \
	cat build/power_workload.log; \
	exit $$status

power-workload:
	signoff run signoff/cpd_locator_workload.toml --only bench,placement,power,ir,goals \
	    --out build/signoff/cpd_locator_workload

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# The views are built from the routed database of VIEWS_VARIANT, with the
# parasitics of the sign-off run VIEWS_SIGNOFF_RUN (build/signoff/NAME).
VIEWS_VARIANT     = eco5
VIEWS_SIGNOFF_RUN = cpd_locator

.PHONY: views

views:
	VIEWS_VARIANT=$(VIEWS_VARIANT) VIEWS_SIGNOFF_RUN=$(VIEWS_SIGNOFF_RUN) \
	    bash views/build_views.sh
