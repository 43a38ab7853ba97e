DESIGN  := nvme_qex
# The thread count is part of every stage's stamp, since layout results may
# depend on it. The signed-off layout was built with 8.
THREADS ?= 8
BUILD   ?= build
CHECKS_DIR := $(BUILD)/checks

FLOW_HOME ?= /opt/orfs/flow
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LIB_DIR   := $(PLATFORM)/lib/NLDM

SIGNOFF      ?= signoff
SIGNOFF_TOML := signoff/$(DESIGN).toml
PYTHON       ?= python3
OPENROAD     ?= openroad

.DELETE_ON_ERROR:
.SUFFIXES:

# SOURCES
ifndef RTL_FILES
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
ifeq ($(strip $(RTL_FILES)),)
$(error design.json gives no RTL files)
endif
PARAMETERS ?=
RESET_PORTS  := core_rst_n ctl_rst_n
SCAN_OUTPUTS := scan_out

# STACK
STACK_DIR     := $(BUILD)/stack
KIT_TECH_LEF  := lef/asap7_tech_1x_201209.lef
# V9 and Pad sit above M9 and connect only to it, so they go with it; left
# in, V9 would be a cut layer with no via, which the router refuses.
REMOVED_STACK := M8 M9 V7 V8 V9 Pad
TECH_LEF      := $(STACK_DIR)/asap7_tech_1x_201209_reduced.lef
RC_SCRIPT     := $(STACK_DIR)/setRC.tcl
TRACKS_SCRIPT := $(STACK_DIR)/make_tracks.tcl
KLAYOUT_TECH  := $(STACK_DIR)/asap7.lyt
RCX_RULES     := $(PLATFORM)/rcx_patterns.rules

