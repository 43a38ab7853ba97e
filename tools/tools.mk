TOOL_VERSIONS := $(shell gatesyn --version; laypnr -version; eqcheck --version)

comma := ,
empty :=
space := $(empty) $(empty)

# SYNTHESIS
# $(call synthesize,TOP,SOURCES,SDC,OUTPUT FOLDER,PARAMETERS,RESET PORTS)
# The summary gives the estimate after layout (FLOW-040) and the latest path.
define synthesize
	@mkdir -p $(4)
	@echo "synthesis of $(1), log in $(4)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_PARAMETERS="$(5)" SYNTH_RESETS="$(6)" \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_RC=$(RC_SCRIPT) SYNTH_THREADS=$(THREADS) \
	gatesyn --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 \
	  || { tail -n 30 $(4)/synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-04[026]\]" $(4)/synth.log
	@grep -h "^worst slack\|^cells\|^registers" $(4)/results.txt | sed 's/^/ideal clocks, before repair: /'
	@cat $(4)/vt_share.txt
endef

# LAYOUT
# $(call layout,SCRIPT,LOG,ENVIRONMENT) runs one OpenROAD script in the layout
# tool, with the variable assignments of ENVIRONMENT.
define layout
	@mkdir -p $(dir $(2))
	@echo "layout: $(1), log in $(2)"
	@$(3) laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	  || { tail -n 30 $(2); exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with every input one folder below.
EQUIVALENCE_DIR = $(BUILD)/eqcheck
EQUIVALENCE_BUDGET_S = 1800

define equivalence_reference
	@mkdir -p $(EQUIVALENCE_DIR)
	@echo "equivalence reference, log in $(EQUIVALENCE_DIR)/reference.log"
	@gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(PARAMETERS)) \
	  $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --threads $(THREADS) \
	  --findings $(EQUIVALENCE_DIR)/findings.txt -o $(EQUIVALENCE_DIR)/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -n 30 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
endef

# $(call equivalence,NETLIST) proves NETLIST, a path under the build folder,
# equal to the reference. Exit 0 is the only pass.
define equivalence
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['eqcheck/reference.v', 'eqcheck/reference.v.boxes']" \
	  "  - ['$(patsubst $(BUILD)/%,%,$(1))', 'eqcheck/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: [$(subst $(space),$(comma) ,$(PHYSICAL_CELLS))]" \
	  "hints: ['synth/hints']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	  "report_json: 'eqcheck/report.json'" \
	  > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence of $(1), log in $(EQUIVALENCE_DIR)/eqcheck.log"
	@cd $(realpath $(BUILD)) && eqcheck --config eqcheck/job.yaml > eqcheck/eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck/eqcheck.log; exit $$status
endef

# $(call equivalence_gates,GOLDEN,CANDIDATE) proves one gate-level netlist
# equal to another, both paths under the build folder: for a metal-only
# change, its layout's netlist against the resynthesized netlist.
define equivalence_gates
	@mkdir -p $(EQUIVALENCE_DIR)
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['$(patsubst $(BUILD)/%,%,$(1))']" \
	  "  - ['$(patsubst $(BUILD)/%,%,$(2))']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(SLOW_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: [$(subst $(space),$(comma) ,$(PHYSICAL_CELLS))]" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIVALENCE_BUDGET_S)" \
	  "report_json: 'eqcheck/report.json'" \
	  > $(EQUIVALENCE_DIR)/job.yaml
	@echo "equivalence of $(2) with $(1), log in $(EQUIVALENCE_DIR)/eqcheck.log"
	@cd $(realpath $(BUILD)) && eqcheck --config eqcheck/job.yaml > eqcheck/eqcheck.log 2>&1; \
	  status=$$?; tail -n 5 eqcheck/eqcheck.log; exit $$status
endef

# SIMULATION
SIMULATE = poppy sim
