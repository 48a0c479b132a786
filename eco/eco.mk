# =============================================================================
# eco.mk
# Release 1.2 metal-only change on release 1.1's final database
# =============================================================================

REV2_CONFIG  = signoff/cpd_locator_rev2.toml
REV2_SIGNOFF = signoff run $(REV2_CONFIG)
REV2_SOURCE  = $(CURDIR)/build/rev2/src
REV2_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/rev2
REV2_SYNTH   = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/rev2_synth/1_2_yosys.v
REV2_FINAL   = $(REV2_RESULTS)/6_final.gds

.PHONY: rev2-source rev2-synth rev2-layout flow-rev2 rev2-bench final-checks-rev2 views-rev2 rev2-checks signoff-rev2

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The patches in eco/ applied to a copy of rtl/, model/, tb/ and the tests,
# with build/rev2/design.json naming the copy
rev2-source:
	python3 eco/patched_source.py rev2

rev2-bench: rev2-source
	$(REV2_SIGNOFF) --only design,bench --out build/signoff/rev2_bench

# Release 1.1's synthesised netlist with the change, for the equivalence
# check (eco/synth_patch.py says why it is not synthesised afresh)
$(REV2_SYNTH): $(FLOW_RESULTS)/1_2_yosys.v eco/synth_patch.py
	python3 eco/synth_patch.py $< $@

rev2-synth: $(REV2_SYNTH)

# -----------------------------------------------------------------------------
# Metal-only change
# -----------------------------------------------------------------------------

# A stage on the last repair round's final database, at the same fixed thread
# count as the rounds, whose report and GDS the flow then makes as usual.
# OpenROAD can end with a segmentation fault in its teardown once the
# results are written, so the stage is judged by the SDC that it writes last.
$(REV2_FINAL): $(ECO4_FINAL) eco/metal_eco.tcl
	rm -rf $(REV2_RESULTS)
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=8_rev2 ECO_SOURCE=eco4 \
	    ECO_RESULTS=$(REV2_RESULTS) NUM_CORES=8
	test -s $(REV2_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=rev2 do-6_report do-gds

rev2-layout: rev2-source
	$(MAKE) --no-print-directory -f flow/flow.mk -f eco/eco.mk $(REV2_SYNTH) $(REV2_FINAL)

flow-rev2: flow-eco4
	$(MAKE) --no-print-directory rev2-layout

# -----------------------------------------------------------------------------
# Sign-off of the change
# -----------------------------------------------------------------------------

final-checks-rev2:
	FINAL_RESULTS=$(REV2_RESULTS) FINAL_PARASITICS=$(CURDIR)/build/signoff/cpd_locator_rev2/parasitics \
	    FINAL_WORK=$(CURDIR)/build/final_checks_rev2 SIMULATION_TESTS=$(REV2_SOURCE)/tests \
	    bash scripts/final_checks.sh

views-rev2:
	VIEWS_VARIANT=rev2 VIEWS_SIGNOFF_RUN=cpd_locator_rev2 VIEWS_DIR=$(CURDIR)/build/views_rev2 \
	    bash views/build_views.sh

rev2-checks:
	@status=0; \
	$(REV2_SIGNOFF) || status=1; \
	$(MAKE) --no-print-directory final-checks-rev2 || status=1; \
	$(MAKE) --no-print-directory views-rev2 || status=1; \
	exit $$status

signoff-rev2: flow-rev2
	$(MAKE) --no-print-directory rev2-checks
