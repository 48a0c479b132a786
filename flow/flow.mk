# =============================================================================
# flow.mk
# Physical design targets for cpd_locator
# =============================================================================

FLOW_WORK    = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/base
ECO_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/eco
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

.PHONY: flow-synth flow-floorplan flow-placed flow-report flow-picture flow-place \
        flow-cts flow-grt flow-route flow-final flow-eco flow-eco-only flow-eco2 flow-eco3 flow-eco4 flow-eco5 \
        flow-routed-picture flow-routed-picture-only flow-clean

flow-synth:
	$(ORFS) synth

flow-floorplan:
	$(ORFS) floorplan

flow-placed:
	$(ORFS) place

flow-report: flow-placed
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_report

flow-picture: flow-report
	mkdir -p runs
	klayout -zz -r flow/picture.py -rd def_file=$(FLOW_RESULTS)/3_place.def \
	    -rd png_file=runs/placement.png

flow-place: flow-report flow-picture

flow-cts:
	$(ORFS) cts

flow-grt:
	$(ORFS) grt

flow-route:
	$(ORFS) route

flow-final:
	$(ORFS) finish

# Repair on the routed database, in rounds written as variants of the final
# stage (eco, then eco2 to eco5, each from the one before), whose report and
# GDS the flow then makes as usual. OpenROAD ends a round with a segmentation fault in
# its teardown after the incremental global route
# (grt::GlobalRouter::endIncremental), once the results are written, so a
# round is judged by the SDC it writes last. Each round runs at a fixed thread count of eight, since the
# router's result depends on it. The later rounds apply the later rules of
# flow/eco.tcl (margins and split nets), and every round balances the clock
# groups (flow/clock_balance.tcl) except the last. A round repairs hold on
# clock arrivals that it has just moved and not yet routed (route-6's
# second round then missed hold by 0.057 ns at sign-off), so the last round
# moves no register group and repairs on the routed register clocks of the
# third; it only moves an SRAM branch that leads by too little earlier,
# through a pad of its own at its tap. A fifth round (skew) feeds a group
# that sets the top of the register range from an earlier trunk net and pads
# the clock pins of flip-flops that still miss setup (flow/eco_skew.tcl).
ECO_FINAL  = $(ECO_RESULTS)/6_final.gds
ECO2_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/eco2/6_final.gds
ECO3_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/eco3/6_final.gds
ECO4_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/eco4/6_final.gds
ECO5_FINAL = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/eco5/6_final.gds

define eco_round
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/$(2)
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_$(2) ECO_SOURCE=$(1) \
	    ECO_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/$(2) NUM_CORES=$(3) ECO_RULES=$(4)
	test -s $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/$(2)/6_1_fill.sdc
	$(if $(filter last skew,$(4)),$(call decap_fill,$(2)))
	$(ORFS) FLOW_VARIANT=$(2) do-6_report do-gds
endef

# The last round's fill gives way to decap cells
define decap_fill
DECAP_DB=$(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/$(1)/6_1_fill.odb openroad -python -exit flow/decap_fill.py \
	    > $(FLOW_WORK)/logs/ihp-sg13g2/cpd_locator/base/7_$(1)_decap.log 2>&1 || \
	    { tail -20 $(FLOW_WORK)/logs/ihp-sg13g2/cpd_locator/base/7_$(1)_decap.log; exit 1; }
endef

flow-eco: flow-final
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO_FINAL)

flow-eco-only:
	rm -f $(ECO_FINAL)
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO_FINAL)

flow-eco2: flow-eco
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO2_FINAL)

$(ECO_FINAL): $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef flow/eco.tcl
	$(call eco_round,base,eco,8,first)

flow-eco3: flow-eco2
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO3_FINAL)

$(ECO2_FINAL): $(ECO_FINAL) flow/eco.tcl
	$(call eco_round,eco,eco2,8,later)

flow-eco4: flow-eco3
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO4_FINAL)

$(ECO3_FINAL): $(ECO2_FINAL) flow/eco.tcl
	$(call eco_round,eco2,eco3,8,later)

$(ECO4_FINAL): $(ECO3_FINAL) flow/eco.tcl flow/decap_fill.py
	$(call eco_round,eco3,eco4,8,last)

flow-eco5: flow-eco4
	$(MAKE) --no-print-directory -f flow/flow.mk $(ECO5_FINAL)

$(ECO5_FINAL): $(ECO4_FINAL) flow/eco.tcl flow/eco_skew.tcl flow/decap_fill.py
	$(call eco_round,eco4,eco5,8,skew)

flow-routed-picture: flow-eco5
	$(MAKE) --no-print-directory -f flow/flow.mk flow-routed-picture-only

flow-routed-picture-only:
	mkdir -p runs
	klayout -zz -r flow/routed_picture.py -rd gds_file=$(ECO5_FINAL) \
	    -rd png_file=runs/routed.png

flow-clean:
	rm -rf $(FLOW_WORK)
