SHELL := bash
# a comma inside the arguments of call
, := ,
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

# the configuration: the released three-lane block, or DESIGN=a818_xcvr4 for the four-lane block
DESIGN ?= a818_xcvr
CONFIGURATION := configs/$(DESIGN).mk
ifeq ($(wildcard $(CONFIGURATION)),)
$(error no configuration $(CONFIGURATION) for DESIGN=$(DESIGN))
endif
include $(CONFIGURATION)
BUILD_DIR := build/$(DESIGN)
PYTHON ?= python3

# the kit's views as the flow platform holds them, which sign-off reads too
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_FAST_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
LIMITS := signoff/$(DESIGN).limits.toml

SDC_FILE ?= constraints/$(CONSTRAINTS).func.sdc
SHIFT_SDC_FILE ?= constraints/$(CONSTRAINTS).shift.sdc

# synthesis and repair aim core_clk 0.3 ns under its 8.0 ns sign-off period
SETUP_MARGIN ?= 0.3

# floorplan
UTILIZATION ?= 0.62
ASPECT_RATIO ?= 1.3
CORE_MARGIN ?= 10
MACRO_HALO ?= 10
CHANNEL_HALO ?= 3
BANK_CHANNEL ?= 90
CENTRE_COLUMN ?= 120

# placement and routing
PLACE_DENSITY ?= 0.80
# pins that one tie cell holds, at most: the kit's fanout limit
TIE_GROUP_SIZE ?= 8
# widest spread in um of the pins on one tie cell, where a configuration sets one
TIE_SPAN ?= 0
# clock of the flops that begin every scan chain, where a configuration names one
SCAN_FIRST_CLOCK ?=
SIGNAL_LAYERS ?= Metal2-Metal5
SUPPLY_TOP_LAYER ?= TopMetal1

# spare cells, in the configurations that ask for them
# The flow spreads the groups to 135 um from any point of the placement area,
# which the floorplan check holds to 150 um on the placed cells.
SPARE_SCRIPT ?=
SPARE_DISTANCE ?= 135
SPARE_DISTANCE_LIMIT ?= 150

# clock trees and timing repair behind them
# The tree builder's skew bound includes its reserve for routing. At 0.25 ns it
# left the gated branches 0.8 ns apart and one leaf cluster 0.2 ns after the
# rest of its branch, which put the core_clk insertion delay over 3.0 ns at the
# slow corner's maximum RC (run 15 record).
CLOCK_MAX_SKEW ?= 0.15
# link_clk and reg_clk are delayed at their roots to core_clk's mean register
# arrival by a chain of these, since scan shift drives all three from one clock
CLOCK_ALIGN_CELL ?= sg13g2_buf_4
# On the extracted wires of run 18 the core_clk tree ended 0.08 to 0.09 ns
# later against the link_clk and reg_clk trees than the placement estimates
# had it, so the chains aim that much later.
CLOCK_ALIGN_ROUTING ?= 0.1
CLOCK_TRUNK_LAYERS ?= Metal4-Metal5
SRAM_CLOCK_EARLY ?= 0.5
# cell that takes each SRAM clock pin off the tree net that it moves to, empty for none
SRAM_CLOCK_DRIVER ?=
# 1 shortens the chains ahead of the spare flop taps on global routes
SPARE_CLOCK_TRIM ?= 0
HOLD_MARGIN ?= 0.05
HOLD_UNCERTAINTY ?= 0.05
# Hold into the SRAMs read 0.101 ns or more at sign-off on run 15, where the
# flow had repaired them to 0.05 ns on top of this extra margin, so they carry
# no margin of their own any more.
SRAM_HOLD_MARGIN ?= 0.0

# routing
# Repair on global routes keeps 0.4 ns on top of the 0.3 ns margin, and repair
# on extracted wires 0.2 ns, for the wire load that sign-off adds.
ROUTE_SETUP_MARGIN ?= 0.4
ROUTED_SETUP_MARGIN ?= 0.2
# Repair on extracted wires aims at 0.08 ns of hold, as each ECO round does.
# At 0.05 ns it ended run 20 at -0.027 ns, which sign-off read as -0.021 ns.
ROUTED_HOLD_MARGIN ?= 0.08
ROUTE_THREADS ?= 8
# The second repair on extracted wires reads them with 20% more capacitance than
# the kit's rules, against sign-off's 12% at the slow corner, since it mends only
# loads that it reads over their limit.
ROUTED_LOAD_RULES = $(BUILD_DIR)/views_rules/rcx_load.rules
# 1: extraction on routed wires takes the technology LEF's via resistances
EXTRACT_LEF_VIAS ?= 0
# bound in ns on the edge into each output port's last cell, where a configuration sets one
PORT_DRIVER_SLEW ?=

export DESIGN LANES BUILD_DIR THREADS PLATFORM_DIR TECH_LEF STDCELL_LEF SRAM_LEF STDCELL_SLOW_LIB SRAM_SLOW_LIB
export STDCELL_FAST_LIB SRAM_FAST_LIB TIE_GROUP_SIZE TIE_SPAN SCAN_FIRST_CLOCK
export SDC_FILE SETUP_MARGIN UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO CHANNEL_HALO BANK_CHANNEL
export CENTRE_COLUMN PLACE_DENSITY SIGNAL_LAYERS SIGNOFF_SDC_DIR SIGNOFF_SDC_HELPER
export SHIFT_SDC_FILE CLOCK_MAX_SKEW CLOCK_ALIGN_CELL CLOCK_ALIGN_ROUTING CLOCK_TRUNK_LAYERS SRAM_CLOCK_EARLY SRAM_CLOCK_DRIVER SPARE_CLOCK_TRIM
export HOLD_MARGIN HOLD_UNCERTAINTY SRAM_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTE_THREADS ROUTED_REPAIR ROUTED_LOAD_REPAIR ROUTED_TEST_REPAIR \
  ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN
export EXTRACT_LEF_VIAS PORT_DRIVER_SLEW ROUTED_LOAD_RULES
export OUTLINE LAYOUT_SETTINGS SYNTH_PARAMETERS HIER_PREFIX MIRROR_LANES CLOCK_SPINE_SCRIPT CLOCK_SPINE_CELL SPARE_SCRIPT SPARE_DISTANCE

