SHELL := bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

DESIGN := a818_xcvr
LANES ?= 4
BUILD_DIR := build/$(DESIGN)
PYTHON ?= python3

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
LIMITS := signoff/$(DESIGN).limits.toml

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SDC_FILE ?= constraints/$(DESIGN).func.sdc

# synthesis and repair aim core_clk 0.3 ns under its 8.0 ns sign-off period
SETUP_MARGIN := 0.3

# floorplan
UTILIZATION := 0.62
ASPECT_RATIO := 1.3
CORE_MARGIN := 10
MACRO_HALO := 10
BANK_CHANNEL := 90
CENTRE_COLUMN := 120
PAIR_EDGE_GAP := 20

# placement and routing
PLACE_DENSITY := 0.80
SIGNAL_LAYERS := Metal2-Metal5
SUPPLY_TOP_LAYER := TopMetal1

export DESIGN LANES BUILD_DIR THREADS PLATFORM_DIR TECH_LEF STDCELL_LEF SRAM_LEF STDCELL_SLOW_LIB SRAM_SLOW_LIB
export SDC_FILE SETUP_MARGIN UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO BANK_CHANNEL CENTRE_COLUMN
export PAIR_EDGE_GAP PLACE_DENSITY SIGNAL_LAYERS SIGNOFF_SDC_DIR SIGNOFF_SDC_HELPER

STAMP = $(PYTHON) scripts/stamp.py
LIBRARIES := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
FLOOR_SETTINGS := $(UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) $(BANK_CHANNEL) \
  $(CENTRE_COLUMN) $(PAIR_EDGE_GAP) $(LANES)

.PHONY: synth floorplan place check-floorplan picture clean FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb

# stamps change only with the content of their inputs
$(BUILD_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ --files $(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(LIBRARIES) \
	  --values $(LANES) $(SETUP_MARGIN) "$(RTL_FILES)"

$(BUILD_DIR)/stamps/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
	  $(LIBRARIES) --values $(FLOOR_SETTINGS) $(SETUP_MARGIN)

$(BUILD_DIR)/stamps/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) flow/setup.tcl flow/place.tcl flow/scan.tcl \
	  --values $(PLACE_DENSITY) $(SIGNAL_LAYERS) $(SETUP_MARGIN)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/synth
	@mkdir -p $(BUILD_DIR)/synth $(BUILD_DIR)/logs
	SYNTH_NETLIST=$(BUILD_DIR)/synth/$(DESIGN).v SYNTH_REPORT_DIR=$(BUILD_DIR)/synth \
	  RTL_FILES="$(RTL_FILES)" DESIGN_TOP=$(DESIGN) \
	  $(SYNTHESIZE) 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	cp $(BUILD_DIR)/synth/$(DESIGN).v $@

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamps/floorplan
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/2_floorplan.log

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/stamps/place
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/logs/3_place.log

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def --limits $(LIMITS) \
	  --macro-lef $(SRAM_LEF) --utilization $(UTILIZATION) --aspect-ratio $(ASPECT_RATIO) \
	  --lanes $(LANES) --signal-layers $(SIGNAL_LAYERS) --supply-top-layer $(SUPPLY_TOP_LAYER) \
	  --stdcell-lef $(STDCELL_LEF) --area-report $(BUILD_DIR)/reports/2_floorplan_area.txt --macro-halo $(MACRO_HALO)

picture: $(BUILD_DIR)/3_place.png

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	$(VIEWER_ENV) $(VIEWER) flow/picture.tcl 2>&1 | tee $(BUILD_DIR)/logs/picture.log
	test -s $@

clean:
	rm -rf $(BUILD_DIR)
