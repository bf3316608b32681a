# Back end: clock tree, routing, final report, timing ECO and hand-off views
# Included by the Makefile after ORFS, WORK, RESULTS and REPORTS are set.

ECO_RESULTS = $(WORK)/results/asap7/nbldpc/eco
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco
VIEWS = build/views
# The views and checks read the base run's final database, or the ECO's with FINAL_VARIANT=eco.
FINAL_VARIANT ?= base
FINAL_RESULTS = $(WORK)/results/asap7/nbldpc/$(FINAL_VARIANT)
VIEWS_ORFS = $(ORFS) FLOW_VARIANT=views

.PHONY: cts global-route route final eco eco-repair eco-route eco-swap views views-check views-check-selftest macro-placement signoff \
	signoff-views-checks worst-paths

# The tree step loads the typical corner too, for the clock slew of the sinks (flow/post_cts.tcl).
cts:
	$(ORFS) CORNERS='slow fast typ' cts

# Global route alone, to judge congestion and timing before detailed routing
global-route:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

# The ECO reads the base run's routed database and leaves its own, with report and GDS, in the eco variant.
# Its detailed route runs alone on a pinned eight threads: it routes every signal wire again, and the
# router's first pass covers the whole die (about 40 GB, as in the flow's own detailed route), so
# nothing else may run beside it (flow/eco_route.tcl says why the other wires can't stay).
ECO_ROUTE_CORES = 8
eco:
	$(MAKE) --no-print-directory eco-repair
	$(MAKE) --no-print-directory eco-route
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-swap

eco-repair:
	$(ECO_ORFS) ECO_SOURCE_ODB=$(abspath $(RESULTS)/5_route.odb) RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_eco run

eco-route:
	$(ECO_ORFS) NUM_CORES=$(ECO_ROUTE_CORES) ECO_SOURCE_ODB=$(abspath $(RESULTS)/5_route.odb) RUN_SCRIPT=flow/eco_route.tcl \
	  RUN_LOG_NAME_STEM=6_eco_route run

eco-final:
	$(ECO_ORFS) do-6_report do-gds
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v

# Threshold-voltage swaps for the slews that the ECO route left near the limit, on the routed wires. The
# final report and GDS are written again only if the session swapped a cell (it then writes 6_1_fill.odb).
eco-swap:
	$(ECO_ORFS) RUN_SCRIPT=flow/eco_swap.tcl RUN_LOG_NAME_STEM=6_eco_swap run
	if [ $(ECO_RESULTS)/6_1_fill.odb -nt $(ECO_RESULTS)/6_final.odb ]; then $(ECO_ORFS) do-6_report do-gds; fi

# Hand-off views, one OpenROAD session a corner for the timing models, then the load check. The folder
# is emptied first, so that a view that fails to appear is never stood in for by an old one.
VIEWS_SESSION = $(VIEWS_ORFS) FINAL_VARIANT=$(FINAL_VARIANT) VIEWS_DIR=$(abspath $(VIEWS)) \
	VIEWS_FIRST_CORNER=slow RUN_SCRIPT=flow/views.tcl
MODE_SDC = constraints/nbldpc_func.sdc constraints/nbldpc_mbist.sdc constraints/nbldpc_scan.sdc \
	constraints/nbldpc_environment.sdc

views:
	rm -rf $(VIEWS)
	$(VIEWS_SESSION) CORNERS=slow RUN_LOG_NAME_STEM=7_views_slow run
	$(VIEWS_SESSION) CORNERS=fast RUN_LOG_NAME_STEM=7_views_fast run
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS)/nbldpc.gds
	mkdir -p $(VIEWS)/constraints
	cp $(MODE_SDC) $(VIEWS)/constraints/
	$(MAKE) --no-print-directory views-check

# Load check in sessions of its own on the views alone: the abstract and both timing models under a
# two-instance top, then the simulation netlist with the cell and macro libraries, its SPEF at each
# corner (with the functional mode) and the constraints of one mode a session, since the port budgets
# of a mode can't be read over another's.
VIEWS_CHECK = $(VIEWS_ORFS) RUN_SCRIPT=scripts/check_views.tcl
VIEWS_MODES = func mbist scan

views-check:
	@failed=0; \
	$(VIEWS_CHECK) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_CHECK_STAGE=abstract \
	  RUN_LOG_NAME_STEM=7_views_check_abstract run || failed=1; \
	for mode in $(VIEWS_MODES); do \
	  spef=$$(test $$mode = func && echo 1 || echo 0); \
	  $(VIEWS_CHECK) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_CHECK_STAGE=netlist VIEWS_CHECK_MODE=$$mode \
	    VIEWS_CHECK_SPEF=$$spef RUN_LOG_NAME_STEM=7_views_check_$$mode run || failed=1; \
	done; \
	grep -h "^views-check: " $(foreach stage,abstract $(VIEWS_MODES),$(WORK)/logs/asap7/nbldpc/views/7_views_check_$(stage).log) \
	  > $(VIEWS)/check.txt; \
	exit $$failed

# Each case tests/cases/views_STAGE_NAME.sh spoils one view in a linked copy of the folder. The check
# of that stage (in the functional mode) must fail on every case, with a failure line that matches the
# case's '# expect:' pattern, so that a case which fails for another reason counts as a miss.
VIEWS_BAD = build/views-selftest