STAMP = $(PYTHON) scripts/stamp.py
LIBRARIES := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)
LAYOUT_LIBRARIES := $(LIBRARIES) $(STDCELL_FAST_LIB) $(SRAM_FAST_LIB)
FLOOR_SETTINGS := $(UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(MACRO_HALO) $(CHANNEL_HALO) \
  $(BANK_CHANNEL) $(CENTRE_COLUMN) $(LANES) $(MIRROR_LANES) $(OUTLINE)

.PHONY: synth floorplan place cts global-route route gds check-floorplan clock-report clock-budget area-breakdown \
  power-sources picture clean FORCE

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
global-route: $(BUILD_DIR)/5_global_route.odb
route: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/settings.txt
gds: $(BUILD_DIR)/6_final.gds

# the settings that a configuration may set, as this run used them, for its record
SHARED_SETTINGS := SETUP_MARGIN UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO CHANNEL_HALO BANK_CHANNEL CENTRE_COLUMN \
  PLACE_DENSITY TIE_GROUP_SIZE TIE_SPAN SCAN_FIRST_CLOCK SIGNAL_LAYERS SUPPLY_TOP_LAYER SPARE_SCRIPT SPARE_DISTANCE SPARE_DISTANCE_LIMIT \
  CLOCK_MAX_SKEW CLOCK_ALIGN_CELL CLOCK_ALIGN_ROUTING CLOCK_TRUNK_LAYERS SRAM_CLOCK_EARLY SRAM_CLOCK_DRIVER SPARE_CLOCK_TRIM HOLD_MARGIN HOLD_UNCERTAINTY \
  SRAM_HOLD_MARGIN ROUTE_SETUP_MARGIN ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN ROUTE_THREADS EXTRACT_LEF_VIAS PORT_DRIVER_SLEW \
  CLOCK_SPINE_SCRIPT CLOCK_SPINE_CELL MIRROR_LANES OUTLINE ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_FILL_SHARE \
  ECO_REPAIR_ROUNDS ECO_SHARE_LIMIT ECO_RC_SCALE
$(BUILD_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(SHARED_SETTINGS),"$(name) = $($(name))") > $@

# stamps change only with the content of their inputs
$(BUILD_DIR)/stamps/synth: FORCE
	@$(STAMP) $@ --files $(RTL_FILES) $(SDC_FILE) $(SYNTHESIS_SCRIPT) $(LIBRARIES) \
	  --values $(LANES) $(SETUP_MARGIN) "$(RTL_FILES)" "$(SYNTH_PARAMETERS)"

$(BUILD_DIR)/stamps/floorplan: $(BUILD_DIR)/1_synth.v FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
	  $(LAYOUT_LIBRARIES) --values $(FLOOR_SETTINGS) $(SETUP_MARGIN)

$(BUILD_DIR)/stamps/place: $(BUILD_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) flow/setup.tcl flow/reports.tcl flow/place.tcl flow/scan.tcl flow/ties.tcl \
	  $(LAYOUT_SETTINGS) $(SPARE_SCRIPT) --values $(PLACE_DENSITY) $(TIE_GROUP_SIZE) $(SIGNAL_LAYERS) $(SETUP_MARGIN) \
	  $(if $(SPARE_SCRIPT),$(SPARE_DISTANCE)) $(if $(filter-out 0,$(TIE_SPAN)),$(TIE_SPAN)) $(SCAN_FIRST_CLOCK)

$(BUILD_DIR)/stamps/cts: $(BUILD_DIR)/3_place.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/reports.tcl flow/timing.tcl flow/cts.tcl \
	  $(CLOCK_SPINE_SCRIPT) --values "$(HIER_PREFIX)" "$(CLOCK_SPINE_CELL)" $(SIGNAL_LAYERS) $(CLOCK_TRUNK_LAYERS) \
	  $(SETUP_MARGIN) $(CLOCK_MAX_SKEW) $(CLOCK_ALIGN_CELL) $(CLOCK_ALIGN_ROUTING) $(SRAM_CLOCK_EARLY) $(HOLD_MARGIN) $(HOLD_UNCERTAINTY) $(SRAM_HOLD_MARGIN) \
	  $(if $(SRAM_CLOCK_DRIVER),$(SRAM_CLOCK_DRIVER))

$(BUILD_DIR)/stamps/global_route: $(BUILD_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/reports.tcl flow/timing.tcl \
	  flow/global_route.tcl $(if $(PORT_DRIVER_SLEW),flow/port_drivers.tcl) --values $(SIGNAL_LAYERS) \
	  $(CLOCK_TRUNK_LAYERS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_UNCERTAINTY) $(SRAM_HOLD_MARGIN) $(ROUTE_SETUP_MARGIN) \
	  $(PORT_DRIVER_SLEW) $(if $(filter 1,$(SPARE_CLOCK_TRIM)),$(SPARE_CLOCK_TRIM))

$(BUILD_DIR)/stamps/route: $(BUILD_DIR)/5_global_route.odb $(ROUTED_LOAD_RULES) FORCE
	@$(STAMP) $@ --files $< $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl flow/reports.tcl flow/timing.tcl \
	  flow/route.tcl flow/via_resistance.tcl $(ROUTED_REPAIR) $(ROUTED_LOAD_REPAIR) $(ROUTED_TEST_REPAIR) $(ROUTED_LOAD_RULES) --values $(SIGNAL_LAYERS) $(CLOCK_TRUNK_LAYERS) $(ROUTE_THREADS) \
	  $(SETUP_MARGIN) $(ROUTED_SETUP_MARGIN) $(HOLD_MARGIN) $(ROUTED_HOLD_MARGIN) $(EXTRACT_LEF_VIAS)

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

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/stamps/cts
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/4_cts.log

$(BUILD_DIR)/5_global_route.odb: $(BUILD_DIR)/stamps/global_route
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/5_global_route.log

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/stamps/route
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(LAYOUT) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/logs/6_route.log

check-floorplan: $(BUILD_DIR)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD_DIR)/3_place.def --limits $(LIMITS) \
	  --macro-lef $(SRAM_LEF) --utilization $(UTILIZATION) --aspect-ratio $(ASPECT_RATIO) \
	  --lanes $(LANES) --mirror-lanes $(MIRROR_LANES) --outline $(OUTLINE) --signal-layers $(SIGNAL_LAYERS) \
	  --supply-top-layer $(SUPPLY_TOP_LAYER) \
	  --stdcell-lef $(STDCELL_LEF) --area-report $(BUILD_DIR)/reports/2_floorplan_area.txt --macro-halo $(MACRO_HALO) \
	  --channel-halo $(CHANNEL_HALO) --bank-channel $(BANK_CHANNEL) \
	  --spare-distance $(if $(SPARE_SCRIPT),$(SPARE_DISTANCE_LIMIT),0)

# the picture shows the final layout once it exists, else the placement
PICTURE_STAGE := $(if $(wildcard $(BUILD_DIR)/6_final.def),6_final,3_place)
picture: $(BUILD_DIR)/$(PICTURE_STAGE).png

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* $(VIEWER_ENV) $(VIEWER) flow/picture.tcl 2>&1 | tee $(BUILD_DIR)/logs/picture.log
	test -s $@

# final layout as one GDS, with the cells' own layouts
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb scripts/def2gds.py
	$(PYTHON) scripts/def2gds.py --def $(BUILD_DIR)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) --cell-gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) --out $@

# extraction rules of each corner, scaled as sign-off scales them
VIEW_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEW_RC_SCALE_slow := 1.12
VIEW_RC_SCALE_fast := 0.88
VIEW_RC_SCALE_load := 1.2
VIEW_RULES_DIR := $(BUILD_DIR)/views_rules
VIEW_RULES := $(VIEW_RULES_DIR)/rcx_slow.rules $(VIEW_RULES_DIR)/rcx_fast.rules

$(VIEW_RULES_DIR)/rcx_%.rules: $(VIEW_RCX_RULES) scripts/scale_rcx_rules.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scale_rcx_rules.py --rules $< --factor $(VIEW_RC_SCALE_$*) --out $@

