# Build, check and sign off the nbldpc block

FLOW_HOME ?= /opt/orfs/flow
WORK = build/flow
NUM_CORES = 8
RESULTS = $(WORK)/results/asap7/nbldpc/base
REPORTS = $(WORK)/reports/asap7/nbldpc/base

# The platform sets DONT_USE_CELLS after our config, so the full list goes on make's command line.
# DFFHQx4 has no scan twin, and we want every flop to map to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# The RTL file list is read from design.json once here and passed down. Left to flow/config.mk, its
# shell call ran again at each of the variable's uses, 6.7 s in every ORFS make.
VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' VERILOG_FILES='$(VERILOG_FILES)'

.PHONY: all test synth units floorplan global-place place grt image congestion-image route-image unit-image early \
	floorplan-check sdc-check sdc-check-selftest sdc-check-eco-selftest ci ci-flow clean

all: place

test:
	signoff run signoff/nbldpc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/test

# Synthesis
synth:
	$(ORFS) synth

# Cell count per unit, from a separate run that keeps every module
units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 scripts/unit_cells.py $(WORK)/reports/asap7/nbldpc/units/synth_stat.txt

# Floorplan, macros, taps and power grid
floorplan:
	$(ORFS) floorplan

# Global placement alone (CI's flow stops here)
global-place:
	$(ORFS) 3_3_place_gp

# Placement, then timing at both corners
place:
	$(ORFS) place
	$(ORFS) RUN_SCRIPT=flow/report_placed.tcl RUN_LOG_NAME_STEM=3_timing run

# Global route of the placed block, for congestion
grt:
	$(ORFS) RUN_SCRIPT=flow/global_route.tcl RUN_LOG_NAME_STEM=3_global_route run

# Picture of the placed block
image:
	IMAGE_DB=$(RESULTS)/3_place.odb IMAGE_FILE=$(REPORTS)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/placement_image.tcl

# Global-route congestion map, and a picture of the routed block
congestion-image:
	IMAGE_DB=$(RESULTS)/5_1_grt.odb IMAGE_FILE=$(REPORTS)/5_1_congestion.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -threads 1 -exit flow/congestion_image.tcl

route-image:
	IMAGE_DB=$(RESULTS)/6_final.odb IMAGE_FILE=$(REPORTS)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/route_image.tcl

# Placed cells shaded by unit, on the ECO's final database unless IMAGE_DB is given (IMAGE_RUN titles it)
unit-image: IMAGE_DB ?= $(WORK)/results/asap7/nbldpc/eco/6_final.odb
unit-image: IMAGE_FILE ?= $(WORK)/reports/asap7/nbldpc/eco/6_final_units.png
unit-image:
	mkdir -p $(dir $(IMAGE_FILE))
	IMAGE_DB=$(IMAGE_DB) IMAGE_FILE=$(IMAGE_FILE) IMAGE_RUN=$(IMAGE_RUN) openroad -python -exit scripts/unit_image.py

# Constraints and taps of the placed block against the specification's limits
EARLY_ODB ?= $(RESULTS)/3_place.odb
early:
	signoff run signoff/nbldpc.toml --early $(EARLY_ODB) --out build/signoff/early

# PLACED_ARGS names the placed block; with --global the keep-outs are judged by the rows.
PLACED_ARGS ?= $(RESULTS)/3_place.odb
floorplan-check:
	@mkdir -p build/checks
	set -o pipefail; openroad -python -exit scripts/check_floorplan.py -- $(RESULTS) flow/config.mk $(PLACED_ARGS) \
	  2>&1 | tee build/checks/floorplan-check.txt