views-check-selftest:
	@failed=0; \
	for case in tests/cases/views_*_*.sh; do \
	  name=$$(basename $$case .sh); stage=$$(echo $$name | cut -d_ -f2); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(WORK)/logs/asap7/nbldpc/views/7_views_selftest_$$name.log; \
	  rm -rf $(VIEWS_BAD); cp -rs $(abspath $(VIEWS)) $(VIEWS_BAD); \
	  if [ -z "$$expect" ] || ! bash $$case $(VIEWS_BAD); then \
	    echo "views-check-selftest: $$name MISS, the case has no pattern or does not apply"; failed=1; continue; \
	  fi; \
	  if $(VIEWS_CHECK) VIEWS_DIR=$(abspath $(VIEWS_BAD)) VIEWS_CHECK_STAGE=$$stage VIEWS_CHECK_MODE=func \
	       VIEWS_CHECK_SPEF=0 RUN_LOG_NAME_STEM=7_views_selftest_$$name run >/dev/null 2>&1; then \
	    echo "views-check-selftest: $$name MISS, the check passed"; failed=1; \
	  elif grep -q -E "^views-check: FAIL .*$$expect" $$log; then \
	    echo "views-check-selftest: $$name failed as expected"; \
	    grep "^views-check: .*FAIL" $$log | sed 's/^/  /'; \
	  else \
	    echo "views-check-selftest: $$name MISS, the check failed without '$$expect'"; failed=1; \
	    grep "^views-check: .*FAIL\|^Error" $$log | sed 's/^/  /'; \
	  fi; \
	done; \
	rm -rf $(VIEWS_BAD); \
	exit $$failed

# Macro placement table of the final database, committed as doc/macro_placement.csv
macro-placement:
	$(VIEWS_ORFS) FINAL_VARIANT=$(FINAL_VARIANT) MACRO_PLACEMENT_CSV=$(abspath doc/macro_placement.csv) \
	  RUN_SCRIPT=scripts/write_macro_placement.tcl RUN_LOG_NAME_STEM=7_macro_placement run

# Full rebuild from a clean tree through the timing ECO, then the views, sign-off and the project
# checks, all on the ECO's database. The ECO reads the routed database, so the base run's own final
# report and GDS (make final) are left out. Sign-off records its figures into runs/signoff.csv
# (committed after a run that moves them). Sign-off reads neither the views nor the checks' outputs, so
# the views (about 11 minutes in run release-cnu2) and the project checks (about 9) run beside it, each
# with its own log, and sign-off takes SIGNOFF_JOBS of the 15 cores so that the three together don't
# oversubscribe the machine. Each part runs whatever the others' verdicts, and the target fails at the
# end if any failed.
SIGNOFF_JOBS = 12
signoff: clean
	$(MAKE) synth floorplan place cts route eco
	$(MAKE) --no-print-directory signoff-views-checks

# The part of make signoff after the ECO, on the database that the ECO left
signoff-views-checks:
	@mkdir -p build; status=0; \
	$(MAKE) --no-print-directory views FINAL_VARIANT=eco > build/make-views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory checks FINAL_VARIANT=eco > build/make-checks.log 2>&1 & checks=$$!; \
	signoff run signoff/nbldpc.toml -D variant=eco -j $(SIGNOFF_JOBS) --record --out build/signoff/full || status=1; \
	wait $$views || { echo "make signoff: the views or their load check failed (build/make-views.log)"; status=1; }; \
	wait $$checks || { echo "make signoff: the project checks failed (build/make-checks.log)"; status=1; }; \
	cat build/make-views.log build/make-checks.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: sign-off, the views or the project checks failed"; fi; \
	exit $$status

# Worst five setup paths of func and mbist at SS and hold paths of every mode at FF, one OpenROAD session
# a mode and corner, since delays mix with several corners loaded. WORST_PATHS_SIGNOFF names a sign-off
# output folder whose parasitics/SS.spef and FF.spef are read instead of the flow's single SPEF.
WORST_PATHS_DIR ?= build/worst-paths/$(FINAL_VARIANT)
WORST_PATHS_RST ?= $(WORST_PATHS_DIR)/worst_paths.rst
WORST_PATHS_SIGNOFF ?=
WORST_PATHS_RUNS = setup:func:SS setup:mbist:SS hold:func:FF hold:mbist:FF hold:scan:FF

worst-paths:
	@mkdir -p $(WORST_PATHS_DIR)
	@set -e; rows=; \
	for run in $(WORST_PATHS_RUNS); do \
	  check=$${run%%:*}; corner=$${run##*:}; mode=$${run#*:}; mode=$${mode%:*}; \
	  spef=$(if $(WORST_PATHS_SIGNOFF),$(WORST_PATHS_SIGNOFF)/parasitics/$$corner.spef,$(FINAL_RESULTS)/6_final.spef); \
	  stem=$(WORST_PATHS_DIR)/$${check}_$${mode}_$$corner; rm -f $$stem.tsv; \
	  echo "worst-paths: $$check $$mode $$corner with $$spef"; \
	  WORST_PATHS_ODB=$(FINAL_RESULTS)/6_final.odb WORST_PATHS_SPEF=$$spef WORST_PATHS_MODE=$$mode \
	  WORST_PATHS_CORNER=$$corner WORST_PATHS_CHECK=$$check WORST_PATHS_TSV=$$stem.tsv WORST_PATHS_ROOT=$(CURDIR) \
	  FLOW_HOME=$(FLOW_HOME) /usr/bin/time -f "worst-paths: %e s, %M kB peak" -o $$stem.time \
	    openroad -no_splash -no_init -threads 2 -exit scripts/worst_paths.tcl > $$stem.log 2>&1 \
	    || { tail -n 5 $$stem.log; exit 1; }; \
	  grep "^worst_paths: " $$stem.log; cat $$stem.time; rows="$$rows $$stem.tsv"; \
	done; \
	python3 scripts/worst_paths.py --output $(WORST_PATHS_RST) $$rows
