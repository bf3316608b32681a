# Project checks of the targets that sign-off does not measure
# Included by the Makefile after RESULTS and the back-end targets are set.

SHELL = /bin/bash
CHECKS = build/checks
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb

.PHONY: checks scan-chains scan-shift xcheck slvt read-latency bist-check

# Every check runs, and the target fails at the end if any of them failed.
checks:
	@mkdir -p $(CHECKS); failed=0; \
	for check in floorplan-check scan-chains scan-shift xcheck slvt read-latency bist-check; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	grep -h -E "^(floorplan|scan chains|scan shift|xcheck|slvt share|read_latency|bist_cycles|bist_fault):" \
	  $(CHECKS)/*.txt | tee $(CHECKS)/summary.txt; \
	exit $$failed

scan-chains:
	@mkdir -p $(CHECKS)
	set -o pipefail; openroad -python -exit scripts/scan_chains.py -- $(FINAL_ODB) 2>&1 | tee $(CHECKS)/scan-chains.txt

scan-shift:
	@mkdir -p $(CHECKS)
	set -o pipefail; scripts/scan_shift.sh $(FINAL_ODB) build/scan 2>&1 | tee $(CHECKS)/scan-shift.txt

xcheck:
	@mkdir -p $(CHECKS)
	set -o pipefail; scripts/xcheck.sh build/xcheck 2>&1 | tee $(CHECKS)/xcheck.txt

slvt:
	@mkdir -p $(CHECKS)
	set -o pipefail; python3 scripts/slvt_share.py $(FINAL_ODB) 2>&1 | tee $(CHECKS)/slvt.txt

read-latency:
	@mkdir -p $(CHECKS)
	set -o pipefail; scripts/read_latency.sh build/read_latency 2>&1 | tee $(CHECKS)/read-latency.txt

bist-check:
	@mkdir -p $(CHECKS)
	set -o pipefail; scripts/bist_check.sh build/bist_check 2>&1 | tee $(CHECKS)/bist-check.txt