# clock insertion delay and pixel port skew on the final layout, at each corner
INSERTION_LIMIT := 3.0
PORT_SPREAD_LIMIT := 0.3
CLOCK_LAYOUT := $(BUILD_DIR)/6_final.def
CLOCK_REPORT_DIR := $(BUILD_DIR)/reports
clock-report: $(BUILD_DIR)/6_final.odb scripts/clock_report.tcl $(VIEW_RULES)
	@mkdir -p $(CLOCK_REPORT_DIR)
	CORNER=slow STDCELL_LIB=$(STDCELL_SLOW_LIB) SRAM_LIB=$(SRAM_SLOW_LIB) LAYOUT_DEF=$(CLOCK_LAYOUT) \
	  RCX_RULES=$(VIEW_RULES_DIR)/rcx_slow.rules \
	  INSERTION_LIMIT=$(INSERTION_LIMIT) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) WORK_DIR=$(CLOCK_REPORT_DIR) \
	  $(VIEWER) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_report_slow.txt
	CORNER=fast STDCELL_LIB=$(STDCELL_FAST_LIB) SRAM_LIB=$(SRAM_FAST_LIB) LAYOUT_DEF=$(CLOCK_LAYOUT) \
	  RCX_RULES=$(VIEW_RULES_DIR)/rcx_fast.rules \
	  INSERTION_LIMIT=$(INSERTION_LIMIT) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) WORK_DIR=$(CLOCK_REPORT_DIR) \
	  $(VIEWER) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_report_fast.txt

# the core_clk tree split into its trunk to the root gates and the trees behind them, with the sinks at the south
# corners, on the slow extraction that clock-report wrote
clock-budget: scripts/clock_budget.tcl
	@test -s $(CLOCK_REPORT_DIR)/6_final_slow.spef \
	  || { echo "clock budget: FAIL no $(CLOCK_REPORT_DIR)/6_final_slow.spef, make clock-report writes it"; exit 1; }
	CORNER=slow STDCELL_LIB=$(STDCELL_SLOW_LIB) SRAM_LIB=$(SRAM_SLOW_LIB) LAYOUT_DEF=$(CLOCK_LAYOUT) \
	  SPEF_FILE=$(CLOCK_REPORT_DIR)/6_final_slow.spef WORK_DIR=$(CLOCK_REPORT_DIR) \
	  $(VIEWER) scripts/clock_budget.tcl 2>&1 | tee $(CLOCK_REPORT_DIR)/clock_budget_slow.txt

# standard cells of the final layout by class, against synthesis, and at each stage
# and the hold cells of the final layout against the release's limit
HOLD_CELL_LIMIT ?= 3000
area-breakdown: $(BUILD_DIR)/6_final.odb scripts/area_breakdown.py
	status=0; \
	$(PYTHON) scripts/area_breakdown.py --build $(BUILD_DIR) --hold-limit $(HOLD_CELL_LIMIT) \
	  > $(BUILD_DIR)/reports/area_breakdown.rst.new || status=1; \
	mv $(BUILD_DIR)/reports/area_breakdown.rst.new $(BUILD_DIR)/reports/area_breakdown.rst; \
	tail -1 $(BUILD_DIR)/reports/area_breakdown.rst; \
	exit $$status

# IR feed points of the sign-off configuration
power-sources: $(BUILD_DIR)/2_floorplan.odb scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --def $(BUILD_DIR)/2_floorplan.def --out signoff/$(DESIGN).power.toml



# ECO to 130 MHz
# Each round repairs the database of the round before on extracted wires at the
# revision's period, sizing and buffering only. The frozen base is the routed
# 125 MHz layout, which the stages above rebuild from this checkout.
ECO_DIR := build/$(DESIGN)_eco
ECO_SDC_FILE := constraints/$(CONSTRAINTS)_eco.func.sdc
ECO_ROUNDS ?= 1
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN ?= 0.08
ECO_FILL_SHARE ?= 0.001
ECO_REPAIR_ROUNDS ?= 3
ECO_SHARE_LIMIT ?= 0.03
# Sign-off extracts the slow corner at maximum RC, with 12% more capacitance
# than the kit's rules, so the rounds extract with rules scaled to match.
ECO_RC_SCALE ?= 1.12
ECO_RCX_RULES := $(ECO_DIR)/rcx_slow.rules
export ECO_DIR ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_FILL_SHARE ECO_REPAIR_ROUNDS ECO_REPAIR ECO_RCX_RULES

.PHONY: eco eco-changes eco-checks eco-equivalence eco-views eco-signoff

$(ECO_RCX_RULES): $(PLATFORM_DIR)/rcx_patterns.rules scripts/scale_rcx_rules.py
	@mkdir -p $(ECO_DIR)
	$(PYTHON) scripts/scale_rcx_rules.py --rules $< --factor $(ECO_RC_SCALE) --out $@

define eco_round
$(ECO_DIR)/stamps/eco$(1): $(2) $(ECO_RCX_RULES) FORCE
	@mkdir -p $(ECO_DIR)/stamps
	@$(STAMP) $$@ --files $(2) $(ECO_RCX_RULES) $(ECO_SDC_FILE) $(SDC_FILE) $(SHIFT_SDC_FILE) flow/setup.tcl \
	  flow/reports.tcl flow/timing.tcl flow/eco.tcl flow/via_resistance.tcl $(ECO_REPAIR) --values $(ECO_SETUP_MARGIN) \
	  $(ECO_HOLD_MARGIN) $(EXTRACT_LEF_VIAS) \
	  $(ECO_FILL_SHARE) $(ECO_REPAIR_ROUNDS) $(SIGNAL_LAYERS) $(CLOCK_TRUNK_LAYERS)

$(ECO_DIR)/7_eco$(1).odb: $(ECO_DIR)/stamps/eco$(1)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	ECO_ROUND=$(1) ECO_START=$(2) SDC_FILE=$(ECO_SDC_FILE) $(LAYOUT) flow/eco.tcl 2>&1 | tee $(ECO_DIR)/logs/7_eco$(1).log
	test -s $$@
endef

$(eval $(call eco_round,1,$(BUILD_DIR)/6_final.odb))
$(eval $(call eco_round,2,$(ECO_DIR)/7_eco1.odb))
$(eval $(call eco_round,3,$(ECO_DIR)/7_eco2.odb))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/7_eco$(ECO_ROUNDS).odb
	cp $< $@
	cp $(<:.odb=.def) $(ECO_DIR)/6_final.def

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb scripts/def2gds.py
	$(PYTHON) scripts/def2gds.py --def $(ECO_DIR)/6_final.def --tech $(PLATFORM_DIR)/sg13g2.lyt \
	  --map $(PLATFORM_DIR)/sg13g2.map --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) --cell-gds $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN) --out $@

# at most 3% of the base's standard cells changed over all rounds, and no flop added
eco-changes: $(ECO_DIR)/6_final.odb
	$(PYTHON) scripts/eco_changes.py --start $(BUILD_DIR)/6_final.def --final $(ECO_DIR)/6_final.def \
	  --limit $(ECO_SHARE_LIMIT) 2>&1 | tee $(ECO_DIR)/reports/eco_changes.txt

