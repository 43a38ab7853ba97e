# RELEASE 2.2: THE READY INTERRUPT AS A METAL-ONLY ECO
# Release 2.1's databases are rebuilt by the main flow and patched here, a
# grade at a time, with spare cells only. The specification, model, test
# vectors, RTL and bench change as patches that make applies to a copy under
# build/eco2/src, which the ECO's design JSON files name.
ECO2_DIR     := $(BUILD)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := eco/spec.patch eco/model.patch eco/cases.patch eco/rtl.patch eco/tb.patch
ECO2_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*.hex)) doc/interface.rst

# Each grade has its own design JSON, configuration and build folder.
ECO2_GRADE  := $(if $(GRADE_LEVEL),1g,875)
ECO2_JSON   := $(if $(GRADE_LEVEL),eco/design_1g.json,eco/design.json)
ECO2_NAME   := $(if $(GRADE_LEVEL),$(GRADE_NAME),$(DESIGN))_eco2
ECO2_TOML   := signoff/$(ECO2_NAME).toml
ECO2_WORK   := $(ECO2_DIR)/$(ECO2_GRADE)
ECO2_PNR    := $(ECO2_WORK)/pnr

ECO2_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO2_SYNTH_DIR     := $(ECO2_WORK)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN).v

# The grade's final database of release 2.1, and the sha256 of its DEF as
# run 28 signed it off.
ECO2_START_DB  := $(ECO_DB)
ECO2_START_DEF := $(ECO_DB:.odb=.def)
ECO2_START_SHA := eco/start_$(ECO2_GRADE).sha256
ECO2_FINAL_DB  := $(ECO2_PNR)/3_final.odb

.PHONY: eco2-src eco2-synth eco2-start eco2 eco2-image ci-eco2

# PATCHED COPY
eco2-src: $(ECO2_SRC)/applied

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call record_inputs,$(ECO2_PATCHES) $(ECO2_SOURCES),)

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC).new && mkdir -p $(ECO2_SRC).new
	tar cf - $(ECO2_SOURCES) | tar xf - -C $(ECO2_SRC).new
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SRC).new < $$patch || exit 1; \
	done
	cp $(ECO2_SRC)/inputs.sha256 $(ECO2_SRC).new/
	rm -rf $(ECO2_SRC) && mv $(ECO2_SRC).new $(ECO2_SRC)
	touch $@

$(ECO2_RTL_FILES): $(ECO2_SRC)/applied

# RESYNTHESIS
# The release's synthesis script and settings on the patched copy, for the
# equivalence proofs and sign-off's equiv check. The layout does not use it.
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha256: FORCE $(ECO2_SRC)/applied $(TECH_LEF)
	$(call record_inputs,$(filter-out $(RTL_FILES),$(SYNTH_INPUTS)) $(ECO2_RTL_FILES),threads=$(THREADS) $(PARAMETERS) $(TOOL_VERSIONS))

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO2_SYNTH_DIR)/hints
	$(call synthesize,$(DESIGN),$(ECO2_RTL_FILES),$(FUNC_SDC),$(ECO2_SYNTH_DIR),$(PARAMETERS),$(RESET_PORTS))

# START DATABASE
# The rebuilt release database must be the one that was signed off.
eco2-start: $(ECO2_PNR)/start.ok

$(ECO2_PNR)/start.ok: $(ECO2_START_DB) $(ECO2_START_SHA)
	@mkdir -p $(@D)
	@if [ "$$(sha256sum < $(ECO2_START_DEF) | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(ECO2_START_SHA))" ]; then \
	  echo "ECO START: $(ECO2_START_DEF) is release 2.1's signed-off layout, sha256 $$(cut -c1-16 $(ECO2_START_SHA))"; \
	else \
	  echo "ECO START: FAIL, $(ECO2_START_DEF) differs from release 2.1's signed-off layout"; exit 1; \
	fi
	@touch $@

$(ECO2_PNR)/start.v: $(ECO2_PNR)/start.ok scripts/export_layout.tcl
	$(call layout,scripts/export_layout.tcl,$(ECO2_PNR)/start_netlist.log,IN_DB=$(ECO2_START_DB) OUT_NETLIST=$@ DROP_PORTS=)

