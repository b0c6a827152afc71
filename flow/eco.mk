# ECOs on the signed-off layouts

ECO_DIR ?= $(BUILD)/eco
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_PNR := $(ECO_DIR)/pnr

.PHONY: eco-rtl eco-synth

# A copy of the frozen RTL, bench and model with every patch applied in
# order, and design descriptions that name the copies, for the ECO's sign-off.
# A patch must apply exactly (no fuzz) and touch rtl/, tb/ and model/ alone.
ECO_SOURCES := rtl tb model
eco-rtl:
	@rm -rf $(addprefix $(ECO_DIR)/,$(ECO_SOURCES))
	@mkdir -p $(ECO_DIR)
	@cp -r $(ECO_SOURCES) $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	  outside=$$(grep '^+++ ' $$patch | grep -Ev '^\+\+\+ b/(rtl|tb|model)/'); \
	  [ -z "$$outside" ] || { echo "eco-rtl: $$patch changes files outside rtl/, tb/ and model/: $$outside"; exit 1; }; \
	  echo "eco-rtl: $$patch"; \
	  patch --batch --forward --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_DIR) < $$patch \
	    || { echo "eco-rtl: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-rtl: $(words $(ECO_PATCHES)) patches applied to the copies of $(ECO_SOURCES) in $(ECO_DIR)"
	@mkdir -p $(ECO_DIR)/designs
	@for level in $(LEVELS); do \
	  description=designs/$$level.json; [ -f $$description ] || description=design.json; \
	  sed -E 's#"(rtl|tb|model)/#"$(ECO_DIR)/\1/#g' $$description > $(ECO_DIR)/designs/$$level.json; \
	done

# Synthesis of both levels from the patched copy, with stamps of its own so
# that the main build is left as it is.
eco-synth: eco-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth STAMPS=$(ECO_DIR)/stamps \
	  RTL_mbf_partition="$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_mbf_partition))" \
	  RTL_mbf_top="$(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_mbf_top))"

# The change stage on a level's routed database, then fill and GDS, in the
# ECO folder. The edits stand in eco/LEVEL.tcl, which sets eco_kind to metal
# (spares reconnected, no cell added, moved or resized) or functional.
define eco_level
.PHONY: eco-$(1)
eco-$(1): $(ECO_PNR)/$(1)/8_final.gds $(ECO_PNR)/$(1)/reports/eco.compare.txt

$(ECO_PNR)/$(1)/$(ROUTED_$(1)).odb: $(PNR_DIR)/$(1)/$(ROUTED_$(1)).odb eco/$(1).tcl flow/eco_change.tcl flow/held_nets.tcl
	@mkdir -p $(ECO_PNR)/$(1)/logs
	@cp $(PNR_DIR)/$(1)/8_final.def $(ECO_PNR)/$(1)/start.def
	@cp $(PNR_DIR)/$(1)/$(ROUTED_$(1)).odb $(ECO_PNR)/$(1)/$(ROUTED_$(1)).odb
	@echo "$(1): ECO change stage"
	@$(call pnr_env,$(1)) RESULTS=$(ECO_PNR)/$(1) ECO_CHANGE=eco/$(1).tcl \
	  $(PNR) $(PNR_FLAGS) -exit flow/eco_change.tcl > $(ECO_PNR)/$(1)/logs/eco.log 2>&1 </dev/null \
	  || { rm -f $$@; tail -20 $(ECO_PNR)/$(1)/logs/eco.log; exit 1; }

$(ECO_PNR)/$(1)/8_final.odb: $(ECO_PNR)/$(1)/$(ROUTED_$(1)).odb flow/finish.tcl
	@echo "$(1): ECO fill"
	@$(call pnr_env,$(1)) RESULTS=$(ECO_PNR)/$(1) \
	  $(PNR) $(PNR_FLAGS) -exit flow/finish.tcl > $(ECO_PNR)/$(1)/logs/8_final.log 2>&1 </dev/null \
	  || { tail -20 $(ECO_PNR)/$(1)/logs/8_final.log; exit 1; }

# nets whose pins changed, nets rerouted and layers changed, against the start
$(ECO_PNR)/$(1)/reports/eco.compare.txt: $(ECO_PNR)/$(1)/8_final.odb flow/eco_compare.py
	@python3 flow/eco_compare.py $(ECO_PNR)/$(1)/start.def $(ECO_PNR)/$(1)/8_final.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --report $$@ | head -5

$(ECO_PNR)/$(1)/8_final.gds: $(ECO_PNR)/$(1)/8_final.odb flow/gds.py
	@echo "$(1): ECO GDS"
	@klayout -zz -r flow/gds.py -rd routed=$(ECO_PNR)/$(1)/8_final.def -rd output=$$@ -rd tech=$(GDS_TECH) \
	  -rd lefs="$(GDS_LEFS) $(GDS_LEFS_$(1))" -rd cells="$(GDS_CELLS) $(GDS_CELLS_$(1))" \
	  > $(ECO_PNR)/$(1)/logs/8_final_gds.log 2>&1 </dev/null \
	  || { tail -20 $(ECO_PNR)/$(1)/logs/8_final_gds.log; exit 1; }
endef

$(foreach level,$(LEVELS),$(eval $(call eco_level,$(level))))

# A rehearsal change on the spares of the main build's routed top, which
# must route clean with every other net held, and bad inputs that eco-rtl,
# the spares check, the change stage and the comparison must refuse
.PHONY: eco-selftest
eco-selftest:
	@PNR="$(PNR) $(PNR_FLAGS)" PNR_ENV="$(call pnr_env,mbf_top)" PNR_DIR=$(PNR_DIR) \
	  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef bash tests/cases/eco/run.sh

# The top's repair stage reroutes no net but those that it repaired or freed
# (reports/7_eco.freed.txt), against the routed stage before it.
.PHONY: check-eco-held
check-eco-held:
	@python3 flow/eco_compare.py $(PNR_DIR)/mbf_top/7_route.def $(PNR_DIR)/mbf_top/7_eco.def \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --freed $(PNR_DIR)/mbf_top/reports/7_eco.freed.txt \
	  > $(PNR_DIR)/mbf_top/reports/7_eco.compare.txt \
	  || { grep '^FAIL' $(PNR_DIR)/mbf_top/reports/7_eco.compare.txt | head -10; exit 1; }
	@head -3 $(PNR_DIR)/mbf_top/reports/7_eco.compare.txt
	@head -1 $(PNR_DIR)/mbf_top/reports/7_eco.freed.txt

# Picture of a change of the top, with only the wires of the nets that it
# rerouted, in ECO_PICTURE_AREA (x1 y1 x2 y2 in um) about its spares
ECO_PICTURE_AREA ?=
doc/images/mbf_top_eco.png: $(ECO_PNR)/mbf_top/8_final.def flow/eco_compare.py flow/picture.tcl
	@[ -n "$(ECO_PICTURE_AREA)" ] || { echo "give ECO_PICTURE_AREA, the area about the change's spares"; exit 1; }
	@mkdir -p doc/images $(ECO_PNR)/mbf_top/reports
	@python3 flow/eco_compare.py $(ECO_PNR)/mbf_top/start.def $< \
	  --changed-def $(ECO_PNR)/mbf_top/reports/changed.def > /dev/null
	DESIGN=mbf_top RESULTS=$(ECO_PNR)/mbf_top PNR_DIR=$(PNR_DIR) DEF=$(ECO_PNR)/mbf_top/reports/changed.def \
	  IMAGE=$(ECO_PNR)/mbf_top/reports/changed.png PICTURE_HIDE="Layers/Metal1" PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
	  > $(ECO_PNR)/mbf_top/reports/changed_picture.log 2>&1
	convert $(ECO_PNR)/mbf_top/reports/changed.png -resize $(DOC_IMAGE_WIDTH)x $@
