# RELEASE 2.2: FUNCTIONAL ECO OF RELEASE 2.1
# Release 2.1's databases are rebuilt by the main flow and take the patched
# netlist here, a grade at a time: the READY interrupt, the error log's pop
# and the read time-out's order against the last LBA. The specification,
# model, test vectors, RTL and bench change as patches that make applies to
# a copy under build/eco2/src, which the ECO's design JSON files name.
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
ECO2_FINAL_DB  := $(ECO2_PNR)/1_update.odb

.PHONY: eco2-src eco2-synth eco2-start eco2 ci-eco2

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
# The release's synthesis script and settings on the patched copy. Its
# netlist is what the layout takes, and sign-off's equiv check reads it.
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

# NETLIST WITH SCAN
# The resynthesized netlist with the start layout's scan flops, chains,
# opened clock gates and spares, its clock gates named after the layout's,
# and each new register stitched into a chain one flop short.
$(ECO2_PNR)/target.v: $(ECO2_SYNTH_NETLIST) $(ECO2_PNR)/start.v scripts/eco_scan_netlist.py
	$(PYTHON) scripts/eco_scan_netlist.py --new $(ECO2_SYNTH_NETLIST) --layout $(ECO2_PNR)/start.v --def $(ECO2_START_DEF) \
	  --out $@ --tcl-out $(ECO2_PNR)/new_registers.tcl --report $(ECO2_PNR)/scan.txt > $(ECO2_PNR)/scan.log 2>&1 \
	  || { cat $(ECO2_PNR)/scan.log; exit 1; }
	@cat $(ECO2_PNR)/scan.txt

# LAYOUT
# The netlist update, placement of the new cells, their clock leaves and
# the route of the changed nets, in one stage on the release database.
ECO2_LEFS    := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
ECO2_OPTIONS := tools/eco_options.tcl

$(ECO2_PNR)/1_update.sha256: FORCE $(ECO2_PNR)/start.ok $(ECO2_PNR)/target.v
	$(call record_inputs,eco/update.tcl eco/update_settings.tcl $(ECO2_OPTIONS) flow/settings.tcl flow/common.tcl $(ECO2_START_DB) \
	  $(ECO2_PNR)/target.v $(ECO2_PNR)/new_registers.tcl $(TECH_LEF) $(RC_SCRIPT),threads=$(THREADS) $(TOOL_VERSIONS))

$(ECO2_PNR)/1_update.odb: $(ECO2_PNR)/1_update.sha256
	$(call layout,eco/update.tcl,$(ECO2_PNR)/1_update.log,ECO_OPTIONS=$(ECO2_OPTIONS) ECO_START_DB=$(ECO2_START_DB) \
	  ECO_NETLIST=$(ECO2_PNR)/target.v ECO_NEW_REGISTERS=$(ECO2_PNR)/new_registers.tcl ECO_REPORT_DIR=$(ECO2_PNR) ECO_OUT_DB=$@)
	@grep -h "^ECO" $(ECO2_PNR)/1_update.log | grep -v "^ECO added"

# The removed cells and the new clock sinks must be the ones that the
# configuration's frozen table excepts by name.
# $(call eco2_excepted,UPDATE LOG,CONFIGURATION,OUTPUT)
define eco2_excepted
{ grep -h "^ECO removed " $(1) | cut -d' ' -f3; grep -h "^ECO sink " $(1) | cut -d' ' -f3; } | sed 's/\\//g' | sort > $(3).new && \
$(PYTHON) -c 'import tomllib, sys; print("\n".join(sorted(tomllib.load(open(sys.argv[1], "rb"))["frozen"]["except"])))' $(2) > $(3).toml && \
if cmp -s $(3).new $(3).toml; then mv $(3).new $(3); rm $(3).toml; echo "ECO removed cells and new sinks as $(2) excepts them: $$(cat $(3) | xargs)"; \
else echo "ECO removed cells and new sinks differ from $(2)'s except list:"; diff $(3).new $(3).toml; exit 1; fi
endef

$(ECO2_PNR)/1_update.excepted: $(ECO2_PNR)/1_update.odb $(ECO2_TOML)
	@$(call eco2_excepted,$(ECO2_PNR)/1_update.log,$(ECO2_TOML),$@)

# The updated layout is proved equal to the resynthesized patched RTL, and
# held to the frozen table, by sign-off's equiv and frozen checks before
# anything else reads it.
$(ECO2_PNR)/1_update.proved: $(ECO2_PNR)/1_update.excepted $(ECO2_SYNTH_NETLIST) $(ECO2_SRC)/applied
	$(SIGNOFF) run -j $(THREADS) $(ECO2_TOML) -D layout=1_update --only equiv,frozen --out $(BUILD)/signoff/$(ECO2_NAME)-update \
	  > $(ECO2_PNR)/1_update_equivalence.log 2>&1 || { cat $(ECO2_PNR)/1_update_equivalence.log; exit 1; }
	@grep -h "equiv\|frozen" $(ECO2_PNR)/1_update_equivalence.log
	@touch $@

$(ECO2_PNR)/%.gds: $(ECO2_PNR)/%.odb $(ECO2_PNR)/%.proved flow/merge_gds.py $(KLAYOUT_TECH)
	@echo "GDS of $(ECO2_PNR)/$*.def, log in $(ECO2_PNR)/$*_gds.log"
	@$(KLAYOUT) -zz -rd def_file=$(ECO2_PNR)/$*.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(ECO2_LEFS))" -rd gds="$(CELL_GDS)" \
	  -rd top=$(DESIGN) -rd empty='fakeram_.*' -rd out=$@ -r flow/merge_gds.py > $(ECO2_PNR)/$*_gds.log 2>&1 \
	  || { tail -n 20 $(ECO2_PNR)/$*_gds.log; exit 1; }
	@grep -h "^GDS " $(ECO2_PNR)/$*_gds.log