eco: $(ECO_DIR)/6_final.gds
	$(MAKE) eco-changes

# the project's checks and the equivalence check on the revision's layout
eco-checks: eco
	$(MAKE) checks CHECK_LAYOUT=$(ECO_DIR)/6_final.def CHECK_GDS=$(ECO_DIR)/6_final.gds CHECK_DIR=$(ECO_DIR)/checks \
	  CLOCK_LAYOUT=$(ECO_DIR)/6_final.def CLOCK_REPORT_DIR=$(ECO_DIR)/reports IDLE_PLUSARGS=+period_ns=7.692

eco-equivalence: eco
	$(MAKE) equivalence EQUIVALENCE_DIR=$(ECO_DIR)/equivalence EQUIVALENCE_LAYOUT=$(ECO_DIR)/6_final.odb

eco-signoff: eco
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_ECO_OUT)

# hand-off views
# Each corner is extracted as sign-off extracts it, from the DEF with the kit's via resistances, and with the rules'
# capacitance scaled by 1.12 at the slow corner (maximum RC) and 0.88 at the fast one (minimum RC). The constraints of
# each mode are resolved at each corner into plain SDC without port drivers, for a top level that has the block's
# Liberty model alone. scripts/eco_changes.py writes the revision's change list and scripts/manifest.py each folder's
# manifest, which fails on a missing or empty view.
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_STDCELL_LIB_slow := $(STDCELL_SLOW_LIB)
VIEW_SRAM_LIB_slow := $(SRAM_SLOW_LIB)
VIEW_STDCELL_LIB_fast := $(STDCELL_FAST_LIB)
VIEW_SRAM_LIB_fast := $(SRAM_FAST_LIB)
VIEW_SCRIPTS := flow/views.tcl flow/resolve_sdc.tcl scripts/pin_order.py scripts/block_sdc.tcl scripts/manifest.py \
  scripts/model_check.tcl scripts/model_check.py
# the timer that reads the resolved constraints with the block's Liberty model alone
BLOCK_TIMER := sta
VIEWS_DIR := $(BUILD_DIR)/handoff
ECO_VIEWS_DIR := $(ECO_DIR)/handoff
VIEW_FILES := $(DESIGN).gds $(DESIGN).v $(DESIGN).lef $(DESIGN).def $(DESIGN).pins.csv \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).spef $(DESIGN)_$(corner).lib \
    $(foreach mode,$(VIEW_MODES),$(DESIGN).$(mode).$(corner).sdc))
ECO_CHANGE_LIST := $(DESIGN).eco_changes.csv
MANIFEST := $(DESIGN).manifest.csv

.PHONY: views handoff

# $(1) layout folder, $(2) views folder, $(3) corner, $(4) mode, $(5) its constraints
define resolve_constraints
BUILD_DIR=$(1) VIEW_CORNER=$(3) VIEW_MODE=$(4) MODE_SDC=$(5) RESOLVED_SDC=$(2)/$(DESIGN).$(4).$(3).sdc \
  VIEW_SPEF=$(2)/$(DESIGN)_$(3).spef VIEW_STDCELL_LIB=$(VIEW_STDCELL_LIB_$(3)) VIEW_SRAM_LIB=$(VIEW_SRAM_LIB_$(3)) \
  $(LAYOUT) flow/resolve_sdc.tcl 2>&1 | tee $(1)/handoff_logs/resolve_$(4)_$(3).log
endef

# $(1) layout folder, $(2) views folder, $(3) corner, $(4) functional constraints
define corner_views
BUILD_DIR=$(1) VIEWS_DIR=$(2) VIEW_CORNER=$(3) VIEW_STEP=parasitics VIEW_RCX_RULES=$(VIEW_RULES_DIR)/rcx_$(3).rules \
  $(VIEWER) flow/views.tcl 2>&1 \
  | tee $(1)/handoff_logs/parasitics_$(3).log
$(call resolve_constraints,$(1),$(2),$(3),func,$(4))
$(call resolve_constraints,$(1),$(2),$(3),shift,$(SHIFT_SDC_FILE))
BUILD_DIR=$(1) VIEWS_DIR=$(2) VIEW_CORNER=$(3) VIEW_STEP=timing VIEW_SDC=$(2)/$(DESIGN).func.$(3).sdc \
  VIEW_STDCELL_LIB=$(VIEW_STDCELL_LIB_$(3)) VIEW_SRAM_LIB=$(VIEW_SRAM_LIB_$(3)) $(LAYOUT) flow/views.tcl 2>&1 \
  | tee $(1)/handoff_logs/timing_$(3).log
endef

# output arrivals of each timing model against the block's netlist and SPEF, under the resolved functional
# constraints of its corner, whose derates the model's arcs take in a top level that reads them
# $(1) layout folder, $(2) views folder, $(3) corner
MODEL_TOLERANCE := 0.01
define model_check
mkdir -p $(1)/handoff_logs/model_check
for view in flat model; do \
  VIEWS_DIR=$(2) VIEW_CORNER=$(3) CHECK_VIEW=$$view STDCELL_LIB=$(VIEW_STDCELL_LIB_$(3)) SRAM_LIB=$(VIEW_SRAM_LIB_$(3)) \
    CHECK_SDC=$(2)/$(DESIGN).func.$(3).sdc WRAPPER=$(1)/handoff_logs/block_sdc/$(DESIGN)_top.v \
    OUT_DIR=$(1)/handoff_logs/model_check $(BLOCK_TIMER) -no_init -no_splash -exit scripts/model_check.tcl \
    > $(1)/handoff_logs/model_check/$$view.$(3).log 2>&1 \
    || { echo "model check: FAIL the $$view session stopped, see $(1)/handoff_logs/model_check"; exit 1; }; \
done
for check in max min; do \
  $(PYTHON) scripts/model_check.py --flat $(1)/handoff_logs/model_check/flat.$(3).$$check.json \
    --model $(1)/handoff_logs/model_check/model.$(3).$$check.json --label "$(DESIGN)_$(3).lib, $$check" \
    --tolerance $(MODEL_TOLERANCE) \
    | tee -a $(1)/handoff_logs/model_check/summary.txt; \
done
endef

# $(1) layout folder, $(2) views folder, $(3) functional constraints
define revision_views
rm -rf $(2)
mkdir -p $(2) $(1)/handoff_logs
cp $(1)/6_final.gds $(2)/$(DESIGN).gds
$(call corner_views,$(1),$(2),slow,$(3))
$(call corner_views,$(1),$(2),fast,$(3))
$(PYTHON) scripts/pin_order.py --def $(2)/$(DESIGN).def > $(2)/$(DESIGN).pins.csv
for sdc in $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(2)/$(DESIGN).$(mode).$(corner).sdc)); do \
  test -s $$sdc || { echo "handoff: FAIL $$sdc is missing or empty"; exit 1; }; \
  if grep -n 'source\|at_mean_arrival' $$sdc; then echo "handoff: FAIL $$sdc is not resolved"; exit 1; fi; \
