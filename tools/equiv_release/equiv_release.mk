# Equivalence of the RTL with an earlier release's RTL in mission mode
#   make equiv-release LEVEL=mbf_top [EQUIV_RELEASE_BASE=f03e475] [EQUIV_RELEASE_REVISED=COMMIT]
#     [EQUIV_RELEASE_BOX="mbf_partition mbf_sequencer"] [EQUIV_RELEASE_VALID=1] [EQUIV_RELEASE_MODE=replace]
# The new release is the work tree unless EQUIV_RELEASE_REVISED names a commit.
# EQUIV_RELEASE_BOX keeps modules boxes in both releases, which holds only
# with each of them proved on its own (LEVEL=mbf_sequencer, say).
# EQUIV_RELEASE_VALID=1 compares the partition's bus outputs in their valid
# cycles alone, and EQUIV_RELEASE_MODE=replace proves the release one way,
# from any power-up of the new release.
# equiv-release-check runs the same job on copies of the new release with one
# mission bit changed (tests/equiv_release/LEVEL.patch) and, with the valid
# cycles, with a bus output changed in its valid cycle (LEVEL.valid.*.patch),
# and passes only when each copy is found to differ. It also needs every copy
# changed outside the valid cycles alone (LEVEL.idle.*.patch) to be found
# equal. EQUIV_RELEASE_CHECK_BASE=. compares the copies with the work tree.
EQUIV_RELEASE_SCRIPT := tools/equiv_release/prove.py
EQUIV_RELEASE_BASE ?= f03e475
EQUIV_RELEASE_REVISED ?=
EQUIV_RELEASE_WALL ?= 1500
EQUIV_RELEASE_BOX ?=
EQUIV_RELEASE_VALID ?= 0
EQUIV_RELEASE_MODE ?= reset
EQUIV_RELEASE_CHECK_BASE ?= $(EQUIV_RELEASE_BASE)
EQUIV_RELEASE_DIR ?= $(BUILD)/equiv_release

equiv_release_valid = $(filter 1,$(EQUIV_RELEASE_VALID))
equiv_release_bad = tests/equiv_release/$(LEVEL).patch \
  $(if $(equiv_release_valid),$(sort $(wildcard tests/equiv_release/$(LEVEL).valid.*.patch)))
equiv_release_idle = $(if $(equiv_release_valid),$(sort $(wildcard tests/equiv_release/$(LEVEL).idle.*.patch)))

# folder of a job: level, base and settings
equiv_release_job = $(EQUIV_RELEASE_DIR)/$(LEVEL)_$(if $(filter .,$(1)),worktree,$(1))$(if \
  $(equiv_release_valid),_valid)$(if $(filter replace,$(EQUIV_RELEASE_MODE)),_replace)$(if $(EQUIV_RELEASE_BOX),_boxed)

equiv_release_run = SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_RELEASE_SCRIPT) --top $(LEVEL) \
  --golden $(1) $(if $(EQUIV_RELEASE_REVISED),--revised $(EQUIV_RELEASE_REVISED)) \
  $(addprefix --box ,$(EQUIV_RELEASE_BOX)) $(if $(equiv_release_valid),--valid) --mode $(EQUIV_RELEASE_MODE) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_RELEASE_WALL)

.PHONY: equiv-release equiv-release-check
equiv-release:
	@[ -n "$(LEVEL)" ] || { echo "equiv-release: give LEVEL"; exit 2; }
	@mkdir -p $(EQUIV_RELEASE_DIR)
	@$(call equiv_release_run,$(EQUIV_RELEASE_BASE)) --out $(call equiv_release_job,$(EQUIV_RELEASE_BASE))

equiv-release-check:
	@[ -n "$(LEVEL)" ] || { echo "equiv-release-check: give LEVEL"; exit 2; }
	@mkdir -p $(EQUIV_RELEASE_DIR)
	@failed=0; \
	for patch in $(equiv_release_bad); do \
	  $(call equiv_release_run,$(EQUIV_RELEASE_CHECK_BASE)) --patch $$patch \
	    --out $(call equiv_release_job,$(EQUIV_RELEASE_CHECK_BASE))_$$(basename $$patch .patch); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-release-check $(LEVEL): $$patch differs, as it must"; \
	  else echo "equiv-release-check $(LEVEL): FAIL, $$patch ended with exit $$status, not 1"; failed=1; fi; \
	done; \
	for patch in $(equiv_release_idle); do \
	  $(call equiv_release_run,$(EQUIV_RELEASE_CHECK_BASE)) --patch $$patch \
	    --out $(call equiv_release_job,$(EQUIV_RELEASE_CHECK_BASE))_$$(basename $$patch .patch); status=$$?; \
	  if [ $$status -eq 0 ]; then echo "equiv-release-check $(LEVEL): $$patch is equal, as it must be"; \
	  else echo "equiv-release-check $(LEVEL): FAIL, $$patch ended with exit $$status, not 0"; failed=1; fi; \
	done; \
	exit $$failed

# The partitions of the work tree and of EQUIV_RELEASE_BASE run side by side in
# the simulator, through a start from power-up and a reset in mid-mission, and
# the bench lists every valid cycle in which their bus outputs differ.
EQUIV_RELEASE_BENCH := tests/equiv_release/restart_tb.sv
EQUIV_RELEASE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: equiv-release-restart
equiv-release-restart:
	@bench=$(EQUIV_RELEASE_DIR)/restart_$(EQUIV_RELEASE_BASE); \
	rm -rf $$bench; mkdir -p $$bench/base; \
	git archive $(EQUIV_RELEASE_BASE) rtl | tar -x -C $$bench/base || exit 1; \
	for file in $(RTL_mbf_partition); do \
	  sed -E 's/\bmbf_/base_mbf_/g' $$bench/base/$$file > $$bench/base_$$(basename $$file) || exit 1; \
	done; \
	$(SIM) sim +define+FUNCTIONAL \
	  $(EQUIV_RELEASE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(EQUIV_RELEASE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(EQUIV_RELEASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(EQUIV_RELEASE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	  $(RTL_mbf_partition) $(addprefix $$bench/base_,$(notdir $(RTL_mbf_partition))) $(EQUIV_RELEASE_BENCH) \
	  --top restart_tb --seed 1 > $$bench/sim.log 2>&1; status=$$?; \
	grep -E "^session" $$bench/sim.log; \
	[ $$status -eq 0 ] || { tail -20 $$bench/sim.log; exit 1; }