eco2: $(ECO2_FINAL_DB:.odb=.gds)

# OWN CHECKS ON BAD INPUTS
# The chain balance of the scan netlist, with eight registers of one chain
# taken out, and the frozen table's exceptions, with one new sink left out.
.PHONY: eco2-checks-fail-demo
eco2-checks-fail-demo: $(ECO2_SYNTH_NETLIST) $(ECO2_PNR)/start.v $(ECO2_PNR)/1_update.excepted
	$(call expect_failure,eco-chains,sed -f $(BAD_INPUTS)/eco_chain_short.sed $(ECO2_SYNTH_NETLIST) > $(DEMO_DIR)/eco_chain_short.v && \
	  $(PYTHON) scripts/eco_scan_netlist.py --new $(DEMO_DIR)/eco_chain_short.v --layout $(ECO2_PNR)/start.v --def $(ECO2_START_DEF) \
	  --out $(DEMO_DIR)/eco_target.v --tcl-out $(DEMO_DIR)/eco_new_registers.tcl --report $(DEMO_DIR)/eco_scan.txt,the chains differ by more than one flop)
	$(call expect_failure,eco-excepted,grep -v 'tail_held' $(ECO2_TOML) > $(DEMO_DIR)/eco_missing_sink.toml && \
	  ( $(call eco2_excepted,$(ECO2_PNR)/1_update.log,$(DEMO_DIR)/eco_missing_sink.toml,$(DEMO_DIR)/eco_excepted) ),differ from)

# PICTURE
# The added cells and their nets on the final layout, drawn by OpenROAD's
# viewer.
.PHONY: eco2-image
eco2-image: $(ECO2_FINAL_DB)
	IMAGE_DEF=$(ECO2_FINAL_DB:.odb=.def) IMAGE_LOG=$(ECO2_PNR)/1_update.log IMAGE_FILE=$(ECO2_WORK)/$(ECO2_NAME).png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit eco/update_image.tcl > $(ECO2_WORK)/image.log 2>&1 \
	  || { tail -20 $(ECO2_WORK)/image.log; exit 1; }

# MASKS
# The masks that change, by a layer-by-layer comparison of the GDS of
# release 2.1 with the ECO's.
.PHONY: eco2-masks
eco2-masks: $(ECO2_FINAL_DB:.odb=.gds) $(ECO2_START_DB:.odb=.gds) scripts/compare_gds_layers.py
	$(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --before $(ECO2_START_DB:.odb=.gds) --after $(ECO2_FINAL_DB:.odb=.gds) \
	  --lyp $(KLAYOUT_DIR)/asap7.lyp --lyt $(KLAYOUT_DIR)/asap7.lyt --out $(ECO2_WORK)/masks.txt
	@cat $(ECO2_WORK)/masks.txt

# SIGN-OFF OF THE ECO LAYOUTS
# Each runs its own configuration and every own check, with the checks'
# variables pointed at its database, its hand-off views and the patched RTL.
# The start database is made first, at this level: below, SIGNOFF_TOML names
# the ECO's configuration, which the release's own hold ECO stage would read
# if it had to rebuild.
ECO2_LEVEL_VARIABLES = ECO2_LEVEL=1 SIGNOFF_TOML=$(ECO2_TOML) FINAL_STAGE=eco2 FINAL_DB=$(ECO2_FINAL_DB) \
  HANDOFF_DIR=$(ECO2_WORK)/handoff CHECKS_DIR=$(ECO2_WORK)/checks CHECK_RTL_FILES="$(ECO2_RTL_FILES)" \
  PROVE_THROUGH=$(ECO2_SYNTH_NETLIST) FLOORPLAN_CHECK_DB=$(ECO2_FINAL_DB) FLOORPLAN_CHECK_NETLIST=$(ECO2_SYNTH_NETLIST) \
  FLOORPLAN_CHECK_FLAGS=--final

.PHONY: signoff-eco2 signoff-1g-eco2 own-checks-eco2 own-checks-1g-eco2 handoff-eco2 handoff-1g-eco2 handoff-check-eco2 handoff-check-1g-eco2

signoff-eco2: $(ECO2_SRC)/applied $(ECO2_SYNTH_NETLIST) $(ECO2_PNR)/start.ok
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) signoff-level

signoff-1g-eco2:
	@$(GRADE_MAKE) signoff-eco2

# The own checks alone, without the sign-off command.
own-checks-eco2: $(ECO2_SRC)/applied $(ECO2_SYNTH_NETLIST) $(ECO2_PNR)/start.ok
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) own-checks

own-checks-1g-eco2:
	@$(GRADE_MAKE) own-checks-eco2

handoff-eco2: $(ECO2_PNR)/start.ok
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) handoff-level

handoff-1g-eco2:
	@$(GRADE_MAKE) handoff-eco2

handoff-check-eco2: $(ECO2_PNR)/start.ok
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO2_LEVEL_VARIABLES) handoff-check-level

handoff-check-1g-eco2:
	@$(GRADE_MAKE) handoff-check-eco2

# The release's hand-off: release 2.2's views of both grades and their
# checks. make handoff-level and handoff-1g write release 2.1's, which 2.2's
# replace.
.PHONY: handoff handoff-check
handoff: handoff-eco2 handoff-1g-eco2
handoff-check: handoff-check-eco2 handoff-check-1g-eco2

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