# TAPS
# The nets of the start layout that carry each function that the new logic
# reads, found by exhaustive simulation over the function's registers.
$(ECO2_PNR)/taps.tcl: $(ECO2_PNR)/start.v scripts/eco_taps.py eco/taps.txt
	$(PYTHON) scripts/eco_taps.py --netlist $< --libs $(SLOW_LIBS) --taps eco/taps.txt --out $@ > $(ECO2_PNR)/taps.log \
	  || { cat $(ECO2_PNR)/taps.log; exit 1; }
	@cat $(ECO2_PNR)/taps.log

# LAYOUT STAGES
# $(call eco2_stage,STAGE,SCRIPT,INPUTS,ENVIRONMENT)
define eco2_stage
$(ECO2_PNR)/$(1).sha256: FORCE $(3)
	$$(call record_inputs,$(2) eco/settings.tcl flow/settings.tcl $(3) $(TECH_LEF),threads=$(THREADS) $(4) $(TOOL_VERSIONS))

$(ECO2_PNR)/$(1).odb: $(ECO2_PNR)/$(1).sha256
	$$(call layout,$(2),$(ECO2_PNR)/$(1).log,$(4))
	@grep -h "^ECO" $(ECO2_PNR)/$(1).log
endef

$(eval $(call eco2_stage,1_patch,eco/patch.tcl,$(ECO2_PNR)/start.ok $(ECO2_START_DB) $(ECO2_PNR)/taps.tcl eco/common.tcl,\
  ECO_START_DB=$(ECO2_START_DB) ECO_TAPS=$(ECO2_PNR)/taps.tcl ECO_NETS=$(ECO2_PNR)/1_patch.nets ECO_OUT_DB=$(ECO2_PNR)/1_patch.odb))

# The new clock sinks must be the ones that the configuration's frozen
# table excepts by name.
$(ECO2_PNR)/1_patch.sinks: $(ECO2_PNR)/1_patch.odb $(ECO2_TOML)
	@grep -o "ECO   spare_[0-9]*_flop CLK" $(ECO2_PNR)/1_patch.log | cut -d' ' -f4 | sort > $@.new
	@grep "^except" $(ECO2_TOML) | grep -o "spare_[0-9]*_flop" | sort > $@.toml
	@if cmp -s $@.new $@.toml; then mv $@.new $@; rm $@.toml; echo "ECO new clock sinks $$(cat $@ | xargs), as $(ECO2_TOML) excepts them"; \
	else echo "ECO new clock sinks $$(cat $@.new | xargs), but $(ECO2_TOML) excepts $$(cat $@.toml | xargs)"; exit 1; fi

# The patched netlist is proved equal to the resynthesized patched RTL,
# register by register, before anything is routed, so that a wrong tap or
# gate stops the flow here. Sign-off's equiv check makes the proof, on the
# patch stage's DEF.
$(ECO2_PNR)/1_patch.proved: $(ECO2_PNR)/1_patch.odb $(ECO2_PNR)/1_patch.sinks $(ECO2_SYNTH_NETLIST) $(ECO2_SRC)/applied
	$(SIGNOFF) run -j $(THREADS) $(ECO2_TOML) -D layout=1_patch --only equiv --out $(BUILD)/signoff/$(ECO2_NAME)-patch \
	  > $(ECO2_PNR)/1_patch_equivalence.log 2>&1 || { cat $(ECO2_PNR)/1_patch_equivalence.log; exit 1; }
	@grep -h "equiv" $(ECO2_PNR)/1_patch_equivalence.log
	@touch $@

# The changed nets routed on M5 and below in a scratch session that holds
# every other wire, and their wiring spliced into the patched DEF.
ECO2_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
# Route options and checks that only the layout tool has stand in the tool
# layer.
ECO2_OPTIONS := tools/eco_options.tcl

$(ECO2_PNR)/2_route.sha256: FORCE $(ECO2_PNR)/1_patch.proved
	$(call record_inputs,eco/route.tcl eco/settings.tcl eco/common.tcl $(ECO2_OPTIONS) flow/settings.tcl flow/common.tcl scripts/eco_splice.py \
	  $(ECO2_PNR)/1_patch.def $(ECO2_PNR)/1_patch.nets $(TECH_LEF),threads=$(THREADS) $(TOOL_VERSIONS))

