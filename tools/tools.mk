THREADS ?= 8

SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
SYNTHESIZE = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

LAYOUT = laypnr -exit -no_init -threads $(THREADS)

# the router's own repair on extracted parasitics, sourced by flow/route.tcl
ROUTED_REPAIR = tools/routed_repair.tcl

# the same repair once more on wires extracted above sign-off's slow corner
ROUTED_LOAD_REPAIR = tools/routed_load_repair.tcl

# the same repair for slew and load alone, for the trees behind the test inputs
ROUTED_TEST_REPAIR = tools/routed_test_repair.tcl

# the router's own repair for a round of the ECO, sourced by flow/eco.tcl
ECO_REPAIR = tools/eco_repair.tcl

# the router's own settings, sourced by flow/place.tcl
LAYOUT_SETTINGS = tools/layout_settings.tcl

VIEWER = openroad -no_init -no_splash -exit -threads $(THREADS)
VIEWER_ENV = QT_QPA_PLATFORM=offscreen

SIGNOFF_SDC_DIR := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
SIGNOFF_SDC_HELPER := $(SIGNOFF_SDC_DIR)/sdc.tcl
