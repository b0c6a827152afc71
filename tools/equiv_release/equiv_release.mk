# Equivalence of the RTL with an earlier release's RTL in mission mode
#   make equiv-release LEVEL=mbf_top [EQUIV_RELEASE_BASE=f03e475] [EQUIV_RELEASE_REVISED=COMMIT]
#     [EQUIV_RELEASE_BOX="mbf_partition mbf_sequencer"]
# The new release is the work tree unless EQUIV_RELEASE_REVISED names a commit.
# EQUIV_RELEASE_BOX keeps modules boxes in both releases, which holds only
# with each of them proved on its own (LEVEL=mbf_sequencer, say).
# equiv-release-check runs the same job on a copy of the new release with one
# mission bit changed (tests/equiv_release/LEVEL.patch), and passes only
# when that copy is found to differ.
EQUIV_RELEASE_SCRIPT := tools/equiv_release/prove.py
EQUIV_RELEASE_BASE ?= f03e475
EQUIV_RELEASE_REVISED ?=
EQUIV_RELEASE_WALL ?= 1500
EQUIV_RELEASE_BOX ?=
EQUIV_RELEASE_BAD = tests/equiv_release/$(LEVEL).patch
EQUIV_RELEASE_DIR := $(BUILD)/equiv_release

equiv_release_run = SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_RELEASE_SCRIPT) --top $(LEVEL) \
  --golden $(EQUIV_RELEASE_BASE) $(if $(EQUIV_RELEASE_REVISED),--revised $(EQUIV_RELEASE_REVISED)) \
  $(addprefix --box ,$(EQUIV_RELEASE_BOX)) --threads $(EQUIV_THREADS) --wall $(EQUIV_RELEASE_WALL)

.PHONY: equiv-release equiv-release-check
equiv-release:
	@[ -n "$(LEVEL)" ] || { echo "equiv-release: give LEVEL"; exit 2; }
	@mkdir -p $(EQUIV_RELEASE_DIR)
	@$(equiv_release_run) --out $(EQUIV_RELEASE_DIR)/$(LEVEL)$(if $(EQUIV_RELEASE_BOX),_boxed)

equiv-release-check:
	@[ -n "$(LEVEL)" ] || { echo "equiv-release-check: give LEVEL"; exit 2; }
	@mkdir -p $(EQUIV_RELEASE_DIR)
	@$(equiv_release_run) --patch $(EQUIV_RELEASE_BAD) --out $(EQUIV_RELEASE_DIR)/$(LEVEL)_bad; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-release-check $(LEVEL): the bad copy differs, as it must"; \
	  else echo "equiv-release-check $(LEVEL): FAIL, the bad copy ended with exit $$status, not 1"; exit 1; fi
