# Hand-off of each level to the chip

# HANDOFF_GRADE=grade_143 hands off the same layout with the 143 MHz grade's
# constraints, sign-off runs and timing, in folders of their own.
HANDOFF_GRADE ?=
handoff_suffix := $(if $(HANDOFF_GRADE),.$(HANDOFF_GRADE))
HANDOFF_DIR ?= $(BUILD)/handoff$(handoff_suffix)
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_RUN ?= dev
# The scripts set this thread count themselves, so that a hand-off can run
# beside other jobs without a change to the router's options.
HANDOFF_THREADS ?= $(PNR_THREADS)
SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_STA_THREADS ?= 4

HANDOFF_LAYOUT_mbf_partition := $(PNR_DIR)/mbf_partition
HANDOFF_SIGNOFF_mbf_partition := $(SIGNOFF_DIR)/mbf_partition$(handoff_suffix)
HANDOFF_CONFIG_mbf_partition := signoff/mbf_partition$(handoff_suffix).toml
HANDOFF_LAYOUT_mbf_top := $(PNR_DIR)/mbf_top
HANDOFF_SIGNOFF_mbf_top := $(SIGNOFF_DIR)/mbf_top$(handoff_suffix)
HANDOFF_CONFIG_mbf_top := signoff/mbf_top$(handoff_suffix).toml

# The views come from the layout folder. Where the build may only be read,
# HANDOFF_VIEW_RESULTS_mbf_top names another folder, and the top's views are
# written there from its final database.
HANDOFF_VIEW_RESULTS_mbf_partition ?= $(PNR_DIR)/mbf_partition
HANDOFF_VIEW_RESULTS_mbf_top ?= $(PNR_DIR)/mbf_top
handoff_views = $(2)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib)

# final netlists
define handoff_netlist
$(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).pg.v &: $(HANDOFF_LAYOUT_$(1))/8_final.odb flow/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "$(1): netlists from the final database"
	@PNR_THREADS=$(HANDOFF_THREADS) ODB=$(HANDOFF_LAYOUT_$(1))/8_final.odb NETLIST=$(HANDOFF_WORK)/$(1)/$(1).v NETLIST_PG=$(HANDOFF_WORK)/$(1)/$(1).pg.v \
	  $(PNR) $(PNR_FLAGS) -exit flow/netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 </dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
endef

# the top's views outside the layout folder
ifneq ($(abspath $(HANDOFF_VIEW_RESULTS_mbf_top)),$(abspath $(PNR_DIR)/mbf_top))
$(call handoff_views,mbf_top,$(HANDOFF_VIEW_RESULTS_mbf_top)) &: $(HANDOFF_LAYOUT_mbf_top)/8_final.odb \
  flow/views.tcl $(VIEW_SDC_mbf_top) $(PARTITION_VIEWS)
	@mkdir -p $(HANDOFF_VIEW_RESULTS_mbf_top)/logs
	@ln -sfn $(abspath $(HANDOFF_LAYOUT_mbf_top)/8_final.odb) $(HANDOFF_VIEW_RESULTS_mbf_top)/8_final.odb
	@for corner in $(VIEW_CORNERS); do \
	  echo "mbf_top: views at the $$corner corner"; \
	  log=$(HANDOFF_VIEW_RESULTS_mbf_top)/logs/views_$$corner.log; \
	  $(call pnr_env,mbf_top) RESULTS=$(HANDOFF_VIEW_RESULTS_mbf_top) VIEW_CORNER=$$corner \
	    PNR_THREADS=$(HANDOFF_THREADS) $(PNR) $(PNR_FLAGS) -exit flow/views.tcl > $$log 2>&1 </dev/null \
	    || { tail -20 $$log; exit 1; }; \
	done
endif

# kit Liberty of each corner, as the layout flow and sign-off read it
HANDOFF_LIBERTY_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
HANDOFF_LIBERTY_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
HANDOFF_LIBERTY_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
HANDOFF_MACROS := $(SRAM_MASTER) mbf_partition
handoff_macro_liberty = $(if $(filter mbf_top,$(1)),$(HANDOFF_VIEW_RESULTS_mbf_partition)/views/mbf_partition_$(2).lib)

