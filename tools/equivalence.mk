EQUIVALENCE_DIR := $(BUILD_DIR)/equivalence
EQUIVALENCE_LAYOUT := $(BUILD_DIR)/6_final.odb
EQUIVALENCE_INPUTS := $(EQUIVALENCE_DIR)/inputs
SYNTH_STAGES := $(BUILD_DIR)/synth/stages
EQUIVALENCE_CHECK = eqcheck
EQUIVALENCE_JOB = $(PYTHON) tools/equivalence_job.py

EQUIVALENCE_CLOCKS := core_clk link_clk reg_clk
EQUIVALENCE_CONSTANTS := scan_en=0 test_mode=0
EQUIVALENCE_REMOVED_PORTS := scan_out
EQUIVALENCE_BUDGET := 1800
EQUIVALENCE_MEMORY := 16

.PHONY: equivalence equivalence-synth

# budget_wall_s ends the search; the timeout also covers reading and the certificate check
equivalence: $(EQUIVALENCE_DIR)/final.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))" && timeout $$(( $(EQUIVALENCE_BUDGET) + 300 )) $(EQUIVALENCE_CHECK) --config final.yaml

equivalence-synth: $(EQUIVALENCE_DIR)/synth.yaml
	cd "$$(realpath $(EQUIVALENCE_DIR))" && timeout $$(( $(EQUIVALENCE_BUDGET) + 300 )) $(EQUIVALENCE_CHECK) --config synth.yaml

# reference from the sources as written: a LANES given to synthesis other than the
# RTL's own shows as a difference of ports
$(EQUIVALENCE_INPUTS)/reference.v: $(RTL_FILES) $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB) tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTHESIS) ref --top $(DESIGN) --lib $(STDCELL_SLOW_LIB) --lib $(SRAM_SLOW_LIB) \
	  $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED_PORTS)) --findings $@.findings -o $@ $(RTL_FILES)
	test -s $@ -a -f $@.boxes

# eqcheck refuses inputs through a link and in its own folder, so the stages are copied below it
$(EQUIVALENCE_INPUTS)/stages/hints.lec: $(BUILD_DIR)/1_synth.v
	@test -f $(SYNTH_STAGES)/hints.lec || { echo "equivalence: no synthesis stages in $(SYNTH_STAGES)"; exit 1; }
	rm -rf $(EQUIVALENCE_INPUTS)/stages
	@mkdir -p $(EQUIVALENCE_INPUTS)
	cp -r $(SYNTH_STAGES) $(EQUIVALENCE_INPUTS)/stages

$(EQUIVALENCE_INPUTS)/synth.v: $(BUILD_DIR)/1_synth.v tools/equivalence_job.py
	@mkdir -p $(@D)
	$(EQUIVALENCE_JOB) netlist $< $@ --top $(DESIGN) --remove-port $(EQUIVALENCE_REMOVED_PORTS)

$(EQUIVALENCE_INPUTS)/6_final.v: $(EQUIVALENCE_LAYOUT) tools/final_netlist.tcl
	@mkdir -p $(@D)
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYOUT) tools/final_netlist.tcl 2>&1 | tee $(EQUIVALENCE_DIR)/final_netlist.log
	test -s $@

$(EQUIVALENCE_INPUTS)/final.v: $(EQUIVALENCE_INPUTS)/6_final.v tools/equivalence_job.py
	$(EQUIVALENCE_JOB) netlist $< $@ --top $(DESIGN) --remove-port $(EQUIVALENCE_REMOVED_PORTS)

# job files name their inputs relative to the folder that eqcheck runs in
$(EQUIVALENCE_DIR)/%.yaml: $(EQUIVALENCE_INPUTS)/%.v $(EQUIVALENCE_INPUTS)/reference.v \
  $(EQUIVALENCE_INPUTS)/stages/hints.lec tools/equivalence_job.py tools/equivalence.mk
	$(EQUIVALENCE_JOB) job $@ --top $(DESIGN) --reference inputs/reference.v --netlist inputs/$*.v \
	  --liberty $(realpath $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIB)) --clock $(EQUIVALENCE_CLOCKS) \
	  --constant $(EQUIVALENCE_CONSTANTS) --hints inputs/stages --threads $(THREADS) \
	  --budget-wall $(EQUIVALENCE_BUDGET) --budget-memory $(EQUIVALENCE_MEMORY) \
	  --report $*_report.json --log $*_eqcheck.log