done
VIEWS_DIR=$(2) WORK_DIR=$(1)/handoff_logs/block_sdc VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
  STA="$(BLOCK_TIMER)" $(BLOCK_TIMER) -no_init -no_splash -exit scripts/block_sdc.tcl 2>&1 \
  | tee $(1)/handoff_logs/block_sdc.log
rm -f $(1)/handoff_logs/model_check/summary.txt
$(call model_check,$(1),$(2),slow)
$(call model_check,$(1),$(2),fast)
endef

views: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.gds $(VIEW_RULES) $(VIEW_SCRIPTS)
	$(call revision_views,$(BUILD_DIR),$(VIEWS_DIR),$(SDC_FILE))
	$(PYTHON) scripts/manifest.py --dir $(VIEWS_DIR) --expect $(VIEW_FILES) --out $(VIEWS_DIR)/$(MANIFEST)

eco-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds $(VIEW_RULES) $(VIEW_SCRIPTS) scripts/eco_changes.py
	$(call revision_views,$(ECO_DIR),$(ECO_VIEWS_DIR),$(ECO_SDC_FILE))
	$(PYTHON) scripts/eco_changes.py --start $(BUILD_DIR)/6_final.def --final $(ECO_DIR)/6_final.def \
	  --limit $(ECO_SHARE_LIMIT) --list $(ECO_VIEWS_DIR)/$(ECO_CHANGE_LIST)
	$(PYTHON) scripts/manifest.py --dir $(ECO_VIEWS_DIR) --expect $(VIEW_FILES) $(ECO_CHANGE_LIST) \
	  --out $(ECO_VIEWS_DIR)/$(MANIFEST)

handoff: views eco-views

# both blocks in one chip: the base views of the three-lane and the four-lane block read together, netlists, LEF
# abstracts and Liberty models into one OpenROAD session and the GDS files into one layout, each view set as its
# manifest gives it
TWO_BLOCKS_DIR := build/two_blocks
THREE_LANE_VIEWS := build/a818_xcvr/handoff
FOUR_LANE_VIEWS := build/a818_xcvr4/handoff
# port bits of each block, from the interface specification (Ports, Four-lane configuration)
THREE_LANE_PORTS := 681
FOUR_LANE_PORTS := 868
configured_outline = $(shell sed -n 's/^OUTLINE := //p' configs/$(1).mk)

.PHONY: two-blocks
two-blocks: scripts/two_blocks.py scripts/two_blocks.tcl scripts/two_blocks_gds.py
	rm -rf $(TWO_BLOCKS_DIR)
	$(PYTHON) scripts/two_blocks.py --work $(TWO_BLOCKS_DIR) \
	  --block a818_xcvr $(THREE_LANE_PORTS) $(call configured_outline,a818_xcvr) $(THREE_LANE_VIEWS) \
	  --block a818_xcvr4 $(FOUR_LANE_PORTS) $(call configured_outline,a818_xcvr4) $(FOUR_LANE_VIEWS)
	status=0; \
	WORK_DIR=$(TWO_BLOCKS_DIR) $(VIEWER) scripts/two_blocks.tcl > $(TWO_BLOCKS_DIR)/timer.log 2>&1 \
	  || { status=1; grep -q '^two blocks: FAIL' $(TWO_BLOCKS_DIR)/timer.log || tail -5 $(TWO_BLOCKS_DIR)/timer.log; }; \
	grep '^two blocks' $(TWO_BLOCKS_DIR)/timer.log || true; \
	$(PYTHON_EXE) scripts/two_blocks_gds.py --work $(TWO_BLOCKS_DIR) > $(TWO_BLOCKS_DIR)/layout.log 2>&1 \
	  || { status=1; grep -q '^two blocks: FAIL' $(TWO_BLOCKS_DIR)/layout.log || tail -5 $(TWO_BLOCKS_DIR)/layout.log; }; \
	cat $(TWO_BLOCKS_DIR)/layout.log; \
	[ $$status = 0 ] && echo "two blocks: PASS" || echo "two blocks: FAIL"; \
	exit $$status

# worst setup paths at the slow corner and worst hold paths at the fast one, by mode, on the hand-off parasitics
PATH_COUNT := 5
WORST_PATHS_DIR = $(1)/reports/worst_paths

# $(1) layout folder, $(2) views folder, $(3) functional constraints, $(4) revision
define worst_paths
mkdir -p $(WORST_PATHS_DIR)
for job in func:slow:max:$(3) func:fast:min:$(3) shift:slow:max:$(SHIFT_SDC_FILE) shift:fast:min:$(SHIFT_SDC_FILE); do \
  IFS=: read mode corner check sdc <<< "$$job"; \
  if [ $$corner = slow ]; then stdcell=$(STDCELL_SLOW_LIB); sram=$(SRAM_SLOW_LIB); \
  else stdcell=$(STDCELL_FAST_LIB); sram=$(SRAM_FAST_LIB); fi; \
  LAYOUT_DEF=$(1)/6_final.def SPEF=$(2)/$(DESIGN)_$$corner.spef STDCELL_LIB=$$stdcell SRAM_LIB=$$sram \
    MODE_SDC=$$sdc CHECK=$$check COUNT=$(PATH_COUNT) OUT=$(WORST_PATHS_DIR)/$$mode.$$corner.json \
    $(VIEWER) scripts/worst_paths.tcl > $(WORST_PATHS_DIR)/$$mode.$$corner.log 2>&1 & \
done; \
failed=0; for job in 1 2 3 4; do wait -n || failed=1; done; \
[ $$failed = 0 ] || { echo "worst paths: FAIL a timing session of $(4) stopped, see $(WORST_PATHS_DIR)"; exit 1; }
$(PYTHON) scripts/worst_paths.py --count $(PATH_COUNT) --title "Worst paths of $(4)" \
  --report $(foreach job,func:slow:max func:fast:min shift:slow:max shift:fast:min,\
    $(job):$(WORST_PATHS_DIR)/$(word 1,$(subst :, ,$(job))).$(word 2,$(subst :, ,$(job))).json) \
  > $(1)/reports/worst_paths.rst.new
mv $(1)/reports/worst_paths.rst.new $(1)/reports/worst_paths.rst
endef

.PHONY: worst-paths
worst-paths: scripts/worst_paths.tcl scripts/worst_paths.py
	@for manifest in $(VIEWS_DIR)/$(MANIFEST) $(ECO_VIEWS_DIR)/$(MANIFEST); do \
	  test -s $$manifest || { echo "worst paths: FAIL no $$manifest, make handoff writes it"; exit 1; }; done
	$(call worst_paths,$(BUILD_DIR),$(VIEWS_DIR),$(SDC_FILE),the base at 8.0 ns)
	$(call worst_paths,$(ECO_DIR),$(ECO_VIEWS_DIR),$(ECO_SDC_FILE),the revision at 7.692 ns)

# the three-lane block against release 1.1: netlist, routed DEF and GDS of the base and the revision, by the
# SHA-256 that release 1.1's manifests gave; it holds for the RTL of release 1.1 (see README, Release 1.1)
.PHONY: release-compare release-compare-synth
release-compare:
	$(PYTHON) scripts/release_compare.py --hashes $(RELEASE_HASHES) --build build