# LIBRARIES
# LVT first: it gives the flops and the clock gates. The SRAM has a typical
# view only, which serves every corner.
VT_FLAVOURS := LVT RVT SLVT
vt_libs = $(foreach vt,$(VT_FLAVOURS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
            AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
            OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
            SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
SRAM_LIB     := $(LIB_DIR)/fakeram_256x64.lib
SLOW_LIBS    := $(call vt_libs,SS) $(SRAM_LIB)
FAST_LIBS    := $(call vt_libs,FF) $(SRAM_LIB)
TYPICAL_LIBS := $(call vt_libs,TT) $(SRAM_LIB)
CELL_LEFS    := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(PLATFORM)/lef/fakeram_256x64.lef
PHYSICAL_CELLS := $(foreach vt,L R SL,TAPCELL_ASAP7_75t_$(vt) TAPCELL_WITH_FILLER_ASAP7_75t_$(vt) \
                    FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt) \
                    $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# CONSTRAINTS
# A speed grade other than 875 MHz names its own files by SDC_PREFIX.
SDC_PREFIX     ?= constraints/$(DESIGN)
FUNC_SDC       := $(SDC_PREFIX)_func.sdc
SCAN_SHIFT_SDC := $(SDC_PREFIX)_scan_shift.sdc
LAYOUT_SDC     := $(SDC_PREFIX)_layout.sdc
UNIT_SDC       := constraints/$(DESIGN)_unit.sdc
SDC_FILES      := $(filter-out $(UNIT_SDC),$(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

include tools/tools.mk
include tools/sim.mk

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes. Each stage keeps
# the sha256 of its input files and settings in a stamp, which is rewritten,
# and so made newer, only when that text changes.
# $(call record_inputs,FILES,SETTINGS)
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: hold-correlation setup-correlation worst-paths sram-pins hold-account cell-count leakage FORCE
FORCE:

.PHONY: all stack synth synth-unit floorplan pdn place cts route finish eco \
        ci ci-signoff ci-flow floorplan-check equivalence early signoff bumps image route-image model clean

all: place

# STACK
stack: $(TECH_LEF)

$(STACK_DIR)/inputs.sha256: FORCE
	$(call record_inputs,flow/derive_stack.py $(PLATFORM)/$(KIT_TECH_LEF) $(PLATFORM)/setRC.tcl \
	  $(PLATFORM)/openRoad/make_tracks.tcl $(PLATFORM)/KLayout/asap7.lyt,$(REMOVED_STACK))

$(TECH_LEF): $(STACK_DIR)/inputs.sha256
	$(PYTHON) flow/derive_stack.py --platform $(PLATFORM) --tech-lef $(KIT_TECH_LEF) \
	  --remove $(REMOVED_STACK) --out $(STACK_DIR)
	touch $@

# SYNTHESIS
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS   = $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk $(TECH_LEF) $(RC_SCRIPT) \
                 $(SLOW_LIBS) $(CELL_LEFS) $(MACRO_LEFS)

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE $(TECH_LEF)
	$(call record_inputs,$(SYNTH_INPUTS),threads=$(THREADS) $(PARAMETERS) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/hints
	$(call synthesize,$(DESIGN),$(RTL_FILES),$(FUNC_SDC),$(SYNTH_DIR),$(PARAMETERS),$(RESET_PORTS))

# One unit alone at the slow corner under the functional clock, for trial timing.
UNIT ?=
synth-unit: $(TECH_LEF)
	@test -n "$(UNIT)" || { echo "give the unit: make synth-unit UNIT=qex_hazard"; exit 1; }
	$(call synthesize,$(UNIT),$(RTL_FILES),$(UNIT_SDC),$(BUILD)/synth-unit/$(UNIT),$(PARAMETERS))

# LAYOUT
# Each stage runs flow/STAGE.tcl, which reads the previous stage's database
# under build/pnr and writes its own. Settings reach it by environment, and
# layout times the functional mode with scan_en left free.
PNR_DIR  := $(BUILD)/pnr
FLOW_DIR ?= flow
# The place stage names every spare cell with this prefix from the settings.
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix \([A-Za-z0-9_]*\).*/\1/p' $(FLOW_DIR)/settings.tcl)
ifeq ($(SPARE_PREFIX),)
$(error $(FLOW_DIR)/settings.tcl gives no spare_prefix)
endif
PLATFORM_DIR := $(PLATFORM)
RC_SETUP     := $(RC_SCRIPT)
NETLIST      := $(SYNTH_NETLIST)
SDC_FILE     := $(LAYOUT_SDC)
# Options that only the layout tool takes stand in the tool layer.
LAYOUT_OPTIONS := tools/layout_options.tcl
export DESIGN THREADS PLATFORM_DIR STACK_DIR TECH_LEF RC_SETUP NETLIST SDC_FILE PNR_DIR \
       FUNC_SDC SCAN_SHIFT_SDC KLAYOUT_TECH RCX_RULES SLOW_LIBS FAST_LIBS TYPICAL_LIBS PHYSICAL_CELLS \
       LAYOUT_OPTIONS

# A stage's inputs are its script and the flow scripts that it names.
stage_scripts = $(FLOW_DIR)/$(1).tcl $(wildcard $(addprefix $(FLOW_DIR)/,$(sort $(shell grep -ow '[a-z_]*\.tcl' $(FLOW_DIR)/$(1).tcl 2>/dev/null))))

# $(call layout_stage,STAGE,DATABASE,PREVIOUS DATABASE[,MORE INPUTS])
define layout_stage
$(1): $(2)

$(PNR_DIR)/$(1).sha256: FORCE $(3)
	$$(call record_inputs,$(call stage_scripts,$(1)) $(3) $(4) $(SDC_FILES) $(TECH_LEF) $(RC_SCRIPT),threads=$(THREADS) $(TOOL_VERSIONS))

$(2): $(PNR_DIR)/$(1).sha256
	$$(call layout,$(FLOW_DIR)/$(1).tcl,$(PNR_DIR)/$(1).log)
endef

FLOORPLAN_DB := $(PNR_DIR)/2_floorplan.odb
PDN_DB       := $(PNR_DIR)/3_pdn.odb
PLACE_DB     := $(PNR_DIR)/4_place.odb
CTS_DB       := $(PNR_DIR)/5_cts.odb
ROUTE_DB     := $(PNR_DIR)/6_route.odb
FINISH_DB    := $(PNR_DIR)/7_finish.odb

$(eval $(call layout_stage,floorplan,$(FLOORPLAN_DB),$(SYNTH_NETLIST)))
$(eval $(call layout_stage,pdn,$(PDN_DB),$(FLOORPLAN_DB)))
$(eval $(call layout_stage,place,$(PLACE_DB),$(PDN_DB)))
$(eval $(call layout_stage,cts,$(CTS_DB),$(PLACE_DB),$(LAYOUT_OPTIONS)))
$(eval $(call layout_stage,route,$(ROUTE_DB),$(CTS_DB),$(LAYOUT_OPTIONS)))
$(eval $(call layout_stage,finish,$(FINISH_DB),$(ROUTE_DB),$(LAYOUT_OPTIONS)))

# SIGN-OFF ECO
# A repair round on the finished database with sign-off's own parasitics, for
# the hold misses of a few picoseconds that sign-off still finds at FF. The
# parasitics come from a sign-off run of its own on 7_finish, limited to the
# parasitics check.
ECO_DB         := $(PNR_DIR)/8_eco.odb
ECO_INPUT_DIR  := $(BUILD)/signoff/eco-input
ECO_PARASITICS := $(ECO_INPUT_DIR)/parasitics
export ECO_PARASITICS

$(ECO_PARASITICS)/SS.spef: $(FINISH_DB:.odb=.gds)
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_TOML) -D layout=7_finish --only parasitics --out $(ECO_INPUT_DIR)
	@test -s $@ && test -s $(@D)/FF.spef

$(eval $(call layout_stage,eco,$(ECO_DB),$(FINISH_DB) $(ECO_PARASITICS)/SS.spef,$(LAYOUT_OPTIONS)))

# HOLD CORRELATION
# The ECO stage's way of timing, on the final layout with sign-off's own
# parasitics, against sign-off's hold at FF, endpoint by endpoint, in each
# mode. It reads the last whole sign-off run, so it follows make signoff.
SIGNOFF_DIR        := $(BUILD)/signoff/$(DESIGN)
CORRELATION_DIR    := $(CHECKS_DIR)/hold_correlation
CORRELATION_MODES  := func scan_shift
CORRELATION_LIMIT_PS := 1.0
HOLD_MARGIN_PS := $(shell sed -n 's/^set hold_margin \([0-9.]*\).*/\1/p' $(FLOW_DIR)/settings.tcl)

hold-correlation: $(CORRELATION_MODES:%=$(CORRELATION_DIR)/%.pass)

$(CORRELATION_DIR)/%.pass: $(ECO_DB) scripts/hold_correlation.tcl scripts/hold_correlation.py
	@mkdir -p $(@D)
	$(call layout,scripts/hold_correlation.tcl,$(CORRELATION_DIR)/$*.log,IN_DB=$(ECO_DB) \
	  CORRELATION_PARASITICS=$(SIGNOFF_DIR)/parasitics CHECK_SDC=$(call mode_sdc,$*) \
	  CORRELATION_ENDPOINTS=400 OUT_FILE=$(CORRELATION_DIR)/$*.rpt)
	$(PYTHON) scripts/hold_correlation.py --signoff $(SIGNOFF_DIR)/timing/$*/FF/sta.tsv \
	  --flow $(CORRELATION_DIR)/$*.rpt --count 100 --tolerance $(CORRELATION_LIMIT_PS) --label $*
	@touch $@

# SETUP CORRELATION
# The same for setup at the slow corner in the functional mode: the layout's
# timing with sign-off's parasitics against sign-off's, on the worst 100
# endpoints, with the ten largest differences listed.
SETUP_CORRELATION_LIMIT_PS := 25

setup-correlation: $(ECO_DB) scripts/hold_correlation.tcl scripts/hold_correlation.py
	@mkdir -p $(CORRELATION_DIR)
	$(call layout,scripts/hold_correlation.tcl,$(CORRELATION_DIR)/setup_func.log,IN_DB=$(ECO_DB) \
	  CORRELATION_PARASITICS=$(SIGNOFF_DIR)/parasitics CHECK_SDC=$(call mode_sdc,func) CORRELATION_CHECK=setup \
	  CORRELATION_ENDPOINTS=400 OUT_FILE=$(CORRELATION_DIR)/setup_func.rpt)
	$(PYTHON) scripts/hold_correlation.py --check setup --signoff $(SIGNOFF_DIR)/timing/func/SS/sta.tsv \
	  --flow $(CORRELATION_DIR)/setup_func.rpt --count 100 --tolerance $(SETUP_CORRELATION_LIMIT_PS) --label func --show 10

# WORST PATHS BY CLASS
# The worst setup endpoints at SS, one path each, grouped by the register
# groups at their ends. The placed design is timed with ideal clocks and the
# placement estimate, a routed one with the parasitics given.
WORST_PATHS_DB   ?= $(PLACE_DB)
WORST_PATHS_SPEF ?=
WORST_PATHS_DIR  := $(CHECKS_DIR)/worst_paths

worst-paths: $(WORST_PATHS_DB) scripts/worst_paths.tcl scripts/path_classes.py
	@mkdir -p $(WORST_PATHS_DIR)
	$(call layout,scripts/worst_paths.tcl,$(WORST_PATHS_DIR)/$(notdir $(WORST_PATHS_DB:.odb=.log)),IN_DB=$(WORST_PATHS_DB) \
	  SPEF=$(WORST_PATHS_SPEF) CHECK_SDC=$(if $(WORST_PATHS_SPEF),$(FUNC_SDC),$(LAYOUT_SDC)) CHECK_LIBS="$(SLOW_LIBS)" \
	  RC_SETUP=$(RC_SCRIPT) OUT_TSV=$(WORST_PATHS_DIR)/$(notdir $(WORST_PATHS_DB:.odb=.tsv)) PATH_COUNT=500)
	$(PYTHON) scripts/path_classes.py $(WORST_PATHS_DIR)/$(notdir $(WORST_PATHS_DB:.odb=.tsv))

# SRAM INPUT PINS
# Setup at SS into each SRAM's pin groups and the hold cells in front of the
# pins, on the final layout with the last whole sign-off run's parasitics.
SRAM_PINS_TXT := $(CHECKS_DIR)/sram_pins.txt

sram-pins: $(ECO_DB) scripts/sram_pins.tcl
	$(call layout,scripts/sram_pins.tcl,$(CHECKS_DIR)/sram_pins.log,IN_DB=$(ECO_DB) SPEF=$(SIGNOFF_DIR)/parasitics/SS.spef \
	  CHECK_SDC=$(FUNC_SDC) CHECK_LIBS="$(SLOW_LIBS)" RC_SETUP=$(RC_SCRIPT) OUT_TXT=$(SRAM_PINS_TXT))
	@cat $(SRAM_PINS_TXT)

# HOLD ACCOUNT
# Every hold cell of the final layout by the stage that inserted it, the mode
# whose check needs it, the class of its path and the clock skew there,
# timed at FF with the last whole sign-off run's parasitics, a mode in a
# session. The layout before the ECO is timed too, with the ECO's own
# parasitics, to show what the ECO found.
ACCOUNT_DIR := $(CHECKS_DIR)/hold_account

$(ACCOUNT_DIR)/8_eco/%.log: $(ECO_DB) scripts/hold_accounting.tcl
	$(call layout,scripts/hold_accounting.tcl,$@,IN_DB=$(ECO_DB) ACCOUNT_SPEF=$(SIGNOFF_DIR)/parasitics/FF.spef \
	  CHECK_SDC=$(call mode_sdc,$*) ACCOUNT_MODE=$* ACCOUNT_DIR=$(@D))

$(ACCOUNT_DIR)/7_finish/%.log: $(FINISH_DB) scripts/hold_accounting.tcl
	$(call layout,scripts/hold_accounting.tcl,$@,IN_DB=$(FINISH_DB) ACCOUNT_SPEF=$(ECO_PARASITICS)/FF.spef \
	  CHECK_SDC=$(call mode_sdc,$*) ACCOUNT_MODE=$* ACCOUNT_DIR=$(@D))

hold-account: $(foreach stage,8_eco 7_finish,$(CORRELATION_MODES:%=$(ACCOUNT_DIR)/$(stage)/%.log)) scripts/hold_accounting.py
	$(PYTHON) scripts/hold_accounting.py --account-dir $(ACCOUNT_DIR)/8_eco --before $(ACCOUNT_DIR)/7_finish \
	  --cts-def $(PNR_DIR)/5_cts.def --route-def $(PNR_DIR)/6_route.def --eco-def $(PNR_DIR)/8_eco.def \
	  --signoff-timing $(SIGNOFF_DIR)/timing --margin $(HOLD_MARGIN_PS) --output $(ACCOUNT_DIR)/account.txt
	@cat $(ACCOUNT_DIR)/account.txt

# CELL COUNT BY STAGE
# Cells as sign-off counts them, at each stage's database, by the stage or
# repair that made them, with the spares apart.
cell-count: $(ECO_DB)
	$(PYTHON) scripts/cell_count.py --spare-prefix $(SPARE_PREFIX) $(foreach stage,4_place 5_cts 6_route 8_eco,$(stage)=$(PNR_DIR)/$(stage).def)

# LEAKAGE
# The final layout's leakage at the typical and slow corners, one corner a
# session.
LEAKAGE_CORNERS := TT SS
LEAKAGE_DIR     := $(CHECKS_DIR)/leakage
LEAKAGE_DB      ?= $(ECO_DB)

$(LEAKAGE_DIR)/%.log: $(LEAKAGE_DB) scripts/leakage.tcl
	$(call layout,scripts/leakage.tcl,$@,IN_DB=$(LEAKAGE_DB) CHECK_CORNER=$* CHECK_LIBS="$(call corner_libs,$*)" \
	  CHECK_SDC=$(FUNC_SDC) RC_SETUP=$(RC_SCRIPT))

leakage: $(LEAKAGE_CORNERS:%=$(LEAKAGE_DIR)/%.log)
	@grep -h "^LEAKAGE" $^

# GDS
# KLayout streams a finished DEF with the platform's layer map and puts the
# kit's cell layouts under the instances. The SRAM has no layout and stays a
# black box.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT  ?= klayout

finish: $(FINISH_DB:.odb=.gds)
eco: $(ECO_DB:.odb=.gds)

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.odb flow/merge_gds.py $(KLAYOUT_TECH)
	@echo "GDS of $(PNR_DIR)/$*.def, log in $(PNR_DIR)/$*_gds.log"
	@$(KLAYOUT) -zz -rd def_file=$(PNR_DIR)/$*.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd gds="$(CELL_GDS)" \
	  -rd top=$(DESIGN) -rd empty='fakeram_.*' -rd out=$@ -r flow/merge_gds.py > $(PNR_DIR)/$*_gds.log 2>&1 \
	  || { tail -n 20 $(PNR_DIR)/$*_gds.log; exit 1; }
	@grep -h "^GDS " $(PNR_DIR)/$*_gds.log

# FLOW CHECKS
# The placed design must have no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply pin, in the
# layout's constraints and in every sign-off mode.
CHECK_SDCS := $(LAYOUT_SDC) $(FUNC_SDC) $(SCAN_SHIFT_SDC)
PLACE_CHECKS := $(CHECK_SDCS:constraints/%.sdc=$(PNR_DIR)/checks/place_%.pass)

$(PNR_DIR)/checks/place_%.pass: $(PLACE_DB) scripts/check_flow.tcl constraints/%.sdc $(SDC_FILES)
	@mkdir -p $(@D)
	$(call layout,scripts/check_flow.tcl,$(@:.pass=.log),IN_DB=$(PLACE_DB) CHECK_SDC=constraints/$*.sdc)
	@touch $@

ci-flow: $(PLACE_CHECKS)

# EQUIVALENCE
# The last netlist of the flow, with scan_en held low and the scan outputs
# taken off, against the RTL. The copy also loses the spare cells that
# nothing uses, since a spare flop has no register in the RTL to pair with.
EQUIVALENCE_NETLIST := $(EQUIVALENCE_DIR)/net/$(DESIGN).v

$(EQUIVALENCE_NETLIST): $(PLACE_DB) scripts/export_layout.tcl scripts/drop_netlist_ports.py
	@mkdir -p $(@D)
	$(call layout,scripts/export_layout.tcl,$(EQUIVALENCE_DIR)/export.log,IN_DB=$< OUT_NETLIST=$(EQUIVALENCE_DIR)/placed.v DROP_PORTS=)
	$(PYTHON) scripts/drop_netlist_ports.py --netlist $(EQUIVALENCE_DIR)/placed.v --module $(DESIGN) --ports $(SCAN_OUTPUTS) \
	  --spare-prefix $(SPARE_PREFIX) --out $@

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(call equivalence_reference)
	$(call equivalence,$(EQUIVALENCE_NETLIST))

# SIGN-OFF
# The place stage writes its DEF beside its database.
PLACED_DEF := $(PLACE_DB:.odb=.def)

early: $(PLACE_DB)
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_TOML) --early $(PLACED_DEF)

# CONTINUOUS INTEGRATION
# Mutants run since the bench first passed, and coverage since RTL freeze.
# The reset tests also run from random start states, all ones and all zeros.
# The run has a folder of its own, because a run empties its folder.
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

ci-signoff:
	$(SIGNOFF) run -j $(THREADS) $(SIGNOFF_TOML) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci

# The placed design and the flow settings against the floorplan and scan
# targets.
floorplan-check: $(PLACE_DB)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(SYNTH_NETLIST)

# CI branches
# The sign-off checks of the RTL and the flow run side by side on the 15
# cores. The sign-off command builds the bench three times (bench, coverage,
# mutants), and each build spends about 13 minutes compiling the locked
# bench's main process with optimisation (run 27). With 12 jobs the three
# builds run side by side instead of one after another. The flow branch takes
# the other 3: the SRAM shares, the 875 MHz grade's flow through placement and
# its checks, then the 1 GHz grade's.
# The ECO branch checks the release 2.2 configurations of both grades side by
# side; sign-off builds the patched bench once for each.
CI_DIR             := $(BUILD)/ci
CI_SIGNOFF_THREADS := 12
CI_FLOW_THREADS    := 3
CI_ECO_THREADS     := 4
CI_SIGNOFF_STEPS   := ci-signoff
CI_FLOW_STEPS      := bench-random-starts sram-shares sram-checks-four-state ci-flow floorplan-check equivalence early ci-1g
CI_ECO_STEPS       := ci-eco2
CI_STEPS           := $(CI_SIGNOFF_STEPS) $(CI_FLOW_STEPS) $(CI_ECO_STEPS)

# Each step is a make of its own, with its output in build/ci/STEP.log. The
# thread count goes on that make's command line, so the default of 8 stays
# for local builds. Every step of a branch gets the same count, because the
# layout stamps hold it and a new count would redo the layout. After a failed
# step the rest of its branch is not run, and the other branch goes on.
# $(call ci_branch,THREADS,STEPS)
define ci_branch
failed=0; \
for step in $(2); do \
  if [ $$failed -ne 0 ]; then \
    echo "NOT-RUN 0" > $(CI_DIR)/$$step.result; \
    continue; \
  fi; \
  start=$$(date +%s); \
  $(MAKE) --no-print-directory THREADS=$(1) SIM_THREADS=$(1) $$step > $(CI_DIR)/$$step.log 2>&1 || failed=1; \
  if [ $$failed -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
  echo "$$verdict $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$step.result; \
done; \
exit $$failed
endef

# The logs are shown once every branch has ended, since make's output
# would interleave.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	( $(call ci_branch,$(CI_SIGNOFF_THREADS),$(CI_SIGNOFF_STEPS)) ) & signoff_branch=$$!; \
	( $(call ci_branch,$(CI_FLOW_THREADS),$(CI_FLOW_STEPS)) ) & flow_branch=$$!; \
	( $(call ci_branch,$(CI_ECO_THREADS),$(CI_ECO_STEPS)) ) & eco_branch=$$!; \
	wait $$signoff_branch; signoff_status=$$?; \
	wait $$flow_branch; flow_status=$$?; \
	wait $$eco_branch; eco_status=$$?; \
	for step in $(CI_STEPS); do \
	  if [ -f $(CI_DIR)/$$step.log ]; then \
	    echo "=== $$step, $(CI_DIR)/$$step.log"; \
	    cat $(CI_DIR)/$$step.log; \
	  fi; \
	done; \
	echo "=== CI steps"; \
	for step in $(CI_STEPS); do \
	  printf '%-20s %-8s %5s s\n' $$step $$(cat $(CI_DIR)/$$step.result 2>/dev/null || echo "NO-RESULT 0"); \
	done; \
	printf '%-20s %-8s %5s s\n' all "" $$(( $$(date +%s) - start )); \
	[ $$signoff_status -eq 0 ] && [ $$flow_status -eq 0 ] && [ $$eco_status -eq 0 ]


# BUMP SOURCES
# The supply feed points for sign-off follow the power grid; the generated
# file is committed.
bumps: $(PDN_DB)
	$(PYTHON) flow/bumps.py $(PDN_DB:.odb=.def) signoff/$(DESIGN).bumps.toml

# LAYOUT PICTURE
# The layout tool draws no picture, so OpenROAD's viewer draws it from the DEF.
image: $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/image.tcl

route-image: $(FINISH_DB)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit flow/route_image.tcl

# MODELS
model:
	$(MAKE) -C model/ordering

clean:
	rm -rf $(BUILD)/stack $(BUILD)/synth $(BUILD)/synth-unit $(BUILD)/pnr $(EQUIVALENCE_DIR) $(BUILD)/checks $(BUILD)/handoff

# OWN CHECKS, SIGN-OFF AND HAND-OFF
include signoff/checks.mk

# SRAM ENABLED SHARES AND WRAPPER CHECKS
include signoff/sram.mk

# SPEED GRADE AT 1 GHZ
include grade_1g/grade.mk

# SIGN-OFF OF BOTH GRADES AND THEIR ECOS
# The SRAMs' enabled shares against the plan's table, then each grade,
# rebuilt where its stamps say so, signed off and put through every own
# check, then each grade's functional ECO of release 2.2 on that layout. A
# failure of one step does not stop the next.
SIGNOFF_STEPS := sram-shares signoff-level signoff-1g signoff-eco2 signoff-1g-eco2

signoff:
	@for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step; echo $$? > $(BUILD)/$$step.status; \
	done
	@status=0; for step in $(SIGNOFF_STEPS); do \
	  echo "$$step exit $$(cat $(BUILD)/$$step.status)"; [ "$$(cat $(BUILD)/$$step.status)" = 0 ] || status=1; \
	done; exit $$status

# RELEASE 2.2, A FUNCTIONAL ECO OF BOTH GRADES
# The metal-only form of the READY change, eco/eco2.mk and its scripts, is
# not part of the build; it runs at commit 9e1e8fe.
include eco/functional.mk
