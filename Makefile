# Tapaculo-MBF build

SHELL := /bin/bash
.DELETE_ON_ERROR:
# Every built file is kept, also those that a pattern rule reaches through.
.SECONDARY:

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

LEVELS := mbf_partition mbf_top
BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equiv
PNR_DIR := $(BUILD)/pnr
SIGNOFF_CONFIG_mbf_partition := signoff/mbf_partition.toml
SIGNOFF_CONFIG_mbf_top := signoff/mbf_top.toml

# build/ is a link to a cache on the development machines and a plain folder
# on a fresh checkout.
$(shell [ -e $(BUILD) ] || mkdir -p $(BUILD))

# sources
# Each level reads the files of its design description, or all the RTL where
# that description is missing.
RTL_ALL := rtl/mbf_pkg.sv $(filter-out rtl/mbf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_mbf_partition := $(or $(call design_files,designs/mbf_partition.json),$(RTL_ALL))
RTL_mbf_top := $(or $(call design_files,design.json),$(RTL_ALL))
SDC_FILES_mbf_partition := $(sort $(wildcard constraints/mbf_partition.*.sdc))
SDC_FILES_mbf_top := $(sort $(wildcard constraints/mbf_top.*.sdc))

# The top reads the partition as a black box, or as this timing view if given.
PARTITION_LIB ?=

# content stamps
# $(call stamp,NAME,FILES,WORDS) gives a file that is rewritten only when the
# content of FILES or the WORDS change, so a stage that depends on it is redone
# on a change of content and never for a date alone.
stamp = $(shell mkdir -p $(STAMPS); \
  new=$$( { printf '%s\n' '$(strip $(3))'; sha256sum $(2) 2>&1; } | sha256sum | cut -d' ' -f1); \
  [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$new" ] || echo "$$new" > $(STAMPS)/$(1); \
  echo $(STAMPS)/$(1))

include tools/tools.mk
-include flow/stages.mk
include flow/checks_timing.mk
include flow/eco.mk
include flow/handoff.mk

.PHONY: all lint synth synth-partition synth-top equiv equiv-partition equiv-top sim \
  check-design layout early check-floorplan test signoff clean

all: synth

lint: $(addprefix lint-,$(LEVELS))

synth: synth-partition synth-top
synth-partition: $(SYNTH_DIR)/mbf_partition/synth.v
synth-top: $(SYNTH_DIR)/mbf_top/synth.v

equiv: equiv-partition equiv-top
equiv-partition: $(EQUIV_DIR)/mbf_partition/verdict
equiv-top: $(EQUIV_DIR)/mbf_top/verdict

sim:
	@[ -f tb/run.sh ] || { echo "sim: tb/run.sh is missing"; exit 1; }
	SIM="$(SIM)" bash tb/run.sh

# the handshake runs at the limit of the clock ratio alone
.PHONY: sim-boundary
sim-boundary:
	SIM="$(SIM)" bash tb/run.sh boundary

# resets against triggers from the 143 MHz grade's clk (7.0 ns) to the
# clock-ratio limit (sweep-full steps clk by 0.25 ns)
SWEEP ?= sweep
.PHONY: sim-sweep
sim-sweep:
	SIM="$(SIM)" MBF_TB_BUILD=$(BUILD)/tb/sweep bash tb/run.sh $(SWEEP)

# The 143 MHz grade's handshake: a second trigger one clk_evt edge before,
# at and after the return of evt_ready, placed from the clock periods, at clk
# 7.0 and 8.0 ns (sim-grade-handshake-selftest: bad ready flags, which must
# fail; sim-grade-placement: where the top-level testbench's own triggers and
# resets fall in the handshake at both periods)
.PHONY: sim-grade-handshake sim-grade-handshake-selftest sim-grade-placement
sim-grade-handshake:
	bash tests/grade/run.sh handshake
sim-grade-handshake-selftest:
	bash tests/grade/run.sh selftest
sim-grade-placement:
	bash tests/grade/run.sh placement

# the partition's own testbench, on its ports
PARTITION_TB_BUILD := $(BUILD)/tb/partition
.PHONY: sim-partition
sim-partition:
	@mkdir -p $(PARTITION_TB_BUILD)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mbf_partition_tb -j 4 \
	  -Mdir $(PARTITION_TB_BUILD) -f tb/mbf_partition_tb.f > $(PARTITION_TB_BUILD)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(PARTITION_TB_BUILD)/build.log; exit 1; }
	@$(PARTITION_TB_BUILD)/Vmbf_partition_tb +test=forward +period_ns=8 > $(PARTITION_TB_BUILD)/forward.log 2>&1; \
	  grep -v "^- " $(PARTITION_TB_BUILD)/forward.log | tail -n 2; \
	  [ "$$(grep -v "^- " $(PARTITION_TB_BUILD)/forward.log | grep -v "^$$" | tail -n 1)" = "BENCH PASS" ]

# the partition's clock gates: each gated register and bus output changes only
# at the end of its own cycle (sim-gates-selftest: each gate held open, which
# must fail)
GATES_TB_BUILD := $(BUILD)/tb/gates
GATE_MUTANTS := row_on column_on join_on capture_on read_on
.PHONY: sim-gates sim-gates-selftest
sim-gates:
	@mkdir -p $(GATES_TB_BUILD)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module mbf_partition_gate_tb -j 4 \
	  -Mdir $(GATES_TB_BUILD) -f tb/mbf_partition_gate_tb.f > $(GATES_TB_BUILD)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(GATES_TB_BUILD)/build.log; exit 1; }
	@$(GATES_TB_BUILD)/Vmbf_partition_gate_tb +period_ns=8 > $(GATES_TB_BUILD)/gates.log 2>&1; \
	  grep -v "^- " $(GATES_TB_BUILD)/gates.log | tail -n 2; \
	  [ "$$(grep -v "^- " $(GATES_TB_BUILD)/gates.log | grep -v "^$$" | tail -n 1)" = "BENCH PASS" ]

sim-gates-selftest:
	@failed=0; for mutant in $(GATE_MUTANTS); do \
	  bash tests/mutants/run.sh mbf_partition_gate_$$mutant mbf_partition_gate_tb +period_ns=8 || failed=1; \
	done; [ $$failed -eq 0 ]

# one bench test on a mutant of the RTL, which must fail
#   make sim-mutant MUTANT=mbf_top_93 BENCH=mbf_tb PLUSARGS="+test=swap_event_reset +period_ns=8"
BENCH ?= mbf_tb
.PHONY: sim-mutant
sim-mutant:
	@[ -f tests/mutants/$(MUTANT).patch ] || { echo "sim-mutant: no tests/mutants/$(MUTANT).patch"; exit 2; }
	bash tests/mutants/run.sh $(MUTANT) $(BENCH) $(PLUSARGS)

# the SWAPPED checks of the top-level testbench and their guards against bad
# inputs of the RTL (eco-bench-selftest is the name of release 1.5)
.PHONY: bench-selftest-swapped eco-bench-selftest
bench-selftest-swapped:
	bash tests/mutants/swapped.sh
eco-bench-selftest: bench-selftest-swapped

# the memory test with one fault a run forced into a macro's model: every class
# into all 20 macros, one macro a class (rotated by FAULT_ROTATION), or the
# short form on a controller that skips a March element, which must miss
FAULT_ROTATION ?= 0
.PHONY: fault-bench fault-bench-short fault-bench-selftest
fault-bench:
	bash tests/faults/run.sh full
fault-bench-short:
	FAULT_ROTATION=$(FAULT_ROTATION) bash tests/faults/run.sh short
fault-bench-selftest:
	bash tests/faults/run.sh selftest

# sign-off checks of the sources, partition first
# The mutants repeat the bench many times; each level takes about ten minutes.
SIGNOFF_JOBS ?= 6
.PHONY: check-design-partition check-design-top
check-design: check-design-partition check-design-top
check-design-partition:
	signoff run $(SIGNOFF_CONFIG_mbf_partition) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)
