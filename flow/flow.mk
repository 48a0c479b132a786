# =============================================================================
# flow.mk
# Physical design targets for cpd_locator
# =============================================================================

FLOW_WORK    = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/cpd_locator/base
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK)

.PHONY: flow-synth flow-floorplan flow-placed flow-report flow-picture flow-place \
        flow-cts flow-grt flow-route flow-final flow-routed-picture flow-clean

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

flow-routed-picture: flow-final
	mkdir -p runs
	klayout -zz -r flow/routed_picture.py -rd gds_file=$(FLOW_RESULTS)/6_final.gds \
	    -rd png_file=runs/routed.png

flow-clean:
	rm -rf $(FLOW_WORK)
