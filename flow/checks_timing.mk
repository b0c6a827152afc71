# Flat timing and clock skew across the partitions and the top

STA ?= sta
FLAT_DIR ?= $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
# the 8.0 ns SDCs, or FLAT_SDC_PREFIX=constraints/mbf_top.grade_143 for 7.0 ns
FLAT_SDC_PREFIX ?= constraints/mbf_top

.PHONY: flat-timing flat-timing-grade clock-report flat-timing-selftest

# flat timing at the 143 MHz grade's 7.0 ns
flat-timing-grade:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_grade_143 \
	  FLAT_SDC_PREFIX=constraints/mbf_top.grade_143

# One session for each mode and corner. Every session runs, and the target
# fails if any of them failed.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/$$mode.$$corner.log; \
	  MODE=$$mode CORNER=$$corner FLAT_DIR=$(FLAT_DIR) PNR_DIR=$(PNR_DIR) SDC_PREFIX=$(FLAT_SDC_PREFIX) \
	    $(STA) -no_splash -threads $(FLAT_THREADS) -exit flow/flat_timing.tcl > $$log 2>&1 </dev/null \
	    || failed=$$((failed + 1)); \
	  grep -v '^Warning' $$log | sed -n '/^flat timing, mode/,$$p'; \
	  grep -q '^PASS\|^FAIL' $$log || { echo "FAIL flat timing: $$mode $$corner stopped, see $$log"; tail -5 $$log; }; \
	done; done; \
	[ $$failed -eq 0 ]

clock-report:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  log=$(FLAT_DIR)/clock.$$corner.log; \
	  CORNER=$$corner FLAT_DIR=$(FLAT_DIR) PNR_DIR=$(PNR_DIR) \
	    $(STA) -no_splash -threads $(FLAT_THREADS) -exit flow/clock_report.tcl > $$log 2>&1 </dev/null \
	    || failed=$$((failed + 1)); \
	  grep -v '^Warning' $$log | sed -n '/^clock clk, corner/,$$p'; \
	  grep -q '^PASS\|^FAIL' $$log || { echo "FAIL clock report: $$corner stopped, see $$log"; tail -5 $$log; }; \
	done; \
	[ $$failed -eq 0 ]

# both scripts on bad inputs, which must fail for the expected reason
flat-timing-selftest:
	@STA="$(STA) -no_splash -threads $(FLAT_THREADS)" PNR_DIR=$(PNR_DIR) bash tests/cases/flat_timing/run.sh
