MUTANT_EQUIVALENCE_DIR := build/mutant_equivalence
MUTANT_EQUIVALENCE = $(PYTHON) tools/mutant_equivalence.py
# survivors of the four-lane mutants check; the controls are run by name
MUTANTS ?= 3 11 17
MUTANT_RTL := $(filter-out rtl/a818_xcvr.sv rtl/a818_xcvr4.sv,$(sort $(wildcard rtl/*.sv)))
MUTANT_HARNESSES := tools/mutants/csr_harness.sv tools/mutants/lane_harness.sv
MUTANT_THREADS := 1
MUTANT_BUDGET := 900
MUTANT_MEMORY := 4
# every reset synchronizer and crossing clear has run out after 16 rounds of all clocks
MUTANT_RESET_CYCLES := 16

.PHONY: mutant-equivalence

# every mutant runs, and the target fails if any proof failed or was not decided
mutant-equivalence:
	@mkdir -p $(MUTANT_EQUIVALENCE_DIR)
	status=0; \
	for mutant in $(MUTANTS); do \
	  $(MUTANT_EQUIVALENCE) tools/mutants/$$mutant.json --rtl $(MUTANT_RTL) --harness $(MUTANT_HARNESSES) \
	    --liberty $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) --out $(MUTANT_EQUIVALENCE_DIR) \
	    --synthesis $(SYNTHESIS) --checker $(EQUIVALENCE_CHECK) --clock $(EQUIVALENCE_CLOCKS) \
	    --reset rst_core_n=0 rst_link_n=0 rst_reg_n=0 --reset-cycles $(MUTANT_RESET_CYCLES) \
	    --constant $(EQUIVALENCE_CONSTANTS) --threads $(MUTANT_THREADS) --budget-wall $(MUTANT_BUDGET) \
	    --budget-memory $(MUTANT_MEMORY) || status=1; \
	done; \
	exit $$status
