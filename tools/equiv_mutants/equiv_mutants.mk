# Equivalence of a mutant with the RTL in mission mode
#   make equiv-mutant LEVEL=mbf_top MUTANT=30 [AT=mbf_top] [BOX=mbf_partition]
# The mutant is tests/mutants/$(LEVEL)_$(MUTANT).patch. AT names the level whose
# ports are compared, by default the mutant's own. BOX keeps a module a black
# box in both designs, which only holds for a mutant outside it.
EQUIV_MUTANT_SCRIPT := tools/equiv_mutants/prove.py
EQUIV_MUTANT_WALL ?= 900
AT ?= $(LEVEL)
BOX ?=

.PHONY: equiv-mutant
equiv-mutant:
	@[ -n "$(LEVEL)" ] && [ -n "$(MUTANT)" ] || { echo "equiv-mutant: give LEVEL and MUTANT"; exit 2; }
	@mkdir -p $(BUILD)/equiv_mutants
	@SYNTH=$(SYNTH) EQUIV=$(EQUIV) python3 $(EQUIV_MUTANT_SCRIPT) --top $(AT) \
	  --patch tests/mutants/$(LEVEL)_$(MUTANT).patch --threads $(EQUIV_THREADS) --wall $(EQUIV_MUTANT_WALL) \
	  $(addprefix --box ,$(BOX)) --out $(BUILD)/equiv_mutants/$(LEVEL)_$(MUTANT)_at_$(AT)$(if $(BOX),_boxed)
