# Layout stages of the partition and the top
#
# The place-and-route tool and its options come from tools/tools.mk (PNR,
# PNR_FLAGS). Pictures are drawn by OpenROAD from each stage's DEF.

PNR_FLAGS ?=
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_HOOKS ?=
PNR_DIR ?= build/pnr
SYNTH_DIR ?= build/synth

NETLIST_mbf_partition ?= $(SYNTH_DIR)/mbf_partition/synth.v
NETLIST_mbf_top ?= $(SYNTH_DIR)/mbf_top/synth.v
# One layout serves both grades, so it is synthesized, laid out and given its
# timing views at the 143 MHz grade's 7.0 ns; sign-off then judges it at 8.0
# and 7.0 ns.
SDC_mbf_partition ?= constraints/mbf_partition.grade_143.func.sdc
SDC_mbf_top ?= constraints/mbf_top.grade_143.layout.sdc
VIEW_SDC_mbf_partition ?= constraints/mbf_partition.grade_143.views.sdc
VIEW_SDC_mbf_top ?= constraints/mbf_top.grade_143.views.sdc

FLOW_COMMON := flow/common.tcl
SPARES_SCRIPT := flow/spares.tcl
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MASTER := RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_CORNERS := slow typ fast
level_views = $(PNR_DIR)/$(1)/views/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/$(1)/views/$(1)_$(corner).lib)
PARTITION_VIEWS := $(call level_views,mbf_partition)
TOP_VIEWS := $(call level_views,mbf_top)

# DESIGN, NETLIST, SDC and RESULTS reach the scripts through the environment.
pnr_env = DESIGN=$(1) RESULTS=$(PNR_DIR)/$(1) NETLIST=$(NETLIST_$(1)) \
  SDC=$(SDC_$(1)) VIEW_SDC=$(VIEW_SDC_$(1)) VIEW_STAGE=$(VIEW_STAGE_$(1)) \
  PNR_DIR=$(PNR_DIR) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS)

define pnr_step
	@mkdir -p $(PNR_DIR)/$(1)/logs
	@echo "$(1): $(3)"
	@$(call pnr_env,$(1)) $(PNR) $(PNR_FLAGS) -exit flow/$(2).tcl \
	  > $(PNR_DIR)/$(1)/logs/$(3).log 2>&1 </dev/null \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/$(3).log; exit 1; }
endef

# one session for each corner's view; $(1) design, $(2) corner
define pnr_view
	@mkdir -p $(PNR_DIR)/$(1)/logs
	@echo "$(1): views at the $(2) corner"
	@$(call pnr_env,$(1)) VIEW_CORNER=$(2) $(PNR) $(PNR_FLAGS) -exit flow/views.tcl \
	  > $(PNR_DIR)/$(1)/logs/views_$(2).log 2>&1 </dev/null \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/views_$(2).log; exit 1; }
endef

# Pictures hide the Metal1 rails, which would cover the cells.
define pnr_picture
	@$(call pnr_env,$(1)) DEF=$(PNR_DIR)/$(1)/$(2).def IMAGE=$$@ \
	  PICTURE_HIDE="$(3)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(PNR_DIR)/$(1)/logs/$(2)_picture.log 2>&1 </dev/null \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/$(2)_picture.log; exit 1; }
endef

# The GDS takes the kit's own cell and SRAM layouts, by reference to the kit.
GDS_TECH := $(PLATFORM_DIR)/sg13g2.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_DIR)/lef/$(SRAM_MASTER).lef
GDS_CELLS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_MASTER).gds
GDS_LEFS_mbf_top := $(PNR_DIR)/mbf_partition/views/mbf_partition.lef
GDS_CELLS_mbf_top := $(PNR_DIR)/mbf_partition/8_final.gds