# clock arrival of each mode and corner
# The head of each mode's constraints sets the clocks, drivers and derates
# that the arrival depends on. It is timed on the final netlist with
# sign-off's parasitics.
define handoff_arrival
$(HANDOFF_WORK)/$(1)/arrival/done: $(HANDOFF_WORK)/$(1)/$(1).v $(SDC_FILES_$(1)) $(HANDOFF_CONFIG_$(1)) \
  $(HANDOFF_SIGNOFF_$(1))/report.json flow/handoff.py flow/handoff_arrival.tcl \
  $(foreach corner,$(VIEW_CORNERS),$(call handoff_macro_liberty,$(1),$(corner)))
	@rm -rf $(HANDOFF_WORK)/$(1)/arrival
	@python3 flow/handoff.py heads $(1) --config $(HANDOFF_CONFIG_$(1)) --out $(HANDOFF_WORK)/$(1)/arrival
	@for head in $(HANDOFF_WORK)/$(1)/arrival/*.head.sdc; do \
	  mode=$$$$(basename $$$$head .head.sdc); \
	  $(foreach corner,$(VIEW_CORNERS), \
	    spef=$$$$(ls $(HANDOFF_SIGNOFF_$(1))/parasitics/$(corner)_*.spef 2>/dev/null); \
	    [ $$$$(echo $$$$spef | wc -w) -eq 1 ] || { echo "$(1): no single $(corner) SPEF in $(HANDOFF_SIGNOFF_$(1))/parasitics"; exit 1; }; \
	    echo "$(1): clock arrival, mode $$$$mode, $(corner) corner"; \
	    log=$(HANDOFF_WORK)/$(1)/arrival/$$$$mode.$(corner).log; \
	    LEVEL=$(1) NETLIST=$(HANDOFF_WORK)/$(1)/$(1).v SPEF=$$$$spef SDC=$$$$head \
	      LIBERTY="$(HANDOFF_LIBERTY_$(corner)) $(call handoff_macro_liberty,$(1),$(corner))" \
	      CLOCKS="$$$$(cat $(HANDOFF_WORK)/$(1)/arrival/$$$$mode.clocks)" MACROS="$(HANDOFF_MACROS)" \
	      OUT=$(HANDOFF_WORK)/$(1)/arrival/$$$$mode.$(corner).tsv \
	      $(STA) -no_splash -threads $(HANDOFF_STA_THREADS) -exit flow/handoff_arrival.tcl > $$$$log 2>&1 </dev/null \
	      || { tail -5 $$$$log; exit 1; }; \
	    grep ': mean ' $$$$log || true; \
	  ) \
	done
	@touch $$@
endef

define handoff_level
$(call handoff_netlist,$(1))
$(call handoff_arrival,$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(HANDOFF_LAYOUT_$(1))/8_final.gds $(call handoff_views,$(1),$(HANDOFF_VIEW_RESULTS_$(1))) \
  $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).pg.v $(HANDOFF_WORK)/$(1)/arrival/done
	@python3 flow/handoff.py level $(1) --out $(HANDOFF_DIR)/$(1) --layout $(HANDOFF_LAYOUT_$(1)) \
	  --views $(HANDOFF_VIEW_RESULTS_$(1))/views --netlists $(HANDOFF_WORK)/$(1) \
	  --signoff $(HANDOFF_SIGNOFF_$(1)) --config $(HANDOFF_CONFIG_$(1)) --arrivals $(HANDOFF_WORK)/$(1)/arrival
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))
	@python3 flow/handoff.py manifest $(LEVELS) --out $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
	  $(foreach level,$(LEVELS),--signoff $(level)=$(HANDOFF_SIGNOFF_$(level)))

# Every mode and corner that sign-off reports, timed from the hand-off folder
# alone: its netlist, parasitics, views and stand-alone SDCs with the kit's
# Liberty. Each worst slack must lie within the tolerance of sign-off's.
HANDOFF_TOLERANCE ?= 0.001
HANDOFF_TIMING_FLAGS = $(foreach level,$(LEVELS),--signoff $(level)=$(HANDOFF_SIGNOFF_$(level))) \
  --sta "$(STA) -no_splash -threads $(HANDOFF_STA_THREADS)" --tolerance $(HANDOFF_TOLERANCE) \
  $(foreach corner,$(VIEW_CORNERS),--kit "$(corner)=$(HANDOFF_LIBERTY_$(corner))")

.PHONY: handoff-timing
handoff-timing:
	@python3 flow/handoff.py timing $(LEVELS) --handoff $(HANDOFF_DIR) $(HANDOFF_TIMING_FLAGS) --work $(HANDOFF_WORK)/timing

# the helper on bad copies of the partition's sign-off run and inputs
.PHONY: handoff-selftest
handoff-selftest:
	@SCRATCH=$(HANDOFF_WORK)/selftest PNR_DIR=$(PNR_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) HANDOFF_DIR=$(HANDOFF_DIR) \
	  ARRIVALS=$(HANDOFF_WORK)/mbf_partition/arrival HANDOFF_TIMING_FLAGS='$(HANDOFF_TIMING_FLAGS)' \
	  bash tests/cases/handoff/run.sh

# Each hand-off abstract against an earlier release's (HANDOFF_BASE, a hand-off
# folder): size, pins and pin shapes must be equal, or for the levels in
# HANDOFF_LEF_MOVES only the size, the supply straps and the signal pins'
# places along their edges may change. A copy with one pin shape moved by a
# track must be found to differ, and a copy of the top with two pins swapped
# must be found to break the order.
HANDOFF_BASE ?=
HANDOFF_LEF_MOVES ?=
.PHONY: handoff-lef-compare
handoff-lef-compare:
	@[ -n "$(HANDOFF_BASE)" ] || { echo "handoff-lef-compare: give HANDOFF_BASE"; exit 2; }
	@failed=0; for level in $(LEVELS); do \
	  flags=$$(echo " $(HANDOFF_LEF_MOVES) " | grep -q " $$level " && echo --moves); \
	  python3 flow/lef_compare.py $$flags $(HANDOFF_BASE)/$$level/$$level.lef $(HANDOFF_DIR)/$$level/$$level.lef || failed=1; \
	done; \
	mkdir -p $(HANDOFF_WORK)/lef_compare; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  boxes = [re.search(r"PIN " + re.escape(name) + r"\n.*?(\bRECT\s[^;]*;)", text, re.S) for name in ("ahb_haddr[0]", "ahb_haddr[1]")]; \
	  first, second = (box.group(1) for box in boxes); \
	  text = text[:boxes[0].start(1)] + second + text[boxes[0].end(1):boxes[1].start(1)] + first + text[boxes[1].end(1):]; \
	  print(text, end="")' \
	  $(HANDOFF_DIR)/mbf_top/mbf_top.lef > $(HANDOFF_WORK)/lef_compare/swapped.lef; \
	if python3 flow/lef_compare.py --moves $(HANDOFF_DIR)/mbf_top/mbf_top.lef $(HANDOFF_WORK)/lef_compare/swapped.lef > /dev/null; then \
	  echo "handoff-lef-compare: FAIL, two swapped pins were not found"; failed=1; \
	else echo "handoff-lef-compare: two swapped pins are found, as they must be"; fi; \
	mkdir -p $(HANDOFF_WORK)/lef_compare; \
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  print(re.sub(r"(RECT\s+)([0-9.]+)", lambda m: m.group(1) + f"{float(m.group(2)) + 0.48:.3f}", text, count=1), end="")' \
	  $(HANDOFF_DIR)/mbf_partition/mbf_partition.lef > $(HANDOFF_WORK)/lef_compare/moved.lef; \
	if python3 flow/lef_compare.py $(HANDOFF_DIR)/mbf_partition/mbf_partition.lef $(HANDOFF_WORK)/lef_compare/moved.lef > /dev/null; then \
	  echo "handoff-lef-compare: FAIL, a moved pin shape was not found"; failed=1; \
	else echo "handoff-lef-compare: a moved pin shape is found, as it must be"; fi; \
	[ $$failed -eq 0 ]