check-design-top:
	signoff run $(SIGNOFF_CONFIG_mbf_top) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS)

# The 143 MHz grade's configurations read the same RTL and bench at 7.0 ns;
# coverage and mutants are the 125 MHz runs'.
.PHONY: check-design-grade
check-design-grade:
	@failed=0; for level in $(LEVELS); do \
	  signoff run signoff/$$level.grade_143.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$$level.grade_143.design || failed=1; \
	done; [ $$failed -eq 0 ]

# The layout flow of both levels to their final GDS, with the placement
# pictures and the trial congestion reports on the way
LAYOUT_GOAL ?= pnr-place mbf_partition-final mbf_top-final
layout: $(LAYOUT_GOAL)

# Slack, routing, antennas and electrical rules of each level's final layout,
# by the sign-off command's own checks
.PHONY: check-layout check-layout-partition check-layout-top
check-layout: check-layout-partition check-layout-top
check-layout-partition:
	signoff run $(SIGNOFF_CONFIG_mbf_partition) --only slack,routing,antenna,electrical -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/mbf_partition.layout
check-layout-top:
	signoff run $(SIGNOFF_CONFIG_mbf_top) --only slack,routing,antenna,electrical -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/mbf_top.layout

# Power and static drop on the mission workload and on the memory test, side
# by side. Each level runs both workloads, the partition first, because the
# top takes each partition's power from the partition's run of the same
# workload. TEST_WORKLOAD gives the memory test's plusargs, with their +,
# since no run of either bench is the plain test alone.
MISSION_WORKLOAD := test=workload
MISSION_WINDOW := workload_start_ns workload_end_ns
TEST_WORKLOAD ?= +test=mbist
TEST_WINDOW := bist_start_ns bist_end_ns
POWER_CHECKS := power,ir
# The top counts a partition with its own run's power only when that run has
# read the same GDS, so the partition's runs add LVS (about 8 minutes).
PARTITION_POWER_CHECKS := power,ir,lvs
power_vars = -D power_workload=$(1) -D power_from=$(word 1,$(2)) -D power_to=$(word 2,$(2))
# GRADE= runs the 125 MHz configurations, GRADE=grade_143 the 143 MHz ones,
# on the same layout, with folders of their own.
GRADE ?=
grade_suffix = $(if $(GRADE),.$(GRADE))
.PHONY: test-power test-power-grades
test-power:
	signoff run signoff/mbf_partition$(grade_suffix).toml --only $(PARTITION_POWER_CHECKS) -j $(SIGNOFF_JOBS) \
	  $(call power_vars,$(MISSION_WORKLOAD),$(MISSION_WINDOW)) --out $(BUILD)/signoff/mbf_partition$(grade_suffix).mission
	signoff run signoff/mbf_partition$(grade_suffix).toml --only $(PARTITION_POWER_CHECKS) -j $(SIGNOFF_JOBS) \
	  $(call power_vars,$(TEST_WORKLOAD),$(TEST_WINDOW)) --out $(BUILD)/signoff/mbf_partition$(grade_suffix).test
	signoff run signoff/mbf_top$(grade_suffix).toml --only $(POWER_CHECKS) -j $(SIGNOFF_JOBS) \
	  $(call power_vars,$(MISSION_WORKLOAD),$(MISSION_WINDOW)) \
	  -D partition_report=$(BUILD)/signoff/mbf_partition$(grade_suffix).mission/report.json \
	  --out $(BUILD)/signoff/mbf_top$(grade_suffix).mission
	signoff run signoff/mbf_top$(grade_suffix).toml --only $(POWER_CHECKS) -j $(SIGNOFF_JOBS) \
	  $(call power_vars,$(TEST_WORKLOAD),$(TEST_WINDOW)) \
	  -D partition_report=$(BUILD)/signoff/mbf_partition$(grade_suffix).test/report.json \
	  --out $(BUILD)/signoff/mbf_top$(grade_suffix).test
	@python3 flow/power_compare.py \
	  $(foreach level,$(LEVELS),--level $(level)$(grade_suffix) $(BUILD)/signoff/$(level)$(grade_suffix).mission/report.json \
	    $(BUILD)/signoff/$(level)$(grade_suffix).test/report.json)