$(ECO2_PNR)/2_route.def: $(ECO2_PNR)/2_route.sha256
	$(call layout,eco/route.tcl,$(ECO2_PNR)/2_route.log,LAYOUT_LEFS="$(ECO2_LEFS)" ECO_OPTIONS=$(ECO2_OPTIONS) ECO_IN_DEF=$(ECO2_PNR)/1_patch.def \
	  ECO_CHANGES=$(ECO2_PNR)/1_patch.nets ECO_PLAN=$(ECO2_PNR)/2_route.plan ECO_REPORT_DIR=$(ECO2_PNR) \
	  ECO_SCRATCH_DEF=$(ECO2_PNR)/2_scratch.def)
	@grep -h "^ECO" $(ECO2_PNR)/2_route.log
	$(PYTHON) scripts/eco_splice.py --base $(ECO2_PNR)/1_patch.def --scratch $(ECO2_PNR)/2_scratch.def \
	  --plan $(ECO2_PNR)/2_route.plan --out $@

# The spliced DEF read anew and checked: wiring, rules and antennas.
$(ECO2_PNR)/3_final.sha256: FORCE $(ECO2_PNR)/2_route.def
	$(call record_inputs,eco/finish.tcl eco/settings.tcl eco/common.tcl $(ECO2_OPTIONS) flow/settings.tcl flow/common.tcl \
	  $(ECO2_PNR)/2_route.def $(TECH_LEF),threads=$(THREADS) $(TOOL_VERSIONS))

$(ECO2_FINAL_DB): $(ECO2_PNR)/3_final.sha256
	$(call layout,eco/finish.tcl,$(ECO2_PNR)/3_final.log,LAYOUT_LEFS="$(ECO2_LEFS)" ECO_OPTIONS=$(ECO2_OPTIONS) ECO_IN_DEF=$(ECO2_PNR)/2_route.def \
	  ECO_REPORT_DIR=$(ECO2_PNR) ECO_OUT_DB=$@)
	@grep -h "^ECO" $(ECO2_PNR)/3_final.log

$(ECO2_PNR)/%.gds: $(ECO2_PNR)/%.odb flow/merge_gds.py $(KLAYOUT_TECH)
	@echo "GDS of $(ECO2_PNR)/$*.def, log in $(ECO2_PNR)/$*_gds.log"
	@$(KLAYOUT) -zz -rd def_file=$(ECO2_PNR)/$*.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(ECO2_LEFS))" -rd gds="$(CELL_GDS)" \
	  -rd top=$(DESIGN) -rd empty='fakeram_.*' -rd out=$@ -r flow/merge_gds.py > $(ECO2_PNR)/$*_gds.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR)/$*_gds.log; exit 1; }
	@grep -h "^GDS " $(ECO2_PNR)/$*_gds.log

eco2: $(ECO2_FINAL_DB:.odb=.gds)

# REPORTS OF THE CHANGE
# The worst paths through the used spares and the clock at the new sinks,
# at SS in the functional mode and at FF in both modes, with the parasitics
# of the last whole sign-off run of the ECO's configuration.
ECO2_SIGNOFF_DIR := $(BUILD)/signoff/$(ECO2_NAME)
ECO2_PATH_RUNS   := func-SS func-FF scan_shift-FF

