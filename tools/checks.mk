# Scan shift and four-state reset simulations

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_PNR_FLAGS := -no_init -no_splash -threads $(CHECK_THREADS)
CHECK_SIM_FLAGS := --timescale 1ns/1ps +define+FUNCTIONAL --threads $(CHECK_THREADS)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
CELL_MODELS := $(CHECK_DIR)/models/cells.v
# The Liberty of the clock gate gives no function to model, so it has its own.
CLOCK_GATE_MODEL := tests/models/sg13g2_slgcp_1.v

.PHONY: scan-shift-mbf_partition scan-shift-mbf_top scan-shift-broken xprop-top xprop-broken

# cell models without delays, from Liberty
$(CELL_MODELS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	@$(SYNTH) models --lib $< -o $@ > $(@D)/models.log 2>&1 || { cat $(@D)/models.log; exit 1; }

# $(1) level, $(2) folder: the scan netlist of the level's placed database and
# the length of each of its chains. The database is read as it stands and never
# rebuilt from here.
define scan_netlist
	@mkdir -p $(2)
	@[ -f $(PNR_DIR)/$(1)/5_place.odb ] || { echo "scan shift: $(PNR_DIR)/$(1)/5_place.odb is missing"; exit 1; }
	@DESIGN=$(1) RESULTS=$(PNR_DIR)/$(1) NETLIST=$(2)/netlist.v LENGTHS=$(2)/lengths.f \
	  SETTINGS=flow/settings/$(1).tcl PNR_DIR=$(PNR_DIR) $(PNR) $(CHECK_PNR_FLAGS) -exit tests/scan/write_netlist.tcl \
	  > $(2)/netlist.log 2>&1 </dev/null || { tail -20 $(2)/netlist.log; exit 1; }
	@grep 'scan flops on' $(2)/netlist.log
endef

SCAN_FILES := $(CELL_MODELS) $(CLOCK_GATE_MODEL) $(SRAM_MODELS)

# $(1) level, $(2) folder of its netlist and lengths, $(3) log, $(4) other sources
scan_shift = $(SIM) sim $(CHECK_SIM_FLAGS) -nospecify --top $(1)_shift_tb $(SCAN_FILES) $(4) $(2)/netlist.v \
  tests/scan/scan_chain_check.sv tests/scan/$(1)_shift_tb.sv -f $(2)/lengths.f > $(3) 2>&1 </dev/null

SCAN_PARTITION := $(CHECK_DIR)/scan/mbf_partition
SCAN_TOP := $(CHECK_DIR)/scan/mbf_top

scan-shift-mbf_partition: $(CELL_MODELS)
	$(call scan_netlist,mbf_partition,$(SCAN_PARTITION))
	@$(call scan_shift,mbf_partition,$(SCAN_PARTITION),$(SCAN_PARTITION)/shift.log) \
	  || { tail -20 $(SCAN_PARTITION)/shift.log; exit 1; }
	@grep '^PASS' $(SCAN_PARTITION)/shift.log

# The top sees each partition as a black box with the ports of its netlist.
scan-shift-mbf_top: $(CELL_MODELS)
	$(call scan_netlist,mbf_top,$(SCAN_TOP))
	$(call scan_netlist,mbf_partition,$(SCAN_TOP)/partition)
	@{ awk '/^module /{on = 1} on && /^ *(wire|sg13g2_|RM_)/{exit} on{print}' $(SCAN_TOP)/partition/netlist.v; \
	  echo endmodule; } > $(SCAN_TOP)/partition_box.v
	@$(call scan_shift,mbf_top,$(SCAN_TOP),$(SCAN_TOP)/shift.log,$(SCAN_TOP)/partition_box.v) \
	  || { tail -20 $(SCAN_TOP)/shift.log; exit 1; }
	@grep '^PASS' $(SCAN_TOP)/shift.log

# The partition's chain cut in the middle must fail.
SCAN_BROKEN := $(CHECK_DIR)/scan/broken
scan-shift-broken: $(CELL_MODELS)
	$(call scan_netlist,mbf_partition,$(SCAN_BROKEN))
	@python3 tests/cases/scan/break_link.py $(SCAN_BROKEN)/netlist.v $(SCAN_BROKEN)/broken.v
	@mv $(SCAN_BROKEN)/broken.v $(SCAN_BROKEN)/netlist.v
	@if $(call scan_shift,mbf_partition,$(SCAN_BROKEN),$(SCAN_BROKEN)/shift.log); then \
	  echo "scan shift: the broken chain passed"; exit 1; fi
	@grep -q 'FAIL scan_in' $(SCAN_BROKEN)/shift.log \
	  || { echo "scan shift: the broken chain failed for another reason"; tail -20 $(SCAN_BROKEN)/shift.log; exit 1; }
	@echo "broken chain caught: $$(grep -m1 -o 'FAIL scan_in.*' $(SCAN_BROKEN)/shift.log)"

# $(1) RTL folder, $(2) log
xprop_run = $(SIM) sim $(CHECK_SIM_FLAGS) --top mbf_top_xprop_tb $(CLOCK_GATE_MODEL) $(SRAM_MODELS) \
  $(addprefix $(1)/,$(RTL_mbf_top)) tests/xprop/mbf_top_xprop_tb.sv > $(2) 2>&1 </dev/null

xprop-top:
	@mkdir -p $(CHECK_DIR)/xprop
	@$(call xprop_run,.,$(CHECK_DIR)/xprop/top.log) || { tail -20 $(CHECK_DIR)/xprop/top.log; exit 1; }
	@grep '^PASS' $(CHECK_DIR)/xprop/top.log

# A copy of the RTL with the reset of ch_frame taken out must fail.
xprop-broken:
	@rm -rf $(CHECK_DIR)/xprop/broken
	@mkdir -p $(CHECK_DIR)/xprop/broken
	@cp -r rtl $(CHECK_DIR)/xprop/broken/
	@patch -s -p1 -d $(CHECK_DIR)/xprop/broken < tests/cases/xprop/ch_frame_without_reset.patch
	@if $(call xprop_run,$(CHECK_DIR)/xprop/broken,$(CHECK_DIR)/xprop/broken.log); then \
	  echo "xprop: the RTL without the reset of ch_frame passed"; exit 1; fi
	@grep -q 'FAIL xprop' $(CHECK_DIR)/xprop/broken.log \
	  || { echo "xprop: the broken RTL failed for another reason"; tail -20 $(CHECK_DIR)/xprop/broken.log; exit 1; }
	@echo "missing reset caught: $$(grep -m1 -o 'FAIL xprop.*' $(CHECK_DIR)/xprop/broken.log)"

# The changed top of an ECO: its chains from the routed database of the
# change, and the same netlist with the successor of the flop that the change
# took (ECO_SCAN_FLOP) left on that flop's predecessor (a chain left open),
# which must fail.
ECO_SCAN_ODB ?= $(BUILD)/eco/pnr/mbf_top/8_final.odb
ECO_SCAN_FLOP ?=
SCAN_ECO := $(CHECK_DIR)/scan/eco_mbf_top
.PHONY: scan-shift-eco scan-shift-eco-open check-scan-eco xprop-eco

check-scan-eco: scan-shift-eco scan-shift-eco-open

scan-shift-eco: $(CELL_MODELS)
	@mkdir -p $(SCAN_ECO)
	@[ -f $(ECO_SCAN_ODB) ] || { echo "scan shift: $(ECO_SCAN_ODB) is missing"; exit 1; }
	@DESIGN=mbf_top RESULTS=$(PNR_DIR)/mbf_top ODB=$(ECO_SCAN_ODB) NETLIST=$(SCAN_ECO)/netlist.v LENGTHS=$(SCAN_ECO)/lengths.f \
	  SETTINGS=flow/settings/mbf_top.tcl PNR_DIR=$(PNR_DIR) $(PNR) $(CHECK_PNR_FLAGS) -exit tests/scan/write_netlist.tcl \
	  > $(SCAN_ECO)/netlist.log 2>&1 </dev/null || { tail -20 $(SCAN_ECO)/netlist.log; exit 1; }
	@grep 'scan flops on\|exempt' $(SCAN_ECO)/netlist.log
	$(call scan_netlist,mbf_partition,$(SCAN_ECO)/partition)
	@{ awk '/^module /{on = 1} on && /^ *(wire|sg13g2_|RM_)/{exit} on{print}' $(SCAN_ECO)/partition/netlist.v; \
	  echo endmodule; } > $(SCAN_ECO)/partition_box.v
	@$(call scan_shift,mbf_top,$(SCAN_ECO),$(SCAN_ECO)/shift.log,$(SCAN_ECO)/partition_box.v) \
	  || { tail -20 $(SCAN_ECO)/shift.log; exit 1; }
	@grep '^PASS' $(SCAN_ECO)/shift.log

scan-shift-eco-open: scan-shift-eco
	@[ -n "$(ECO_SCAN_FLOP)" ] || { echo "scan shift: give ECO_SCAN_FLOP, the spare flop that the change took"; exit 1; }
	@mkdir -p $(SCAN_ECO)/open
	@cp $(SCAN_ECO)/lengths.f $(SCAN_ECO)/open/lengths.f
	@python3 tests/cases/scan/open_link.py $(SCAN_ECO)/netlist.v $(SCAN_ECO)/open/netlist.v '$(ECO_SCAN_FLOP)'
	@if $(call scan_shift,mbf_top,$(SCAN_ECO)/open,$(SCAN_ECO)/open/shift.log,$(SCAN_ECO)/partition_box.v); then \
	  echo "scan shift: the chain left open passed"; exit 1; fi
	@grep -q 'FAIL scan_in' $(SCAN_ECO)/open/shift.log \
	  || { echo "scan shift: the open chain failed for another reason"; tail -20 $(SCAN_ECO)/open/shift.log; exit 1; }
	@echo "open chain caught: $$(grep -m1 -o 'FAIL scan_in.*' $(SCAN_ECO)/open/shift.log)"

# four-state reset check of the patched RTL of an ECO
xprop-eco:
	@mkdir -p $(CHECK_DIR)/xprop
	@[ -d $(ECO_DIR)/rtl ] || { echo "xprop: $(ECO_DIR)/rtl is missing, run make eco-rtl"; exit 1; }
	@$(call xprop_run,$(ECO_DIR),$(CHECK_DIR)/xprop/eco.log) || { tail -20 $(CHECK_DIR)/xprop/eco.log; exit 1; }
	@grep '^PASS' $(CHECK_DIR)/xprop/eco.log
