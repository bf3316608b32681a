# Global-route estimate against extraction of the detailed route, at the slow corner
# Included by the Makefile after ORFS and RESULTS are set.

STUDY_GRT_ODB ?= $(RESULTS)/5_1_grt.odb
STUDY_ROUTE_ODB ?= $(RESULTS)/5_route.odb
STUDY_SPEF ?=
STUDY_DIR ?= build/study
STUDY_THREADS ?= 2

STUDY_OUT = $(abspath $(STUDY_DIR))
STUDY_EXTRACT_SPEF = $(if $(STUDY_SPEF),$(abspath $(STUDY_SPEF)),$(STUDY_OUT)/extract.spef)
# One OpenROAD session a view: $(1) is the mode, $(2) the database.
STUDY_SESSION = /usr/bin/time -f "estimate-study: $(1) session %e s, %M kB peak" -o $(STUDY_OUT)/$(1).time \
	$(ORFS) FLOW_VARIANT=study NUM_CORES=$(STUDY_THREADS) RUN_SCRIPT=scripts/estimate_vs_extraction.tcl \
	COMPARE_MODE=$(1) COMPARE_ODB=$(abspath $(2)) COMPARE_DIR=$(STUDY_OUT) RUN_LOG_NAME_STEM=study_$(1) run \
	> $(STUDY_OUT)/$(1).log 2>&1

.PHONY: estimate-study estimate-study-selftest

# The two sessions run side by side, since the estimate waits for the paths, slew pins and nets that
# the extraction picks. The outputs of an earlier run are deleted first, so that the estimate never
# reads an old pick (a reused extraction named by STUDY_SPEF stays).
estimate-study:
	@mkdir -p $(STUDY_OUT)
	@cd $(STUDY_OUT) && rm -f pick.txt pick.txt.tmp extract.failed tables.rst route.def estimate.spef \
	  $(if $(STUDY_SPEF),,extract.spef) $(foreach mode,estimate extract,$(addprefix $(mode).,log time nets.tsv \
	  endpoints.tsv paths.rpt slews.tsv length.rpt)) extract.limits.rpt
	@status=0; \
	( $(call STUDY_SESSION,extract,$(STUDY_ROUTE_ODB)) COMPARE_SPEF=$(if $(STUDY_SPEF),$(STUDY_EXTRACT_SPEF)) \
	  || { touch $(STUDY_OUT)/extract.failed; exit 1; } ) & extract=$$!; \
	( $(call STUDY_SESSION,estimate,$(STUDY_GRT_ODB)) ) & estimate=$$!; \
	wait $$extract || status=1; \
	wait $$estimate || status=1; \
	cat $(STUDY_OUT)/extract.time $(STUDY_OUT)/estimate.time; \
	if [ $$status -ne 0 ]; then \
	  tail -n 5 $(STUDY_OUT)/extract.log $(STUDY_OUT)/estimate.log; \
	  echo "estimate-study: a session failed (logs in $(STUDY_DIR))"; exit 1; \
	fi
	python3 scripts/estimate_vs_extraction.py --dir $(STUDY_OUT) --extract-spef $(STUDY_EXTRACT_SPEF) \
	  --output $(STUDY_OUT)/tables.rst

# Each case tests/cases/study_NAME.sh spoils one output in a linked copy of STUDY_DIR, and the
# reducer must then fail with the case's '# expect:' pattern.
STUDY_BAD = $(STUDY_OUT)-selftest

estimate-study-selftest:
	@failed=0; \
	for case in tests/cases/study_*.sh; do \
	  name=$$(basename $$case .sh); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $(STUDY_BAD); cp -rs $(STUDY_OUT) $(STUDY_BAD); \
	  if [ -z "$$expect" ] || ! bash $$case $(STUDY_BAD); then \
	    echo "estimate-study-selftest: $$name MISS, the case has no pattern or does not apply"; failed=1; continue; \
	  fi; \
	  if python3 scripts/estimate_vs_extraction.py --dir $(STUDY_BAD) \
	       --extract-spef $(if $(STUDY_SPEF),$(STUDY_EXTRACT_SPEF),$(STUDY_BAD)/extract.spef) \
	       --output $(STUDY_BAD)/selftest.rst > $(STUDY_BAD).txt 2>&1; then \
	    echo "estimate-study-selftest: $$name MISS, the reducer passed"; failed=1; \
	  elif grep -q -E "FAIL .*$$expect" $(STUDY_BAD).txt; then \
	    echo "estimate-study-selftest: $$name failed as expected"; sed 's/^/  /' $(STUDY_BAD).txt; \
	  else \
	    echo "estimate-study-selftest: $$name MISS, the reducer failed without '$$expect'"; failed=1; \
	    sed 's/^/  /' $(STUDY_BAD).txt; \
	  fi; \
	done; \
	rm -rf $(STUDY_BAD) $(STUDY_BAD).txt; \
	exit $$failed