release-compare-synth:
	$(PYTHON) scripts/release_compare.py --hashes $(RELEASE_HASHES) --build build --files $(RELEASE_SYNTH)

# project checks
# They judge the final layout; CHECK_LAYOUT=$(BUILD_DIR)/3_place.def runs the netlist checks on the placement.
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_LAYOUT ?= $(BUILD_DIR)/6_final.def
CHECK_GDS ?= $(BUILD_DIR)/6_final.gds
KIT_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_TYPICAL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYPICAL_LIB := $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_MODELS := $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
STDCELL_MODELS := $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v
CELL_MODELS := tb/cells/sg13g2_slgcp_1.sv tb/cells/sg13g2_dllrq_1.sv
BENCH_FILES := tb/tb_pkg.sv tb/tb_pixel_source.sv tb/tb_link_model.sv tb/tb_serdes_monitor.sv tb/tb_rx_checker.sv \
  tb/a818_tb.sv
# the bench's lane count, which makes a818_xcvr (3) or a818_xcvr4 (4) its dut, as the design file's bench define does
BENCH_DEFINES := -DA818_LANES=$(LANES)
RTL_IN_ORDER := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: checks scan-shift reset-x reset-isolation clock-gates gds-layers idle-power model test-model ci ci-layout signoff \
  signoff-three-lane signoff-levels

checks: scan-shift reset-x reset-isolation clock-gates gds-layers idle-power clock-report

$(CHECK_DIR)/$(DESIGN).v: $(CHECK_LAYOUT) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)
	CHECK_DEF=$< CHECK_NETLIST=$@ $(CHECK_LAYOUT_TOOL) scripts/write_netlist.tcl 2>&1 | tee $(CHECK_DIR)/write_netlist.log
	test -s $@

scan-shift: $(CHECK_DIR)/$(DESIGN).v
	$(PYTHON) scripts/scan_shift.py --netlist $< --liberty $(STDCELL_TYPICAL_LIB) \
	  --models $(CELL_MODELS) +define+FUNCTIONAL $(SRAM_MODELS) --build $(CHECK_DIR)/scan_shift \
	  --threads $(CHECK_THREADS) 2>&1 | tee $(CHECK_DIR)/scan_shift.log

reset-x:
	@mkdir -p $(CHECK_DIR)
	$(call four_state_run,$(RTL_IN_ORDER) $(SRAM_MODELS) tb/reset_x_tb.sv,$(STDCELL_MODELS),reset_x_tb,LANES=$(LANES)) \
	  2>&1 | tee $(CHECK_DIR)/reset_x.log
	grep -q '^XCHECK PASS' $(CHECK_DIR)/reset_x.log

# the bench with the reset isolation checks of design-review case C2, which look inside the RTL
# clock gates: the bench asserts each lane's root gate enables low while the lane is idle, disabled or drained, on the
# RTL, since the checks reach into the design by name
CLOCK_GATES_DIR := $(CHECK_DIR)/clock_gates
CLOCK_GATES_TESTS := idle counters cuts

clock-gates:
	@mkdir -p $(CLOCK_GATES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DCLOCK_GATE_CHECKS \
	  $(BENCH_DEFINES) --x-initial unique --x-assign unique --top-module a818_tb -o bench --Mdir $(CLOCK_GATES_DIR)/obj -Itb \
	  -j $(CHECK_THREADS) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_IN_ORDER) $(filter-out tb/a818_tb.sv,$(BENCH_FILES)) \
	  tb/tb_clock_gates.sv tb/a818_tb.sv > $(CLOCK_GATES_DIR)/build.log 2>&1 \
	  || { tail -20 $(CLOCK_GATES_DIR)/build.log; exit 1; }
	for test in $(CLOCK_GATES_TESTS); do \
	  $(CLOCK_GATES_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=8 > $(CLOCK_GATES_DIR)/$$test.log 2>&1 \
	    || { tail -5 $(CLOCK_GATES_DIR)/$$test.log; exit 1; }; \
	  grep '^clock gates\|^BENCH' $(CLOCK_GATES_DIR)/$$test.log; \
	  grep -qx 'BENCH PASS' $(CLOCK_GATES_DIR)/$$test.log || exit 1; \
	  ! grep -q 'BENCH FAIL\|%Error\|ERROR' $(CLOCK_GATES_DIR)/$$test.log || exit 1; \
	done

RESET_ISOLATION_DIR := $(CHECK_DIR)/reset_isolation
RESET_ISOLATION_TESTS := resets registers

reset-isolation:
	@mkdir -p $(RESET_ISOLATION_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DRESET_ISOLATION \
	  $(BENCH_DEFINES) --x-initial unique --x-assign unique --top-module a818_tb -o bench --Mdir $(RESET_ISOLATION_DIR)/obj -Itb \
	  -j $(CHECK_THREADS) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_IN_ORDER) $(filter-out tb/a818_tb.sv,$(BENCH_FILES)) \
	  tb/tb_reset_isolation.sv tb/a818_tb.sv > $(RESET_ISOLATION_DIR)/build.log 2>&1 \
	  || { tail -20 $(RESET_ISOLATION_DIR)/build.log; exit 1; }
	for test in $(RESET_ISOLATION_TESTS); do \
	  $(RESET_ISOLATION_DIR)/obj/bench +verilator+seed+1 +test=$$test +period_ns=8 > $(RESET_ISOLATION_DIR)/$$test.log 2>&1 \
	    || { tail -5 $(RESET_ISOLATION_DIR)/$$test.log; exit 1; }; \
	  grep '^reset isolation\|^BENCH' $(RESET_ISOLATION_DIR)/$$test.log; \
	  grep -qx 'BENCH PASS' $(RESET_ISOLATION_DIR)/$$test.log || exit 1; \
	  ! grep -q 'BENCH FAIL\|%Error\|ERROR' $(RESET_ISOLATION_DIR)/$$test.log || exit 1; \
	done

# the sign-off bench in Verilator, one run per test of BENCH_TESTS, for work on single tests; sign-off runs the
# design file's whole list
BENCH_RUN_DIR ?= $(CHECK_DIR)/bench
BENCH_TESTS ?= workload
BENCH_SEED ?= 1

.PHONY: bench-tests
bench-tests:
	@mkdir -p $(BENCH_RUN_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  $(BENCH_DEFINES) --x-initial unique --x-assign unique --top-module a818_tb -o bench --Mdir $(BENCH_RUN_DIR)/obj -Itb \
	  -j $(CHECK_THREADS) $(CELL_MODELS) $(SRAM_MODELS) $(RTL_IN_ORDER) $(BENCH_FILES) > $(BENCH_RUN_DIR)/build.log 2>&1 \
	  || { tail -20 $(BENCH_RUN_DIR)/build.log; exit 1; }
	status=0; for test in $(BENCH_TESTS); do \
	  $(BENCH_RUN_DIR)/obj/bench +verilator+seed+$(BENCH_SEED) +test=$$test $(BENCH_PLUSARGS) \
	    > $(BENCH_RUN_DIR)/$$test.log 2>&1; \
	  if grep -qx 'BENCH PASS' $(BENCH_RUN_DIR)/$$test.log && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_RUN_DIR)/$$test.log; \
	  then echo "$$test: BENCH PASS"; else echo "$$test: FAILED"; tail -5 $(BENCH_RUN_DIR)/$$test.log; status=1; fi; \
	done; exit $$status

gds-layers:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON_EXE) scripts/check_gds_layers.py --gds $(CHECK_GDS) --top $(DESIGN) \
	  --layer-properties $(LAYER_PROPERTIES) 2>&1 | tee $(CHECK_DIR)/gds_layers.log