.PHONY: eco2-paths eco2-masks
eco2-paths: $(ECO2_FINAL_DB) scripts/eco_paths.tcl
	@for run in $(ECO2_PATH_RUNS); do \
	  mode=$${run%-*}; corner=$${run#*-}; \
	  if [ $$corner = SS ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  IN_DB=$(ECO2_FINAL_DB) SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/$$corner.spef CHECK_CORNER=$$corner \
	  CHECK_SDC=$(SDC_PREFIX)_$$mode.sdc CHECK_LIBS="$$libs" RC_SETUP=$(RC_SCRIPT) \
	  LAYOUT_LEFS="$(ECO2_LEFS)" $(call run_layout_script,scripts/eco_paths.tcl) > $(ECO2_WORK)/paths_$$run.log 2>&1 \
	    || { tail -20 $(ECO2_WORK)/paths_$$run.log; exit 1; }; \
	  echo "=== $$run, $(ECO2_WORK)/paths_$$run.log"; grep -A16 "^Endpoint" $(ECO2_WORK)/paths_$$run.log | head -16; \
	  grep "^ECO" $(ECO2_WORK)/paths_$$run.log; \
	done

# The masks that change, by a layer-by-layer comparison of the GDS of
# release 2.1 with the ECO's.
eco2-masks: $(ECO2_FINAL_DB:.odb=.gds) $(ECO2_START_DB:.odb=.gds) scripts/compare_gds_layers.py
	$(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --before $(ECO2_START_DB:.odb=.gds) --after $(ECO2_FINAL_DB:.odb=.gds) \
	  --lyp $(KLAYOUT_DIR)/asap7.lyp --lyt $(KLAYOUT_DIR)/asap7.lyt --out $(ECO2_WORK)/masks.txt
	@cat $(ECO2_WORK)/masks.txt

# The used spares and the nets that the change routed or branched, drawn by
# OpenROAD's viewer.
eco2-image: $(ECO2_FINAL_DB)
	IMAGE_DEF=$(ECO2_FINAL_DB:.odb=.def) IMAGE_PLAN=$(ECO2_PNR)/2_route.plan IMAGE_FILE=$(ECO2_WORK)/$(ECO2_NAME).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit eco/image.tcl > $(ECO2_WORK)/image.log 2>&1 \
	  || { tail -20 $(ECO2_WORK)/image.log; exit 1; }

# SIGN-OFF OF THE ECO LAYOUTS
# Each runs its own configuration and every own check, with the checks'
# variables pointed at its database, its hand-off views and the patched RTL.
ECO2_LEVEL_VARIABLES = ECO2_LEVEL=1 SIGNOFF_TOML=$(ECO2_TOML) FINAL_STAGE=eco2 FINAL_DB=$(ECO2_FINAL_DB) \
  HANDOFF_DIR=$(ECO2_WORK)/handoff CHECKS_DIR=$(ECO2_WORK)/checks CHECK_RTL_FILES="$(ECO2_RTL_FILES)" \
  PROVE_THROUGH=$(ECO2_SYNTH_NETLIST) FLOORPLAN_CHECK_DB=$(ECO2_FINAL_DB) FLOORPLAN_CHECK_NETLIST=$(ECO2_SYNTH_NETLIST) \
  FLOORPLAN_CHECK_FLAGS=--final

.PHONY: signoff-eco2 signoff-1g-eco2 own-checks-eco2 own-checks-1g-eco2 handoff-eco2 handoff-1g-eco2 handoff-check-eco2 handoff-check-1g-eco2

signoff-eco2: $(ECO2_SRC)/applied $(ECO2_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) signoff-level

signoff-1g-eco2:
	@$(GRADE_MAKE) signoff-eco2

# The own checks alone, without the sign-off command.
own-checks-eco2: $(ECO2_SRC)/applied $(ECO2_SYNTH_NETLIST)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) own-checks

own-checks-1g-eco2:
	@$(GRADE_MAKE) own-checks-eco2

handoff-eco2:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) handoff

handoff-1g-eco2:
	@$(GRADE_MAKE) handoff-eco2

handoff-check-eco2:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) handoff-check

handoff-check-1g-eco2:
	@$(GRADE_MAKE) handoff-check-eco2

ifeq ($(GRADE_LEVEL)$(ECO2_LEVEL),)
handoff: handoff-eco2 handoff-1g-eco2
handoff-check: handoff-check-eco2 handoff-check-1g-eco2
endif

# CONTINUOUS INTEGRATION
# The ECO configurations' lock, design and bench checks on the patched copy,
# the two grades side by side, each in a folder of its own.
CI_ECO2_CHECKS ?= lock,design,bench
CI_ECO2_NAMES  := $(DESIGN)_eco2 $(GRADE_NAME)_eco2

ci-eco2: $(ECO2_SRC)/applied
	@mkdir -p $(BUILD)/signoff
	@pids=""; for name in $(CI_ECO2_NAMES); do \
	  $(SIGNOFF) run -j $(THREADS) signoff/$$name.toml --only $(CI_ECO2_CHECKS) --out $(BUILD)/signoff/ci-$$name \
	    > $(BUILD)/signoff/ci-$$name.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for name in $(CI_ECO2_NAMES); do echo "=== $$name"; cat $(BUILD)/signoff/ci-$$name.log; done; \
	exit $$status
