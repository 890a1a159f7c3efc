CHECK_THREADS ?= 4

# layout reads and power analysis
CHECK_LAYOUT_TOOL = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# four-state simulation
# $(call four_state_run,SOURCES,LIBRARY FILES,TOP,PARAMETERS)
# Library files only give cells, so none of their modules becomes a top. The SRAM model is built with FUNCTIONAL.
FOUR_STATE_SIM = poppy sim --threads $(CHECK_THREADS) -nospecify -DFUNCTIONAL
four_state_run = $(FOUR_STATE_SIM) $(1) $(addprefix -v ,$(2)) --top $(3) $(addprefix -G,$(4))