# both grades side by side
test-power-grades:
	@$(MAKE) --no-print-directory -j 2 -Otarget test-power-grade-125 test-power-grade-143
.PHONY: test-power-grade-125 test-power-grade-143
test-power-grade-125:
	@$(MAKE) --no-print-directory test-power GRADE=
test-power-grade-143:
	@$(MAKE) --no-print-directory test-power GRADE=grade_143

# The kit's extra DRC rules on each level's final GDS. Sign-off leaves them out
# of every run of a design of over 10,000 cells, so the configuration is copied
# with them switched on and only drc runs.
EXTRA_DRC_DIR := $(BUILD)/extra_drc
EXTRA_DRC_LEVELS ?= $(LEVELS)
EXTRA_DRC_CONFIGS ?= $(foreach level,$(EXTRA_DRC_LEVELS),signoff/$(level).toml)
.PHONY: extra-drc
extra-drc:
	@mkdir -p $(EXTRA_DRC_DIR)
	@for config in $(EXTRA_DRC_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  sed '/^\[decks\]/,/^$$/d' $$config > $(EXTRA_DRC_DIR)/$$name.toml; \
	  printf '\n[decks]\nextra_rules = true\n' >> $(EXTRA_DRC_DIR)/$$name.toml; \
	done
	@failed=0; for config in $(EXTRA_DRC_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $(EXTRA_DRC_DIR)/$$name.toml --only drc -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/$$name.extra_drc || failed=1; \
	done; [ $$failed -eq 0 ]

# Constraints and taps of each level, on its latest placed DEF or else on its
# synthesized netlist.
EARLY_STAGES := 5_place 4_place_global 3_pdn 2_scan 1_floorplan
early: synth
	@for level in $(LEVELS); do \
	  input=$(SYNTH_DIR)/$$level/synth.v; \
	  for stage in $(EARLY_STAGES); do \
	    if [ -f $(PNR_DIR)/$$level/$$stage.def ]; then input=$(PNR_DIR)/$$level/$$stage.def; break; fi; \
	  done; \
	  echo "signoff run signoff/$$level.toml --early $$input -j $(SIGNOFF_JOBS)"; \
	  signoff run signoff/$$level.toml --early $$input -j $(SIGNOFF_JOBS) || exit 1; \
	done

# utilization, keep-outs, pin sides, macro orientation, chains and layers
FLOORPLAN_CHECK ?= flow/check_targets.tcl
check-floorplan:
	@[ -f $(FLOORPLAN_CHECK) ] || { echo "check-floorplan: $(FLOORPLAN_CHECK) is missing"; exit 1; }
	@failed=0; for level in $(LEVELS); do \
	  DESIGN=$$level RESULTS=$(PNR_DIR)/$$level $(PNR) $(PNR_FLAGS) -exit $(FLOORPLAN_CHECK) || failed=1; \
	done; [ $$failed -eq 0 ]

.PHONY: check-targets-selftest check-scan check-xprop

# the floorplan check on bad copies of the partition's placed database
check-targets-selftest:
	@PNR="$(PNR) $(PNR_FLAGS)" bash tests/cases/check_targets/run.sh

# a pattern through every chain of both levels, and through a broken chain
check-scan: scan-shift-mbf_partition scan-shift-mbf_top scan-shift-broken

# no control output unknown after reset, on the RTL and on a copy without a reset
check-xprop: xprop-top xprop-broken

# Reset crossings of the synthesized top: no asynchronously asserted reset may
# reach the D or enable pin of a register that it does not clear, except at a
# listed synchronizer. The event interface must pass, and findings elsewhere
# are listed as known. (check-reset-crossings-selftest: bad netlists, which
# must fail, then the synthesized top)
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_CROSSINGS = python3 flow/reset_crossings.py \
  --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --liberty $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(if $(PARTITION_LIB),--liberty $(PARTITION_LIB) --block mbf_partition,--block mbf_partition=rtl/mbf_partition.sv) \
  --reset rst_n --reset rst_evt_n --constant scan_mode=0 --constant scan_en=0 \
  --scope u_event_interface --synchronizers flow/reset_synchronizers.txt
.PHONY: check-reset-crossings check-reset-crossings-selftest
check-reset-crossings: $(SYNTH_DIR)/mbf_top/synth.v
	@$(RESET_CROSSINGS) $<
check-reset-crossings-selftest: $(SYNTH_DIR)/mbf_top/synth.v
	@RESET_CROSSINGS="$(RESET_CROSSINGS)" NETLIST=$< bash tests/cases/reset_crossings/run.sh

# the resets run at every power-up length from 0 to 200 ns
.PHONY: check-power-up
check-power-up:
	bash tests/cases/power_up/run.sh

# CI: every step runs, side by side where they are independent, and the run
# fails if any step failed
include flow/ci.mk

# the whole flow from a clean checkout, the full sign-off of each level, then
# the project's own checks of the signed-off layouts (SIGNOFF_FLAGS=--record
# writes the figures to runs/signoff.csv)
SIGNOFF_FLAGS ?=
signoff: synth equiv
	$(MAKE) layout LAYOUT_GOAL="mbf_partition-final mbf_top-final"
	$(MAKE) -j 2 -Otarget signoff-grade-125 signoff-grade-143
	$(MAKE) check-floorplan check-scan check-xprop flat-timing flat-timing-grade clock-report

# One layout, signed off at each grade: the partition first, since the top
# takes its power from the partition's run of the same grade. The two grades
# run side by side.
.PHONY: signoff-grade-125 signoff-grade-143
signoff-grade-125:
	signoff run signoff/mbf_partition.toml $(SIGNOFF_FLAGS)
	signoff run signoff/mbf_top.toml $(SIGNOFF_FLAGS)
signoff-grade-143:
	signoff run signoff/mbf_partition.grade_143.toml $(SIGNOFF_FLAGS)
	signoff run signoff/mbf_top.grade_143.toml $(SIGNOFF_FLAGS)

# standard cells of each level, synthesized and placed, by origin
.PHONY: cell-counts
cell-counts:
	@python3 flow/cell_counts.py --synth $(SYNTH_DIR) --pnr $(PNR_DIR)

clean:
	rm -rf $(BUILD)/stamps $(SYNTH_DIR) $(EQUIV_DIR) $(PNR_DIR) $(BUILD)/signoff

# Pictures of the final layouts for the documents (committed, made by this rule)
OPENROAD ?= openroad
DOC_IMAGE_WIDTH := 800
doc/images/%.png: $(PNR_DIR)/%/8_final.def flow/picture.tcl
	@mkdir -p doc/images $(PNR_DIR)/$*/reports
	DESIGN=$* RESULTS=$(PNR_DIR)/$* PNR_DIR=$(PNR_DIR) DEF=$< IMAGE=$(PNR_DIR)/$*/reports/8_final.png \
	  PICTURE_HIDE="Layers/Metal1" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/$*/reports/8_final_picture.log 2>&1
	convert $(PNR_DIR)/$*/reports/8_final.png -resize $(DOC_IMAGE_WIDTH)x $@

.PHONY: doc-images
doc-images: doc/images/mbf_partition.png doc/images/mbf_top.png