idle-power: $(CHECK_DIR)/$(DESIGN).v
	$(PYTHON) scripts/idle_power.py --netlist $< --def $(CHECK_LAYOUT) --bench $(BENCH_FILES) --bench-top a818_tb \
	  --models $(CELL_MODELS) +define+FUNCTIONAL $(SRAM_MODELS) --harness scripts/saif_window.cpp \
	  --liberty $(STDCELL_TYPICAL_LIB) $(SRAM_TYPICAL_LIB) --sdc $(SDC_FILE) \
	  --rcx-rules $(PLATFORM_DIR)/IHP_rcx_patterns.rules --power-script scripts/idle_power.tcl \
	  --openroad "$(CHECK_LAYOUT_TOOL)" --verilator "verilator $(BENCH_DEFINES)" --build $(CHECK_DIR)/idle_power \
	  --threads $(CHECK_THREADS) \
	  $(if $(IDLE_PLUSARGS),--plusargs $(IDLE_PLUSARGS)) 2>&1 | tee $(CHECK_DIR)/idle_power.log

# protocol models, outside CI
model:
	$(MAKE) -C model

test-model:
	$(PYTHON) -m pytest -q model

# sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff_$(DESIGN)
SIGNOFF_ECO_OUT := build/signoff_$(DESIGN)_eco
# --record after a change that moves the figures, --release for a release
SIGNOFF_FLAGS ?=

# workload power of a sign-off run by group and by clock, from that run's own table of instance power
POWER_CLOCKS := core_clk link_clk reg_clk
SIGNOFF_FIGURE = $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"][sys.argv[2]])'

# $(1) layout folder, $(2) sign-off folder, $(3) revision
define power_groups
$(PYTHON) scripts/power_groups.py --instances $(2)/power/instances.tsv --def $(1)/6_final.def \
  --liberty $(STDCELL_TYPICAL_LIB) $(SRAM_TYPICAL_LIB) --clocks $(POWER_CLOCKS) \
  --title "Workload power of $(3) by group and clock (mW), typical corner" \
  --power-mw $$($(SIGNOFF_FIGURE) $(2)/report.json power_mw) > $(1)/reports/power_groups.rst.new
mv $(1)/reports/power_groups.rst.new $(1)/reports/power_groups.rst
cat $(1)/reports/power_groups.rst
endef

.PHONY: power-groups eco-power-groups
power-groups: scripts/power_groups.py
	$(call power_groups,$(BUILD_DIR),$(SIGNOFF_OUT),the base)

eco-power-groups: scripts/power_groups.py
	$(call power_groups,$(ECO_DIR),$(SIGNOFF_ECO_OUT),the revision)

# route check
# The flow stops after detailed routing on a router violation, an unrouted or partly routed signal net, or negative
# setup or hold slack in either mode, unless signoff/pending has a row DESIGN:route_drc, DESIGN:route_nets or
# DESIGN:route_slack for it. The slack is read on each corner extracted from the DEF as the hand-off views extract it,
# with the kit's rules scaled as sign-off scales them. ROUTE_CHECK_FROM, ROUTE_CHECK_LAYOUT
# and the constraints variables point the check at another layout or other constraints, and it runs again only when
# one of its inputs changes.
ROUTE_CHECK_FROM ?= $(BUILD_DIR)
ROUTE_CHECK_LAYOUT ?= $(ROUTE_CHECK_FROM)/6_final.odb
ROUTE_CHECK_DIR ?= $(BUILD_DIR)/route_check
ROUTE_CHECK_SDC ?= $(SDC_FILE)
ROUTE_CHECK_SHIFT_SDC ?= $(SHIFT_SDC_FILE)
ROUTE_CHECK_PENDING ?= signoff/pending
ROUTE_CHECK_INPUTS = $(ROUTE_CHECK_LAYOUT) $(ROUTE_CHECK_FROM)/6_final.def $(ROUTE_CHECK_FROM)/reports/6_route_drc.rpt $(ROUTE_CHECK_FROM)/logs/6_route.log \
  $(ROUTE_CHECK_SDC) $(ROUTE_CHECK_SHIFT_SDC) $(ROUTE_CHECK_PENDING) $(VIEW_RULES) $(LAYOUT_LIBRARIES) flow/setup.tcl \
  flow/views.tcl scripts/route_check.tcl scripts/route_check.py

.PHONY: route-check
route gds: route-check
$(BUILD_DIR)/6_final.gds: | route-check
route-check: $(ROUTE_CHECK_DIR)/passed

$(ROUTE_CHECK_DIR)/inputs: $(ROUTE_CHECK_LAYOUT) $(VIEW_RULES) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --files $(ROUTE_CHECK_INPUTS)

