# Tool commands, their options and the rules that need them

# synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_THREADS := 4

# place and route
PNR := laypnr
PNR_THREADS := 8
PNR_FLAGS := -no_init -no_splash -threads $(PNR_THREADS)
# stage hooks that hold commands of this router alone
PNR_HOOKS := tools/hooks

# simulation
SIM := poppy

# equivalence
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck/prove.py
EQUIV_THREADS := 4

# lint
# The linter reads no Liberty, so the kit cells that the RTL places come from
# port lists of their own.
LINT := $(SYNTH) lint --rules chip --empty-blackboxes --ours tools/lint/cells.sv

TOOL_FILES := tools/tools.mk

lint-%:
	@echo "lint of $*"
	@$(LINT) --top $* $(RTL_$*)

# synthesis of one level, with the constraints of the layout flow
# The netlist keeps its date when a run gives the same text, so later stages
# are not redone for nothing.
define synth_rules
$(SYNTH_DIR)/$(1)/synth.done: $(call stamp,synth-$(1),$(RTL_$(1)) $(SDC_FILES_$(1)) $(SYNTH_SCRIPT) $(TOOL_FILES) $(if $(filter mbf_top,$(1)),$(PARTITION_LIB)),$(SYNTH) $(SYNTH_THREADS) $(PARTITION_LIB))
	@echo "synthesis of $(1)"
	@mkdir -p $(SYNTH_DIR)/$(1)/constraints
	@rm -f $(SYNTH_DIR)/$(1)/constraints/*.sdc
	@cp $(SDC_FILES_$(1)) $(SYNTH_DIR)/$(1)/constraints/
	@[ ! -f $(SYNTH_DIR)/$(1)/synth.v ] || cp -p $(SYNTH_DIR)/$(1)/synth.v $(SYNTH_DIR)/$(1)/synth.previous.v
	@rm -rf $(SYNTH_DIR)/$(1)/stages
	@PARTITION_LIB=$(PARTITION_LIB) $(SYNTH) $(SYNTH_SCRIPT) $(1) $(SYNTH_DIR)/$(1) \
	  $(SYNTH_DIR)/$(1)/constraints/$$(notdir $$(SDC_$(1))) $(SYNTH_THREADS) $(RTL_$(1)) \
	  > $(SYNTH_DIR)/$(1)/synth.log 2>&1 </dev/null \
	  || { tail -20 $(SYNTH_DIR)/$(1)/synth.log; rm -f $(SYNTH_DIR)/$(1)/synth.previous.v; exit 1; }
	@if cmp -s $(SYNTH_DIR)/$(1)/synth.v $(SYNTH_DIR)/$(1)/synth.previous.v; then \
	  touch -r $(SYNTH_DIR)/$(1)/synth.previous.v $(SYNTH_DIR)/$(1)/synth.v; fi
	@rm -f $(SYNTH_DIR)/$(1)/synth.previous.v
	@grep -h 'FLOW-040' $(SYNTH_DIR)/$(1)/synth.log || true
	@cat $(SYNTH_DIR)/$(1)/summary.txt
	@touch $$@

$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/synth.done ;
endef

$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# equivalence of a level's netlist with its RTL
# The synthesized netlist is proved with the inner stages of its run as hints.
# EQUIV_NETLIST_<level> can name a later netlist, with EQUIV_ARGS_<level> = --scan
# once its chains are stitched.
define equiv_rules
EQUIV_NETLIST_$(1) ?= $(SYNTH_DIR)/$(1)/synth.v
EQUIV_ARGS_$(1) ?= --stages $(SYNTH_DIR)/$(1)/stages

$(EQUIV_DIR)/$(1)/verdict: $$(EQUIV_NETLIST_$(1)) $(call stamp,equiv-$(1),$(RTL_$(1)) $(EQUIV_SCRIPT) $(TOOL_FILES),$(EQUIV) $(EQUIV_THREADS) $$(EQUIV_NETLIST_$(1)) $$(EQUIV_ARGS_$(1)))
	@echo "equivalence of $(1)"
	@mkdir -p $(EQUIV_DIR)
	@rm -f $$@
	@SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_SCRIPT) --top $(1) --netlist $$(EQUIV_NETLIST_$(1)) \
	  $$(EQUIV_ARGS_$(1)) --threads $(EQUIV_THREADS) --out $(EQUIV_DIR)/$(1) $(RTL_$(1)) > $(EQUIV_DIR)/$(1).txt \
	  || { cat $(EQUIV_DIR)/$(1).txt; exit 1; }
	@cat $(EQUIV_DIR)/$(1).txt
	@cp $(EQUIV_DIR)/$(1).txt $$@
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# every tool of the flow is installed
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# scan shift and reset simulations
include tools/checks.mk

# mutants proved equal to the RTL
include tools/equiv_mutants/equiv_mutants.mk

# a release proved equal to an earlier one
include tools/equiv_release/equiv_release.mk
