# Hand-off of each level to the chip

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF_DIR)-work
HANDOFF_RUN ?= dev
# The scripts set this thread count themselves, so that a hand-off can run
# beside other jobs without a change to the router's options.
HANDOFF_THREADS ?= $(PNR_THREADS)
SIGNOFF_DIR ?= $(BUILD)/signoff

# The views come from the layout folder. Where the build may only be read,
# HANDOFF_VIEW_RESULTS_mbf_top names another folder, and the top's views are
# written there from its final database.
HANDOFF_VIEW_RESULTS_mbf_partition ?= $(PNR_DIR)/mbf_partition
HANDOFF_VIEW_RESULTS_mbf_top ?= $(PNR_DIR)/mbf_top
handoff_views = $(2)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(2)/views/$(1)_$(corner).lib)

# final netlists
define handoff_netlist
$(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).pg.v &: $(PNR_DIR)/$(1)/8_final.odb flow/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "$(1): netlists from the final database"
	@PNR_THREADS=$(HANDOFF_THREADS) ODB=$(PNR_DIR)/$(1)/8_final.odb NETLIST=$(HANDOFF_WORK)/$(1)/$(1).v NETLIST_PG=$(HANDOFF_WORK)/$(1)/$(1).pg.v \
	  $(PNR) $(PNR_FLAGS) -exit flow/netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 </dev/null \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
endef

# the top's views outside the layout folder
ifneq ($(abspath $(HANDOFF_VIEW_RESULTS_mbf_top)),$(abspath $(PNR_DIR)/mbf_top))
$(call handoff_views,mbf_top,$(HANDOFF_VIEW_RESULTS_mbf_top)) &: $(PNR_DIR)/mbf_top/8_final.odb \
  flow/views.tcl $(VIEW_SDC_mbf_top) $(PARTITION_VIEWS)
	@mkdir -p $(HANDOFF_VIEW_RESULTS_mbf_top)/logs
	@ln -sfn $(abspath $(PNR_DIR)/mbf_top/8_final.odb) $(HANDOFF_VIEW_RESULTS_mbf_top)/8_final.odb
	@for corner in $(VIEW_CORNERS); do \
	  echo "mbf_top: views at the $$corner corner"; \
	  log=$(HANDOFF_VIEW_RESULTS_mbf_top)/logs/views_$$corner.log; \
	  $(call pnr_env,mbf_top) RESULTS=$(HANDOFF_VIEW_RESULTS_mbf_top) VIEW_CORNER=$$corner \
	    PNR_THREADS=$(HANDOFF_THREADS) $(PNR) $(PNR_FLAGS) -exit flow/views.tcl > $$log 2>&1 </dev/null \
	    || { tail -20 $$log; exit 1; }; \
	done
endif

define handoff_level
$(call handoff_netlist,$(1))

.PHONY: handoff-$(1)
handoff-$(1): $(PNR_DIR)/$(1)/8_final.gds $(call handoff_views,$(1),$(HANDOFF_VIEW_RESULTS_$(1))) \
  $(HANDOFF_WORK)/$(1)/$(1).v $(HANDOFF_WORK)/$(1)/$(1).pg.v
	@python3 flow/handoff.py level $(1) --out $(HANDOFF_DIR)/$(1) --layout $(PNR_DIR)/$(1) \
	  --views $(HANDOFF_VIEW_RESULTS_$(1))/views --netlists $(HANDOFF_WORK)/$(1) \
	  --signoff $(SIGNOFF_DIR)/$(1) --config $(SIGNOFF_CONFIG_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))
	@python3 flow/handoff.py manifest $(LEVELS) --out $(HANDOFF_DIR) --signoff $(SIGNOFF_DIR) --run $(HANDOFF_RUN)

# the helper on bad copies of the partition's sign-off run and inputs
.PHONY: handoff-selftest
handoff-selftest:
	@SCRATCH=$(HANDOFF_WORK)/selftest PNR_DIR=$(PNR_DIR) SIGNOFF_DIR=$(SIGNOFF_DIR) bash tests/cases/handoff/run.sh