$(ROUTE_CHECK_DIR)/passed: $(ROUTE_CHECK_DIR)/inputs
	@rm -f $@ $(ROUTE_CHECK_DIR)/*.rpt $(ROUTE_CHECK_DIR)/*.txt $(ROUTE_CHECK_DIR)/*.spef
	status=0; extractions=""; \
	for corner in slow fast; do \
	  BUILD_DIR=$(ROUTE_CHECK_FROM) VIEWS_DIR=$(ROUTE_CHECK_DIR) VIEW_CORNER=$$corner VIEW_STEP=parasitics \
	    VIEW_RCX_RULES=$(VIEW_RULES_DIR)/rcx_$$corner.rules $(VIEWER) flow/views.tcl \
	    > $(ROUTE_CHECK_DIR)/extract_$$corner.log 2>&1 & extractions="$$extractions $$!"; \
	done; \
	for extraction in $$extractions; do wait $$extraction || status=1; done; \
	if [ $$status = 0 ]; then \
	  ROUTE_CHECK_LAYOUT=$(ROUTE_CHECK_LAYOUT) ROUTE_CHECK_DIR=$(ROUTE_CHECK_DIR) ROUTE_CHECK_SDC=$(ROUTE_CHECK_SDC) \
	    ROUTE_CHECK_SHIFT_SDC=$(ROUTE_CHECK_SHIFT_SDC) ROUTE_CHECK_SPEF_slow=$(ROUTE_CHECK_DIR)/$(DESIGN)_slow.spef \
	    ROUTE_CHECK_SPEF_fast=$(ROUTE_CHECK_DIR)/$(DESIGN)_fast.spef \
	    $(LAYOUT) scripts/route_check.tcl > $(ROUTE_CHECK_DIR)/route_check.log 2>&1 || status=$$?; \
	else \
	  echo "route check: extraction failed, see $(ROUTE_CHECK_DIR)/extract_*.log" > $(ROUTE_CHECK_DIR)/route_check.log; \
	fi; \
	rm -f $(ROUTE_CHECK_DIR)/*.spef; \
	$(PYTHON) scripts/route_check.py --design $(DESIGN) --drc-report $(ROUTE_CHECK_FROM)/reports/6_route_drc.rpt \
	  --route-log $(ROUTE_CHECK_FROM)/logs/6_route.log --work $(ROUTE_CHECK_DIR) --session-status $$status \
	  --session-log $(ROUTE_CHECK_DIR)/route_check.log --pending $(ROUTE_CHECK_PENDING) \
	  --report $(ROUTE_CHECK_DIR)/route_check.txt
	touch $@

# CI: the four-lane block in full, and the three-lane block by its bench
# The jobs run side by side as targets of one make -k, each with its log in build/ci_logs and its time in
# build/ci_times.txt, after the jobs that it needs. The target fails at the end if any job failed or could not run,
# and prints the tail of each failed job's log.
# Cores of the 15: the four-lane mutants, the longest job, take 6 and the four-lane flow 6 beside them. The short
# jobs at the start and the sign-off jobs after placement and routing take 1 to 3 more for a few minutes.
CI_TIMES := build/ci_times.txt
CI_LOGS := build/ci_logs
CI_MUTANT_CORES := 6
CI_FOUR_LANE_THREADS := 6
CI_SIGNOFF_CORES := 2
CI_LAYOUT_CORES := 3
CI_CHECK_THREADS := 2
CI_JOBS := model-tests three-lane-bench four-lane-bench four-lane-placement \
  four-lane-early-signoff four-lane-floorplan-check four-lane-reset-isolation four-lane-route four-lane-gds \
  four-lane-equivalence four-lane-layout-signoff
CI_FOUR_LANE = $(MAKE) -S -j1 DESIGN=a818_xcvr4 THREADS=$(CI_FOUR_LANE_THREADS) ROUTE_THREADS=$(CI_FOUR_LANE_THREADS)

# each job's command, and the jobs that it needs
CI_RUN_model-tests = $(MAKE) -S -j1 test-model
CI_RUN_three-lane-bench = signoff run signoff/a818_xcvr.toml -j $(CI_SIGNOFF_CORES) --only lock$(,)design$(,)bench \
  --out build/ci_bench_a818_xcvr
CI_RUN_four-lane-bench = signoff run signoff/a818_xcvr4.toml -j $(CI_MUTANT_CORES) \
  --only lock$(,)design$(,)bench$(,)coverage$(,)mutants --out build/ci_bench_a818_xcvr4
CI_RUN_four-lane-placement = $(CI_FOUR_LANE) place
CI_RUN_four-lane-early-signoff = signoff run signoff/a818_xcvr4.toml -j $(CI_SIGNOFF_CORES) \
  --early build/a818_xcvr4/3_place.def --out build/ci_early_a818_xcvr4
CI_RUN_four-lane-floorplan-check = $(CI_FOUR_LANE) check-floorplan
CI_RUN_four-lane-reset-isolation = $(MAKE) -S -j1 DESIGN=a818_xcvr4 CHECK_THREADS=$(CI_CHECK_THREADS) reset-isolation
CI_RUN_four-lane-route = $(CI_FOUR_LANE) route
CI_RUN_four-lane-gds = $(CI_FOUR_LANE) gds
CI_RUN_four-lane-equivalence = $(CI_FOUR_LANE) equivalence
CI_RUN_four-lane-layout-signoff = $(MAKE) -S -j1 DESIGN=a818_xcvr4 ci-layout

ci-job-four-lane-early-signoff ci-job-four-lane-floorplan-check ci-job-four-lane-route: ci-job-four-lane-placement
ci-job-four-lane-gds ci-job-four-lane-equivalence ci-job-four-lane-layout-signoff: ci-job-four-lane-route

.PHONY: $(addprefix ci-job-,$(CI_JOBS))
$(addprefix ci-job-,$(CI_JOBS)): ci-job-%:
	@start=$$(date +%s); echo "ci job $*: started"; \
	if ( $(CI_RUN_$*) ) > $(CI_LOGS)/$*.log 2>&1; then status=0; else status=1; fi; \
	echo "ci job $*: $$(( $$(date +%s) - start )) s$$( [ $$status = 0 ] || echo ', failed')" | tee -a $(CI_TIMES); \
	exit $$status

ci:
	@mkdir -p $(CI_LOGS)
	@rm -f $(CI_TIMES) $(CI_LOGS)/*.log
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(words $(CI_JOBS)) $(addprefix ci-job-,$(CI_JOBS)) || status=1; \
	for job in $(CI_JOBS); do \
	  grep -q "^ci job $$job: " $(CI_TIMES) || { echo "ci job $$job: not run, a job that it needs failed" >> $(CI_TIMES); status=1; }; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s in all$$( [ $$status = 0 ] || echo ', failed')" >> $(CI_TIMES); \
	for job in $(CI_JOBS); do \
	  if grep -q "^ci job $$job: .*, failed$$" $(CI_TIMES); then \
	    echo "== last lines of $(CI_LOGS)/$$job.log"; tail -n 30 $(CI_LOGS)/$$job.log; fi; \
	done; \
	cat $(CI_TIMES); \
	exit $$status

# sign-off's layout checks that neither the route check nor the early sign-off makes
# The slow routing check, and slack and constraints on sign-off's own extraction, stay in the whole sign-off.
ci-layout:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_LAYOUT_CORES) --only placement,macros,grid,antenna --out build/ci_layout_$(DESIGN)

# the four-lane base and revision from a clean checkout to GDS, the whole sign-off of each, the project's checks on
# each, the hand-off views, the worst-path tables, the area breakdown and the power tables
signoff:
	$(MAKE) DESIGN=a818_xcvr4 signoff-levels

# the three-lane base and revision, each signed off whole with the bench of this checkout
signoff-three-lane:
	$(MAKE) DESIGN=a818_xcvr signoff-levels

# One sign-off run at a time, with nothing large beside it: a four-lane run held 40 GB of the machine's 47 at its
# peak. Each run's time and peak memory go beside its log.
run_signoff = /usr/bin/time -v -o $(2).time signoff run $(1) $(SIGNOFF_FLAGS) --out $(2) > $(2).log 2>&1; \
  result=$$?; cat $(2).log; grep -E "Elapsed|Maximum resident" $(2).time; exit $$result

signoff-levels: route gds
	status=0; \
	$(MAKE) eco || status=1; \
	( $(call run_signoff,$(SIGNOFF_CONFIG),$(SIGNOFF_OUT)) ) || status=1; \
	$(MAKE) -k checks equivalence area-breakdown power-groups || status=1; \
	( $(call run_signoff,signoff/$(DESIGN)_eco.toml,$(SIGNOFF_ECO_OUT)) ) || status=1; \
	$(MAKE) -k eco-checks eco-equivalence eco-power-groups handoff || status=1; \
	$(MAKE) worst-paths || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

include tools/checks.mk
include tools/equivalence.mk
include tools/mutant_equivalence.mk
