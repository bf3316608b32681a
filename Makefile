# Build, check and sign off the nbldpc block

FLOW_HOME ?= /opt/orfs/flow
WORK = build/flow
NUM_CORES = 8
RESULTS = $(WORK)/results/asap7/nbldpc/base
REPORTS = $(WORK)/reports/asap7/nbldpc/base

# The platform sets DONT_USE_CELLS after our config, so the full list goes on make's command line.
# DFFHQx4 has no scan twin, and we want every flop to map to DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all test synth units floorplan global-place place grt image congestion-image route-image unit-image early \
	floorplan-check ci ci-flow clean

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

# CI's flow: global placement, then the early sign-off run and the floorplan targets on it
ci-flow: global-place
	$(MAKE) --no-print-directory early floorplan-check EARLY_ODB=$(RESULTS)/3_3_place_gp.odb \
	  PLACED_ARGS='$(RESULTS)/3_3_place_gp.odb --global'

ci: test ci-flow

clean:
	rm -rf $(WORK) build/signoff

# Clock tree, routing, ECO, views and the full rebuild
include mk/backend-targets.mk

# Scan, four-state, SLVT, read latency and BIST checks
include mk/checks.mk