# Clock uncertainty that the flow constraints give a macro data pin and a flop (scripts/check_flow_sdc.tcl),
# on the globally placed block, as the flow sees it and as the ECO sets it back to sign-off's. The
# self-tests read release 1.0's flow constraints and the ECO's settings with the pins' hold unset, and
# must fail.
SDC_CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
SDC_CHECK = $(ORFS) CHECK_ODB=$(abspath $(SDC_CHECK_ODB)) RUN_SCRIPT=scripts/check_flow_sdc.tcl
sdc-check:
	@mkdir -p build/checks/sdc
	set -o pipefail; $(SDC_CHECK) CHECK_SDC=constraints/nbldpc_flow.sdc CHECK_ECO_TCL=flow/signoff_uncertainty.tcl \
	  CHECK_DIR=$(abspath build/checks/sdc) RUN_LOG_NAME_STEM=sdc_check run 2>&1 | tee build/checks/sdc-check.txt
	grep -q '^flow_sdc: PASS' build/checks/sdc-check.txt
sdc-check-selftest:
	@mkdir -p build/checks/sdc-selftest
	$(SDC_CHECK) CHECK_SDC=tests/cases/nbldpc_flow_release_1_0.sdc CHECK_ECO_TCL=flow/signoff_uncertainty.tcl \
	  CHECK_DIR=$(abspath build/checks/sdc-selftest) RUN_LOG_NAME_STEM=sdc_check_selftest run \
	  > build/checks/sdc-check-selftest.txt 2>&1; status=$$?; \
	grep '^flow_sdc:' build/checks/sdc-check-selftest.txt; \
	if [ $$status -ne 0 ] && grep -q '^flow_sdc: FAIL flow: 36 of 36 macro pins' build/checks/sdc-check-selftest.txt; then \
	  echo "flow_sdc selftest: PASS (release 1.0's flow constraints fail)"; \
	else echo "flow_sdc selftest: FAIL (release 1.0's flow constraints were not caught)"; exit 1; fi
sdc-check-eco-selftest:
	@mkdir -p build/checks/sdc-eco-selftest
	$(SDC_CHECK) CHECK_SDC=constraints/nbldpc_flow.sdc CHECK_ECO_TCL=tests/cases/signoff_uncertainty_unset.tcl \
	  CHECK_DIR=$(abspath build/checks/sdc-eco-selftest) RUN_LOG_NAME_STEM=sdc_check_eco_selftest run \
	  > build/checks/sdc-check-eco-selftest.txt 2>&1; status=$$?; \
	grep '^flow_sdc:' build/checks/sdc-check-eco-selftest.txt; \
	if [ $$status -ne 0 ] && grep -q '^flow_sdc: FAIL eco: 36 of 36 macro pins' build/checks/sdc-check-eco-selftest.txt; then \
	  echo "flow_sdc eco selftest: PASS (the pins' hold unset fails)"; \
	else echo "flow_sdc eco selftest: FAIL (the pins' hold unset was not caught)"; exit 1; fi

# CI's flow: global placement at the flow's thread count, so that CI judges the placement that the
# flow builds, then the early sign-off run, the floorplan check and the flow constraints' check on it,
# side by side. Each step's time is printed: ORFS's stages from their logs, the checks by ci-step-%.
CI_CHECKS = early floorplan-check sdc-check sdc-check-selftest sdc-check-eco-selftest
ci-flow: global-place
	@python3 $(FLOW_HOME)/util/genElapsedTime.py -d $(WORK)/logs/asap7/nbldpc/base | sed 's/^/ci-flow: /'
	$(MAKE) --no-print-directory -j 5 --output-sync=target $(patsubst %,ci-step-%,$(CI_CHECKS)) \
	  EARLY_ODB=$(RESULTS)/3_3_place_gp.odb PLACED_ARGS='$(RESULTS)/3_3_place_gp.odb --global'
ci-step-%:
	@start=$$(date +%s); status=0; $(MAKE) --no-print-directory $* || status=$$?; \
	echo "ci-flow: $* $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

ci: test ci-flow

clean:
	rm -rf $(WORK) build/signoff

# Clock tree, routing, ECO, views and the full rebuild
include mk/backend-targets.mk

# Global-route estimate against extraction of the routed block
include mk/study.mk

# Scan, four-state, SLVT, read latency and BIST checks
include mk/checks.mk