# Hold at the fast corner in both views (scripts/hold_endpoints.tcl), reduced by scripts/hold_endpoints.py.
# The extraction is read from STUDY_SPEF, which must be given.
.PHONY: hold-study
hold-study:
	@mkdir -p $(STUDY_OUT)
	@test -n "$(STUDY_SPEF)" || { echo "hold-study: STUDY_SPEF names no extraction"; exit 1; }
	@status=0; \
	for mode in estimate extract; do \
	  if [ $$mode = estimate ]; then odb=$(abspath $(STUDY_GRT_ODB)); else odb=$(abspath $(STUDY_ROUTE_ODB)); fi; \
	  ( $(ORFS) FLOW_VARIANT=study NUM_CORES=$(STUDY_THREADS) RUN_SCRIPT=scripts/hold_endpoints.tcl COMPARE_MODE=$$mode \
	    COMPARE_ODB=$$odb COMPARE_DIR=$(STUDY_OUT) COMPARE_SPEF=$(abspath $(STUDY_SPEF)) RUN_LOG_NAME_STEM=hold_$$mode run \
	    > $(STUDY_OUT)/hold_$$mode.log 2>&1 ) & \
	done; \
	wait %1 || status=1; wait %2 || status=1; \
	if [ $$status -ne 0 ]; then echo "hold-study: a session failed (logs in $(STUDY_DIR))"; exit 1; fi
	python3 scripts/hold_endpoints.py $(STUDY_OUT) | tee $(STUDY_OUT)/hold.txt

# Slew over repair_design's level on the tree step's database with placement and with global-route
# parasitics, and the global-route length of the nets behind it (scripts/grt_slew_probe.tcl, reduced by
# scripts/grt_slew_probe.py): why global route's slew repair finds what the tree step's never sees.
PROBE_ODB ?= $(RESULTS)/4_cts.odb
PROBE_SDC ?= $(RESULTS)/4_cts.sdc
PROBE_DIR ?= build/grt-slew-probe
.PHONY: grt-slew-probe
grt-slew-probe:
	@mkdir -p $(PROBE_DIR)
	$(ORFS) FLOW_VARIANT=probe NUM_CORES=$(STUDY_THREADS) RUN_SCRIPT=scripts/grt_slew_probe.tcl \
	  PROBE_ODB=$(abspath $(PROBE_ODB)) PROBE_SDC=$(abspath $(PROBE_SDC)) PROBE_DIR=$(abspath $(PROBE_DIR)) \
	  RUN_LOG_NAME_STEM=grt_slew_probe run > $(PROBE_DIR)/probe.log 2>&1
	python3 scripts/grt_slew_probe.py $(PROBE_DIR) | tee $(PROBE_DIR)/probe.txt

# Each case tests/cases/probe_NAME.sh spoils one output in a linked copy of PROBE_DIR, and the reducer
# must then fail with the case's '# expect:' pattern.
PROBE_BAD = $(abspath $(PROBE_DIR))-selftest
.PHONY: grt-slew-probe-selftest
grt-slew-probe-selftest:
	@failed=0; \
	for case in tests/cases/probe_*.sh; do \
	  name=$$(basename $$case .sh); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $(PROBE_BAD); cp -rs $(abspath $(PROBE_DIR)) $(PROBE_BAD); \
	  if [ -z "$$expect" ] || ! bash $$case $(PROBE_BAD); then \
	    echo "grt-slew-probe-selftest: $$name MISS, the case has no pattern or does not apply"; failed=1; continue; \
	  fi; \
	  if python3 scripts/grt_slew_probe.py $(PROBE_BAD) > $(PROBE_BAD).txt 2>&1; then \
	    echo "grt-slew-probe-selftest: $$name MISS, the reducer passed"; failed=1; \
	  elif grep -q -E "FAIL .*$$expect" $(PROBE_BAD).txt; then \
	    echo "grt-slew-probe-selftest: $$name failed as expected"; sed 's/^/  /' $(PROBE_BAD).txt; \
	  else \
	    echo "grt-slew-probe-selftest: $$name MISS, the reducer failed without '$$expect'"; failed=1; \
	    sed 's/^/  /' $(PROBE_BAD).txt; \
	  fi; \
	done; \
	rm -rf $(PROBE_BAD) $(PROBE_BAD).txt; \
	exit $$failed