define pnr_gds
	@echo "$(1): GDS"
	@klayout -zz -r flow/gds.py -rd routed=$(PNR_DIR)/$(1)/8_final.def -rd output=$$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS) $(GDS_LEFS_$(1))" -rd cells="$(GDS_CELLS) $(GDS_CELLS_$(1))" \
	  > $(PNR_DIR)/$(1)/logs/8_final_gds.log 2>&1 </dev/null \
	  || { tail -20 $(PNR_DIR)/$(1)/logs/8_final_gds.log; exit 1; }
endef

# $(1) design, $(2) level, $(3) extra inputs of the floorplan
# A stage is redone when the content of its script, the shared scripts, the
# level's settings, the hooks or the constraints changes (content stamps), or
# when the stage before it was redone.
PNR_HOOK_FILES = $(sort $(wildcard $(PNR_HOOKS)/*.tcl))
pnr_inputs = $(call stamp,pnr-$(subst /,_,$(PNR_DIR))-$(1)-$(2),flow/$(3).tcl $(FLOW_COMMON) \
  flow/settings/$(1).tcl $(PNR_HOOK_FILES) $(or $(SDC_FILES_$(1)),$(SDC_$(1))) $(4),$(PNR) $(PNR_THREADS))

define pnr_level
$(PNR_DIR)/$(1)/1_floorplan.odb: $(NETLIST_$(1)) $(call pnr_inputs,$(1),1_floorplan,floorplan_$(2)) $(3)
	$(call pnr_step,$(1),floorplan_$(2),1_floorplan)

$(PNR_DIR)/$(1)/2_scan.odb: $(PNR_DIR)/$(1)/1_floorplan.odb $(call pnr_inputs,$(1),2_scan,scan_swap)
	$(call pnr_step,$(1),scan_swap,2_scan)

$(PNR_DIR)/$(1)/3_pdn.odb: $(PNR_DIR)/$(1)/2_scan.odb $(call pnr_inputs,$(1),3_pdn,pdn_$(2))
	$(call pnr_step,$(1),pdn_$(2),3_pdn)

$(PNR_DIR)/$(1)/4_place_global.odb: $(PNR_DIR)/$(1)/3_pdn.odb $(call pnr_inputs,$(1),4_place_global,place_global,$(SPARES_SCRIPT))
	$(call pnr_step,$(1),place_global,4_place_global)

$(PNR_DIR)/$(1)/5_place.odb: $(PNR_DIR)/$(1)/4_place_global.odb $(call pnr_inputs,$(1),5_place,place_detail,$(SPARES_SCRIPT))
	$(call pnr_step,$(1),place_detail,5_place)

$(PNR_DIR)/$(1)/6_cts.odb: $(PNR_DIR)/$(1)/5_place.odb $(call pnr_inputs,$(1),6_cts,cts,$(SPARES_SCRIPT))
	$(call pnr_step,$(1),cts,6_cts)

$(PNR_DIR)/$(1)/7_route.odb: $(PNR_DIR)/$(1)/6_cts.odb $(call pnr_inputs,$(1),7_route,route)
	$(call pnr_step,$(1),route,7_route)

$(PNR_DIR)/$(1)/7_eco.odb: $(PNR_DIR)/$(1)/7_route.odb $(call pnr_inputs,$(1),7_eco,eco,$(SPARES_SCRIPT) flow/held_nets.tcl)
	$(call pnr_step,$(1),eco,7_eco)

$(PNR_DIR)/$(1)/8_final.odb: $(PNR_DIR)/$(1)/$(ROUTED_$(1)).odb $(call pnr_inputs,$(1),8_final,finish,$(SPARES_SCRIPT))
	$(call pnr_step,$(1),finish,8_final)

$(PNR_DIR)/$(1)/8_final.gds: $(PNR_DIR)/$(1)/8_final.odb flow/gds.py $(GDS_CELLS_$(1))
	$(call pnr_gds,$(1))

$(PNR_DIR)/$(1)/reports/5_place.congestion.rpt: $(PNR_DIR)/$(1)/5_place.odb $(call pnr_inputs,$(1),route_trial,route_trial)
	$(call pnr_step,$(1),route_trial,route_trial)

$(PNR_DIR)/$(1)/reports/3_pdn.png: $(PNR_DIR)/$(1)/3_pdn.odb flow/picture.tcl
	$(call pnr_picture,$(1),3_pdn,Layers/Metal1)

$(PNR_DIR)/$(1)/reports/5_place.png: $(PNR_DIR)/$(1)/5_place.odb flow/picture.tcl
	$(call pnr_picture,$(1),5_place,Layers/Metal1 Layers/$(STRAP_PICTURE_$(1)))

.PHONY: $(1)-floorplan $(1)-place $(1)-route $(1)-final
$(1)-floorplan: $(PNR_DIR)/$(1)/3_pdn.odb $(PNR_DIR)/$(1)/reports/3_pdn.png
$(1)-place: $(PNR_DIR)/$(1)/5_place.odb $(PNR_DIR)/$(1)/reports/5_place.congestion.rpt \
  $(PNR_DIR)/$(1)/reports/3_pdn.png $(PNR_DIR)/$(1)/reports/5_place.png
$(1)-route: $(PNR_DIR)/$(1)/7_route.odb
$(1)-final: $(PNR_DIR)/$(1)/8_final.odb $(PNR_DIR)/$(1)/8_final.gds $(FINAL_VIEWS_$(1))
endef

# The last violations of both levels are repaired by an ECO on the routed
# design.
ROUTED_mbf_partition := 7_eco
ROUTED_mbf_top := 7_eco

FINAL_VIEWS_mbf_partition = $(PARTITION_VIEWS)
FINAL_VIEWS_mbf_top = $(PNR_DIR)/mbf_top/reports/8_final.clock.txt

STRAP_PICTURE_mbf_partition := TopMetal1
STRAP_PICTURE_mbf_top := TopMetal2

$(eval $(call pnr_level,mbf_partition,partition,))
$(eval $(call pnr_level,mbf_top,top,$(PARTITION_VIEWS)))

# The partition's abstract and timing views serve the top. They come from its
# final database, so that the clock pin shows one buffer's load and the
# insertion delay that the top's tree allows for. PARTITION_VIEW_STAGE =
# 5_place lets the top start from the placed partition.
PARTITION_VIEW_STAGE ?= 8_final
VIEW_STAGE_mbf_partition = $(PARTITION_VIEW_STAGE)
VIEW_STAGE_mbf_top = 8_final

$(PARTITION_VIEWS) &: $(PNR_DIR)/mbf_partition/$(PARTITION_VIEW_STAGE).odb \
  $(call pnr_inputs,mbf_partition,views,views,$(VIEW_SDC_mbf_partition))
	$(call pnr_view,mbf_partition,slow)
	$(call pnr_view,mbf_partition,typ)
	$(call pnr_view,mbf_partition,fast)

# The top's own views, written alike for the chip above it
$(TOP_VIEWS) &: $(PNR_DIR)/mbf_top/8_final.odb $(call pnr_inputs,mbf_top,views,views,$(VIEW_SDC_mbf_top))
	$(call pnr_view,mbf_top,slow)
	$(call pnr_view,mbf_top,typ)
	$(call pnr_view,mbf_top,fast)

# Arrival at the partitions' registers against the top's, at every corner
$(PNR_DIR)/mbf_top/reports/%.clock.txt: $(PNR_DIR)/mbf_top/%.odb flow/clock_arrival.tcl
	@echo "mbf_top: clock arrival at $*"
	@$(call pnr_env,mbf_top) STAGE=$* $(PNR) $(PNR_FLAGS) -exit flow/clock_arrival.tcl \
	  > $(PNR_DIR)/mbf_top/logs/$*_clock.log 2>&1 </dev/null \
	  || { tail -20 $(PNR_DIR)/mbf_top/logs/$*_clock.log; exit 1; }

.PHONY: pnr-place
pnr-place: mbf_partition-place mbf_top-place
