# FUNCTIONAL ECO 1: THE READ-BACK VALUE OF A DEALLOCATED LBA
# Release 1.2's database is rebuilt by the main flow and patched here. The
# RTL, bench, model and specification changes are patches that make applies
# to a copy under build/eco/src, which the ECO's design JSON names. Each
# stage reads the database of the one before and writes its own.
ECO_NAME    := nvme_qex_eco1
ECO_TOML    := signoff/$(ECO_NAME).toml
ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PNR     := $(ECO_DIR)/pnr
ECO_PATCHES := eco/spec.patch eco/model.patch eco/cases.patch eco/rtl.patch eco/tb.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/*.hex)) doc/interface.rst

ECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

# The release's final database, from which the ECO starts, and the sha256 of
# its DEF as run 12 signed it off.
ECO_START_DB  := $(ECO_DB)
ECO_START_DEF := $(ECO_DB:.odb=.def)
ECO_START_SHA := eco/start.sha256

ECO_PATCH_DATA := $(ECO_DIR)/cones/patch.tcl
ECO_PARASITICS_DIR := $(BUILD)/signoff/eco1-input
ECO_FINAL_DB   := $(ECO_PNR)/7_final.odb

export ECO_PNR_DIR := $(ECO_PNR)
export ECO_PATCH_DATA ECO_START_DB

.PHONY: eco-src eco-synth eco-cones eco-start eco1 eco1-touched eco1-image signoff-eco1 leakage-eco1 handoff-eco1 handoff-check-eco1 ci-eco1

# PATCHED COPY
eco-src: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call record_inputs,$(ECO_PATCHES) $(ECO_SOURCES),)

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	tar cf - $(ECO_SOURCES) | tar xf - -C $(ECO_SRC).new
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC).new < $$patch || exit 1; \
	done
	cp $(ECO_SRC)/inputs.sha256 $(ECO_SRC).new/
	rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	touch $@

$(ECO_RTL_FILES): $(ECO_SRC)/applied

# RESYNTHESIS
# The release's own synthesis script and settings, on the patched copy.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_DIR)/inputs.sha256: FORCE $(ECO_SRC)/applied $(TECH_LEF)
	$(call record_inputs,$(filter-out $(RTL_FILES),$(SYNTH_INPUTS)) $(ECO_RTL_FILES),threads=$(THREADS) $(PARAMETERS) $(TOOL_VERSIONS))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/hints
	$(call synthesize,$(DESIGN),$(ECO_RTL_FILES),$(FUNC_SDC),$(ECO_SYNTH_DIR),$(PARAMETERS),$(RESET_PORTS))

# START DATABASE
# The rebuilt release database must be the one that was signed off.
eco-start: $(ECO_DIR)/start/start.ok

$(ECO_DIR)/start/start.ok: $(ECO_START_DB) $(ECO_START_SHA)
	@mkdir -p $(@D)
	@if sha256sum --check --strict $(ECO_START_SHA); then \
	  echo "ECO START: $(ECO_START_DEF) is release 1.2's signed-off layout"; \
	else \
	  echo "ECO START: FAIL, $(ECO_START_DEF) differs from release 1.2's signed-off layout"; exit 1; \
	fi
	@touch $@

$(ECO_DIR)/start/$(DESIGN).v: $(ECO_DIR)/start/start.ok scripts/export_layout.tcl
	$(call layout,scripts/export_layout.tcl,$(ECO_DIR)/start/netlist.log,IN_DB=$(ECO_START_DB) OUT_NETLIST=$@ DROP_PORTS=)

# CONES
# Register by register, the release's synthesized netlist against the new
# one, and the changed cones against the routed netlist, by signatures. The
# equivalence proof after the patch stage decides.
eco-cones: $(ECO_PATCH_DATA)

$(ECO_PATCH_DATA): scripts/eco_cones.py $(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_DIR)/start/$(DESIGN).v
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_cones.py --old $(SYNTH_NETLIST) --old-registers $(SYNTH_DIR)/registers.tsv \
	  --new $(ECO_SYNTH_NETLIST) --new-registers $(ECO_SYNTH_DIR)/registers.tsv \
	  --routed $(ECO_DIR)/start/$(DESIGN).v --libs $(SLOW_LIBS) \
	  --tcl-out $@ --report $(ECO_DIR)/cones/report.txt
	@cat $(ECO_DIR)/cones/report.txt

# LAYOUT STAGES
# $(call eco_stage,STAGE,SCRIPT,PREVIOUS DATABASE,MORE INPUTS,ENVIRONMENT)
define eco_stage
$(ECO_PNR)/$(1).sha256: FORCE $(3)
	$$(call record_inputs,$(2) eco/common.tcl eco/settings.tcl flow/settings.tcl flow/common.tcl $(3) $(4) $(ECO_PATCH_DATA) \
	  $(SDC_FILES) $(TECH_LEF) $(RC_SCRIPT),threads=$(THREADS) $(5) $(TOOL_VERSIONS))

$(ECO_PNR)/$(1).odb: $(ECO_PNR)/$(1).sha256
	$$(call layout,$(2),$(ECO_PNR)/$(1).log,$(5))
endef

# The netlist of the patched, placed and stitched copy, for the route stage.
$(ECO_PNR)/3_scan.v: $(ECO_PNR)/3_scan.odb scripts/export_layout.tcl
	$(call layout,scripts/export_layout.tcl,$(ECO_PNR)/3_scan_netlist.log,IN_DB=$< OUT_NETLIST=$@ DROP_PORTS=)

$(eval $(call eco_stage,1_patch,eco/patch.tcl,$(ECO_DIR)/start/start.ok $(ECO_START_DB) $(ECO_PATCH_DATA),,))
$(eval $(call eco_stage,2_place,eco/place.tcl,$(ECO_PNR)/1_patch.odb $(ECO_PNR)/1_patch.proved,,))
$(eval $(call eco_stage,3_scan,eco/scan.tcl,$(ECO_PNR)/2_place.odb,,))
$(eval $(call eco_stage,4_route,eco/take.tcl,$(ECO_PNR)/3_scan.v $(ECO_START_DB),tools/eco_options.tcl,ECO_NETLIST=$(ECO_PNR)/3_scan.v ECO_OPTIONS=tools/eco_options.tcl))
$(eval $(call eco_stage,5_repair,eco/repair.tcl,$(ECO_PNR)/4_route.odb $(ECO_PARASITICS_DIR)/parasitics/SS.spef,,ECO_PARASITICS=$(ECO_PARASITICS_DIR)/parasitics))
$(eval $(call eco_stage,6_reroute,eco/route.tcl,$(ECO_PNR)/5_repair.odb,$(ECO_PNR)/5_repair.nets,ECO_ROUTE_FROM=5_repair ECO_ROUTE_TO=6_reroute ECO_ROUTE_NETS=$(ECO_PNR)/5_repair.nets))
$(eval $(call eco_stage,7_final,eco/finish.tcl,$(ECO_PNR)/6_reroute.odb,,))

# The patched netlist is proved equal to the patched RTL before anything is
# placed, so that a wrong reuse in the cones stops the flow here.
$(ECO_PNR)/1_patch.proved: CHECK_SYNTH_DIR := $(ECO_SYNTH_DIR)
$(ECO_PNR)/1_patch.proved: CHECK_RTL_FILES := $(ECO_RTL_FILES)
$(ECO_PNR)/1_patch.proved: $(ECO_PNR)/1_patch.odb scripts/export_layout.tcl
	$(call layout,scripts/export_layout.tcl,$(ECO_PNR)/1_patch_netlist.log,IN_DB=$< OUT_NETLIST=$(ECO_PNR)/1_patch.v DROP_PORTS=)
	@$(call show_run,$(call prove_netlist,$(ECO_PNR)/1_patch.v,$(ECO_PNR)/1_patch_equivalence),$(ECO_PNR)/1_patch_equivalence.log)
	@touch $@

# Sign-off's own extraction of the routed patch, for the repair.
$(ECO_PARASITICS_DIR)/parasitics/SS.spef: $(ECO_PNR)/4_route.gds
	$(SIGNOFF) run -j $(THREADS) $(ECO_TOML) -D layout=4_route --only parasitics --out $(ECO_PARASITICS_DIR)
	@test -s $@ && test -s $(@D)/FF.spef

$(ECO_PNR)/%.gds: $(ECO_PNR)/%.odb flow/merge_gds.py $(KLAYOUT_TECH)
	@echo "GDS of $(ECO_PNR)/$*.def, log in $(ECO_PNR)/$*_gds.log"
	@$(KLAYOUT) -zz -rd def_file=$(ECO_PNR)/$*.def -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))" -rd gds="$(CELL_GDS)" \
	  -rd top=$(DESIGN) -rd empty='fakeram_.*' -rd out=$@ -r flow/merge_gds.py > $(ECO_PNR)/$*_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_PNR)/$*_gds.log; exit 1; }
	@grep -h "^GDS " $(ECO_PNR)/$*_gds.log

eco1: $(ECO_FINAL_DB:.odb=.gds)

# The worst setup and hold paths through the ECO's cells, at both corners,
# with sign-off's parasitics of the routed patch.
eco1-touched: $(ECO_FINAL_DB) $(ECO_PARASITICS_DIR)/parasitics/SS.spef
	$(call layout,eco/touched_paths.tcl,$(ECO_PNR)/touched_paths.log,IN_DB=$(ECO_FINAL_DB) \
	  ECO_PARASITICS=$(ECO_PARASITICS_DIR)/parasitics)
	@grep -A6 "^max_delay\|^min_delay" $(ECO_PNR)/touched_paths.log

# The ECO's cells marked on the final layout, drawn by OpenROAD's viewer.
eco1-image: $(ECO_FINAL_DB)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui -exit eco/image.tcl

# SIGN-OFF OF BOTH LAYOUTS
# The ECO layout runs its own configuration and every own check, with the
# variables of the checks pointed at its database, its hand-off views and
# the patched RTL.
ECO_LEVEL_VARIABLES = ECO_LEVEL=1 SIGNOFF_TOML=$(ECO_TOML) FINAL_STAGE=eco1 FINAL_DB=$(ECO_FINAL_DB) \
  HANDOFF_DIR=$(ECO_DIR)/handoff CHECKS_DIR=$(ECO_DIR)/checks CHECK_RTL_FILES="$(ECO_RTL_FILES)" \
  CHECK_SYNTH_DIR=$(ECO_SYNTH_DIR) FLOORPLAN_CHECK_DB=$(ECO_FINAL_DB) FLOORPLAN_CHECK_NETLIST=$(ECO_SYNTH_NETLIST) \
  FLOORPLAN_CHECK_FLAGS=--final

signoff-eco1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_LEVEL_VARIABLES) signoff-level

# make signoff signs off all three layouts: release 1.2, its ECO (release
# 1.3) and the 1 GHz grade (grade_1g/grade.mk), one after the other.
signoff:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-level; echo $$? > $(BUILD)/signoff-release.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_LEVEL_VARIABLES) signoff-level; \
	  echo $$? > $(BUILD)/signoff-eco1.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-1g; echo $$? > $(BUILD)/signoff-1g.status
	@echo "release 1.2 layout exit $$(cat $(BUILD)/signoff-release.status), ECO layout exit $$(cat $(BUILD)/signoff-eco1.status), 1 GHz grade exit $$(cat $(BUILD)/signoff-1g.status)"
	@test "$$(cat $(BUILD)/signoff-release.status)$$(cat $(BUILD)/signoff-eco1.status)$$(cat $(BUILD)/signoff-1g.status)" = 000

# LEAKAGE OF THE ECO LAYOUT
leakage-eco1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_LEVEL_VARIABLES) LEAKAGE_DB=$(ECO_FINAL_DB) leakage

# HAND-OFF OF THE ECO LAYOUT
# Its views, their checks, and its abstract's pins against the release's.
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff

handoff-eco1:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_LEVEL_VARIABLES) handoff

handoff-check-eco1: $(HANDOFF_DIR)/$(DESIGN).lef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ECO_LEVEL_VARIABLES) handoff-check; \
	  echo $$? > $(ECO_HANDOFF_DIR)/check.status
	@$(call show_run,$(PYTHON) scripts/compare_lef_pins.py --lef $(ECO_HANDOFF_DIR)/$(DESIGN).lef \
	  --against $(HANDOFF_DIR)/$(DESIGN).lef --macro $(DESIGN),$(ECO_HANDOFF_DIR)/check/lef-pins.log)
	@test "$$(cat $(ECO_HANDOFF_DIR)/check.status)" = 0

ifeq ($(ECO_LEVEL)$(GRADE_LEVEL),)
handoff: handoff-eco1
handoff-check: handoff-check-eco1
endif

# CONTINUOUS INTEGRATION
# The ECO configuration's lock, design, bench and mutants, on the patched
# copy, in a folder of its own.
CI_ECO_CHECKS ?= lock,design,bench,mutants

ci-eco1: $(ECO_SRC)/applied
	$(SIGNOFF) run -j $(THREADS) $(ECO_TOML) --only $(CI_ECO_CHECKS) --out $(BUILD)/signoff/ci-eco1
