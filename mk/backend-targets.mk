# Back end: clock tree, routing, final report, timing ECO and hand-off views
# Included by the Makefile after ORFS, WORK, RESULTS and REPORTS are set.

ECO_RESULTS = $(WORK)/results/asap7/nbldpc/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
VIEWS = build/views
# The views and checks read the base run's final database, or the ECO's with FINAL_VARIANT=eco.
FINAL_VARIANT ?= base
FINAL_RESULTS = $(WORK)/results/asap7/nbldpc/$(FINAL_VARIANT)
VIEWS_ORFS = $(ORFS) FLOW_VARIANT=views

.PHONY: cts global-route route final eco views signoff

cts:
	$(ORFS) cts

# Global route alone, to judge congestion and timing before detailed routing
global-route:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

# The ECO reads the base run's final database and leaves its own, with report and GDS, in the eco variant.
eco:
	$(ECO_ORFS) ECO_SOURCE_VARIANT=base RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run
	$(ECO_ORFS) do-6_report do-gds
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

# One session a corner for the timing models
views:
	$(VIEWS_ORFS) CORNERS=slow FINAL_VARIANT=$(FINAL_VARIANT) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_FIRST_CORNER=slow \
	  RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow run
	$(VIEWS_ORFS) CORNERS=fast FINAL_VARIANT=$(FINAL_VARIANT) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_FIRST_CORNER=slow \
	  RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast run
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/nbldpc.gds
	cp $(FINAL_RESULTS)/6_final.sdc $(VIEWS)/nbldpc.sdc

# Full rebuild from a clean tree, then sign-off and the project checks
signoff: clean
	$(MAKE) synth floorplan place cts route final views
	signoff run signoff/nbldpc.toml -j 8 --out build/signoff/full
	$(MAKE) checks
