include tools/checks.mk

# FINAL LAYOUT
# The stage that sign-off's [files] name. The ECO stage reads a sign-off
# run's parasitics, so it joins only once the configuration points at it.
FINAL_STAGE ?= eco
# --record renews runs/signoff.csv; CI never passes it. The sign-off
# command's job count is in no layout stamp, so a run with nothing beside it
# may take more cores than the layout's pinned thread count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= $(THREADS)
FINAL_DB    ?= $(ECO_DB)
FINAL_DEF    = $(FINAL_DB:.odb=.def)
FINAL_GDS    = $(FINAL_DB:.odb=.gds)

HANDOFF_DIR  := $(BUILD)/handoff
BAD_INPUTS   := tests/cases/bad_inputs
LAYOUT_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
KLAYOUT_DIR  := $(PLATFORM)/KLayout
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter TT,$(1)),$(TYPICAL_LIBS),$(FAST_LIBS)))
mode_sdc    = $(SDC_PREFIX)_$(1).sdc

# $(call show_run,COMMAND,LOG) keeps the output of COMMAND in LOG, shows it
# without the tools' chatter and passes on the exit status.
show_run = mkdir -p $(dir $(2)) && { $(1); } > $(2) 2>&1; status=$$?; \
           grep -Ev '$(TOOL_CHATTER)' $(2); exit $$status

# TARGETS OF THE SPECIFICATION
SLVT_LIMIT_PCT        := 35
INSERTION_LIMITS      := core_clk 350 ctl_clk 420
TRACK_SHARE_LIMIT_PCT := 20
TRACK_SHARE_LAYERS    := M6 M7
ABOVE_TOP_LAYERS      := V7 M8 V8 M9 V9 Pad
SLEW_MODES            := func scan_shift
SLEW_CORNERS          := SS TT FF

OWN_CHECKS := check-slvt check-insertion-delay check-clock-slew check-track-share \
              check-floorplan check-gds-layers check-scan-shift check-reset-x check-sram-gates

.PHONY: signoff signoff-level own-checks $(OWN_CHECKS) checks-fail-demo handoff-level

# SIGN-OFF
# The whole run of the sign-off command holds a lock, so that only one runs
# at a time. Every own check runs even when the command fails, and the
# target fails when either did. The command stands on a line of its own,
# without the recursive make, so that make -n only prints it.
signoff-level: $(FINAL_STAGE) $(FINAL_GDS)
	@mkdir -p $(CHECKS_DIR)
	@flock $(BUILD)/signoff.lock $(SIGNOFF) run $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) $(SIGNOFF_TOML); echo $$? > $(CHECKS_DIR)/signoff.status
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) own-checks; echo $$? > $(CHECKS_DIR)/own-checks.status
	@echo "sign-off command exit $$(cat $(CHECKS_DIR)/signoff.status), own checks exit $$(cat $(CHECKS_DIR)/own-checks.status)"
	@test "$$(cat $(CHECKS_DIR)/signoff.status)$$(cat $(CHECKS_DIR)/own-checks.status)" = 00

own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/*.pass
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(OWN_CHECKS) || true
	@echo "OWN CHECKS on $(FINAL_DB)"; status=0; \
	for check in $(OWN_CHECKS); do \
	  if [ -f $(CHECKS_DIR)/$$check.pass ]; then \
	    printf '%-24s PASS\n' $$check; \
	  else \
	    printf '%-24s FAIL, see %s\n' $$check $(CHECKS_DIR)/$$check.log; status=1; \
	  fi; \
	done; exit $$status

# SLVT SHARE
check-slvt: $(FINAL_DB)
	@$(call show_run,$(PYTHON) scripts/check_vt_share.py --def $(FINAL_DEF) --limit $(SLVT_LIMIT_PCT),$(CHECKS_DIR)/$@.log)
	@touch $(CHECKS_DIR)/$@.pass

# INSERTION DELAY
# Clock port to every sink at the slow corner, with extracted parasitics.
CHECK_SPEF ?= $(HANDOFF_DIR)/$(DESIGN).spef

check-insertion-delay: $(FINAL_DB) $(CHECK_SPEF)
	@$(call show_run,IN_DB=$(FINAL_DB) SPEF=$(CHECK_SPEF) CHECK_SDC=$(FUNC_SDC) CHECK_LIBS="$(SLOW_LIBS)" \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" INSERTION_LIMITS="$(INSERTION_LIMITS)" \
	  $(call run_layout_script,scripts/check_insertion_delay.tcl),$(CHECKS_DIR)/$@.log)
	@touch $(CHECKS_DIR)/$@.pass

# CLOCK-TREE SLEW
# Each mode at each corner in a session of its own.
SLEW_RUNS := $(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),check-clock-slew-$(mode)-$(corner)))
.PHONY: $(SLEW_RUNS)

check-clock-slew: $(SLEW_RUNS)
	@touch $(CHECKS_DIR)/$@.pass

$(SLEW_RUNS): check-clock-slew-%: $(FINAL_DB) $(CHECK_SPEF)
	@$(call show_run,IN_DB=$(FINAL_DB) SPEF=$(CHECK_SPEF) CHECK_DIR=$(CHECKS_DIR) \
	  CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CHECK_SDC=$(call mode_sdc,$(word 1,$(subst -, ,$*))) CHECK_LIBS="$(call corner_libs,$(word 2,$(subst -, ,$*)))" \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" $(call run_layout_script,scripts/check_clock_slew.tcl),$(CHECKS_DIR)/$@.log)

# TRACK SHARE
check-track-share: $(FINAL_DB) $(TECH_LEF)
	@$(call show_run,$(PYTHON) scripts/check_track_share.py --def $(FINAL_DEF) --lef $(TECH_LEF) \
	  --layers $(TRACK_SHARE_LAYERS) --limit $(TRACK_SHARE_LIMIT_PCT),$(CHECKS_DIR)/$@.log)
	@touch $(CHECKS_DIR)/$@.pass

# STARTING UTILIZATION, ASPECT, PIN EDGES AND LAYERS
# These belong to the placed design, before the tree and repair add cells.
# A layout that starts from a finished one is checked finished, without the
# channel density that fill makes meaningless there.
FLOORPLAN_CHECK_DB      ?= $(PLACE_DB)
FLOORPLAN_CHECK_NETLIST ?= $(SYNTH_NETLIST)
FLOORPLAN_CHECK_FLAGS   ?=

check-floorplan: $(FLOORPLAN_CHECK_DB)
	@$(call show_run,$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DB:.odb=.def) --netlist $(FLOORPLAN_CHECK_NETLIST) \
	  $(FLOORPLAN_CHECK_FLAGS),$(CHECKS_DIR)/$@.log)
	@touch $(CHECKS_DIR)/$@.pass

# NO LAYER ABOVE M7
check-gds-layers: $(FINAL_GDS)
	@$(call show_run,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py --gds $(FINAL_GDS) \
	  --lyp $(KLAYOUT_DIR)/asap7.lyp --lyt $(KLAYOUT_DIR)/asap7.lyt --forbidden $(ABOVE_TOP_LAYERS),$(CHECKS_DIR)/$@.log)
	@touch $(CHECKS_DIR)/$@.pass

# SCAN SHIFT
# The chains are traced in the final netlist, and the simulation shifts a
# pattern through all of them with cells modelled from the slow Liberty.
FINAL_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN).v
SCAN_DIR := $(CHECKS_DIR)/scan

check-scan-shift: $(FINAL_NETLIST)
	@$(call show_run,$(PYTHON) scripts/scan_chains.py --netlist $(FINAL_NETLIST) --map $(SCAN_DIR)/scan_chain_map.sv \
	  --order $(SCAN_DIR)/chains.txt --models $(SCAN_DIR)/cells.v --empty $(PHYSICAL_CELLS) --spare-prefix $(SPARE_PREFIX) \
	  -- $(SLOW_LIBS),$(SCAN_DIR)/trace.log)
	@$(call show_run,$(call simulate_netlist,scan_shift_tb,$(SCAN_DIR)/scan_chain_map.sv $(SCAN_DIR)/cells.v \
	  $(FINAL_NETLIST) scripts/scan_shift_tb.sv),$(CHECKS_DIR)/$@.log)
	@grep -q '^scan shift: PASS' $(CHECKS_DIR)/$@.log
	@touch $(CHECKS_DIR)/$@.pass

# SRAM CLOCK GATES
# In the final netlist, each SRAM's clock comes from a gate of its own, enabled
# by the SRAM's chip enable and opened by scan_en.
SRAM_COUNT := 9

check-sram-gates: $(FINAL_NETLIST)
	@$(call show_run,$(PYTHON) scripts/check_sram_gates.py --netlist $(FINAL_NETLIST) --module $(DESIGN) \
	  --macro fakeram_256x64 --scan-enable scan_en --count $(SRAM_COUNT),$(CHECKS_DIR)/$@.log)
	@touch $(CHECKS_DIR)/$@.pass

# FOUR-STATE RESET
RESET_MODELS := tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv
CHECK_RTL_FILES ?= $(RTL_FILES)

check-reset-x:
	@$(call show_run,$(call simulate_rtl,reset_x_tb,$(CHECK_RTL_FILES) $(RESET_MODELS) scripts/reset_x_tb.sv),$(CHECKS_DIR)/$@.log)
	@grep -q '^reset x: PASS' $(CHECKS_DIR)/$@.log
	@touch $(CHECKS_DIR)/$@.pass

# BAD INPUTS
# Each check runs on an input that breaks its target, and must fail there
# with its own message. The pin-order inputs are copies of the placed DEF and
# of the abstract with two bits of one bus swapped. The chain trace meets a
# spare flop and one other flop outside the chains, and only the other may
# fail it. The hand-off checks read the hand-off views of the level, so make
# handoff-level comes first.
DEMO_DIR := $(CHECKS_DIR)/bad_inputs
BAD_BLOCK := $(BAD_INPUTS)/crowded_block.def
BAD_BLOCK_SDC := $(BAD_INPUTS)/crowded_block.sdc

# $(call expect_failure,NAME,COMMAND,MESSAGE)
define expect_failure
	@mkdir -p $(DEMO_DIR)
	@if { $(2); } > $(DEMO_DIR)/$(1).log 2>&1; then \
	  echo "$(1): passed its bad input, see $(DEMO_DIR)/$(1).log"; exit 1; \
	elif ! grep -q -- '$(3)' $(DEMO_DIR)/$(1).log; then \
	  echo "$(1): failed, but without '$(3)', see $(DEMO_DIR)/$(1).log"; exit 1; \
	else \
	  echo "$(1): fails on its bad input: $$(grep -m1 -- '$(3)' $(DEMO_DIR)/$(1).log)"; \
	fi
endef

checks-fail-demo: $(TECH_LEF)
	$(call expect_failure,slvt,$(PYTHON) scripts/check_vt_share.py --def $(BAD_BLOCK) --limit $(SLVT_LIMIT_PCT),slvt share: .* FAIL)
	$(call expect_failure,insertion-delay,IN_DB=$(BAD_BLOCK) CHECK_SDC=$(BAD_BLOCK_SDC) CHECK_LIBS="$(SLOW_LIBS)" \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" INSERTION_LIMITS="core_clk 350" $(call run_layout_script,scripts/check_insertion_delay.tcl),FAIL core_clk insertion delay)
	$(call expect_failure,clock-slew,IN_DB=$(BAD_BLOCK) CHECK_SDC=$(BAD_BLOCK_SDC) CHECK_LIBS="$(SLOW_LIBS)" \
	  CHECK_DIR=$(DEMO_DIR) CHECK_MODE=func CHECK_CORNER=SS LAYOUT_LEFS="$(LAYOUT_LEFS)" \
	  $(call run_layout_script,scripts/check_clock_slew.tcl),clock tree pins over their limit)
	$(call expect_failure,track-share,$(PYTHON) scripts/check_track_share.py --def $(BAD_BLOCK) --lef $(TECH_LEF) \
	  --layers $(TRACK_SHARE_LAYERS) --limit $(TRACK_SHARE_LIMIT_PCT),FAIL M6)
	$(call expect_failure,utilization-aspect,$(PYTHON) scripts/check_floorplan.py --def $(BAD_BLOCK) \
	  --netlist $(BAD_INPUTS)/scan_enable_tied_low.v,FAIL aspect)
	$(call expect_failure,pin-edges,$(PYTHON) scripts/check_floorplan.py --def $(BAD_BLOCK) \
	  --netlist $(BAD_INPUTS)/scan_enable_tied_low.v,is not on the north edge)
	$(call expect_failure,pin-order,$(PYTHON) $(BAD_INPUTS)/swap_pin_places.py $(PLACED_DEF) $(DEMO_DIR)/bus_out_of_order.def \
	  'wd_tdata[7]' 'wd_tdata[8]' && $(PYTHON) scripts/check_floorplan.py --def $(DEMO_DIR)/bus_out_of_order.def \
	  --netlist $(SYNTH_NETLIST),bus wd_tdata is out of bit order)
	$(call expect_failure,gds-layers,$(KLAYOUT_PYTHON) scripts/check_gds_layers.py --gds $(BAD_INPUTS)/above_m7.gds.txt \
	  --lyp $(KLAYOUT_DIR)/asap7.lyp --lyt $(KLAYOUT_DIR)/asap7.lyt --forbidden $(ABOVE_TOP_LAYERS),shapes on M8)
	$(call expect_failure,scan-shift,$(PYTHON) scripts/scan_chains.py --netlist $(BAD_INPUTS)/scan_enable_tied_low.v \
	  --map $(DEMO_DIR)/scan_chain_map.sv --models $(DEMO_DIR)/cells.v --spare-prefix $(SPARE_PREFIX) -- $(SLOW_LIBS) && \
	  $(call simulate_netlist,scan_shift_tb,$(DEMO_DIR)/scan_chain_map.sv $(DEMO_DIR)/cells.v \
	  $(BAD_INPUTS)/scan_enable_tied_low.v scripts/scan_shift_tb.sv),chains do not return the pattern)
	$(call expect_failure,sram-gates,sed -f $(BAD_INPUTS)/netlist_sram_gate_open.sed $(FINAL_NETLIST) > $(DEMO_DIR)/sram_gate_open.v && \
	  $(PYTHON) scripts/check_sram_gates.py --netlist $(DEMO_DIR)/sram_gate_open.v --module $(DESIGN) \
	  --macro fakeram_256x64 --scan-enable scan_en --count $(SRAM_COUNT),is enabled by 1.b1)
	$(call expect_failure,scan-off-chain,$(PYTHON) scripts/scan_chains.py --netlist $(BAD_INPUTS)/flop_off_chain.v \
	  --map $(DEMO_DIR)/off_chain_map.sv --spare-prefix $(SPARE_PREFIX) -- $(SLOW_LIBS),FAIL 1 scan flops on no chain)
	$(call expect_failure,reset-x,$(call simulate_rtl,reset_x_tb,$(BAD_INPUTS)/reset_unknown_irq.sv scripts/reset_x_tb.sv),outputs open or unknown)
	$(call expect_failure,handoff-abstract,$(PYTHON) scripts/check_abstract.py --lef $(BAD_INPUTS)/crowded_block.lef \
	  --def $(BAD_BLOCK) --macro crowded_block --tech-lef $(TECH_LEF) --top-layer $(ABSTRACT_TOP_LAYER) \
	  --forbidden $(ABOVE_TOP_LAYERS),the LEF no obstruction there)
	$(call expect_failure,handoff-abstract-pin-order,$(PYTHON) $(BAD_INPUTS)/swap_pin_places.py $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(DEMO_DIR)/bus_out_of_order.lef 'wd_tdata[7]' 'wd_tdata[8]' && $(PYTHON) scripts/check_abstract.py \
	  --lef $(DEMO_DIR)/bus_out_of_order.lef --def $(HANDOFF_DEF) --macro $(DESIGN) --tech-lef $(TECH_LEF) \
	  --macro-lefs $(MACRO_LEFS) --top-layer $(ABSTRACT_TOP_LAYER) --forbidden $(ABOVE_TOP_LAYERS),bus wd_tdata is out of bit order)
	$(call expect_failure,handoff-lef-pins,$(PYTHON) $(BAD_INPUTS)/swap_pin_places.py $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(DEMO_DIR)/pins_swapped.lef 'wd_tdata[7]' 'wd_tdata[8]' && $(PYTHON) scripts/compare_lef_pins.py \
	  --lef $(DEMO_DIR)/pins_swapped.lef --against $(RELEASE_PINS) --macro $(DESIGN),lef pins: FAIL)
	$(call expect_failure,handoff-netlist,$(call prove_netlist,$(HANDOFF_NETLIST),$(DEMO_DIR)/equivalence,$(BAD_INPUTS)/and_gate_as_or.sed),netlist: FAIL)
	$(call expect_failure,handoff-sdc,CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SDC=$(BAD_INPUTS)/unmatched_port.sdc \
	  CHECK_LIBS="$(SLOW_LIBS)" LAYOUT_LEFS="$(LAYOUT_LEFS)" $(call run_layout_script,scripts/check_sdc_view.tcl),SDC VIEW FAIL)
	$(call expect_failure,handoff-liberty,$(PYTHON) scripts/compare_timing_model.py --lib $(BAD_INPUTS)/clock_driver_in_model.lib \
	  --flat $(BAD_INPUTS)/clock_driver_in_model.csv --corner SS --sdc $(SDC_FILES) --limit $(MODEL_OPTIMISM_LIMIT_PS) \
	  --pessimism-limit $(MODEL_PESSIMISM_LIMIT_PS),arcs are optimistic)
	$(call expect_failure,handoff-liberty-boundary-wire,$(PYTHON) scripts/compare_timing_model.py \
	  --lib $(BAD_INPUTS)/boundary_wire_in_model.lib --flat $(BAD_INPUTS)/boundary_wire_in_model.csv --corner SS \
	  --sdc $(SDC_FILES) --limit $(MODEL_OPTIMISM_LIMIT_PS) --pessimism-limit $(MODEL_PESSIMISM_LIMIT_PS),hold arcs are optimistic)
	$(call expect_failure,handoff-manifest,$(call check_manifest,$(HANDOFF_DIR),$(BAD_INPUTS)/stale_manifest.txt),manifest: FAIL)
	$(call expect_failure,hold-correlation,$(PYTHON) scripts/hold_correlation.py \
	  --signoff $(BAD_INPUTS)/hold_signoff_slacks.tsv --flow $(BAD_INPUTS)/hold_flow_late_reference.rpt --tolerance 1.0,over the tolerance)
	$(call expect_failure,setup-correlation,$(PYTHON) scripts/hold_correlation.py --check setup \
	  --signoff $(BAD_INPUTS)/setup_signoff_slacks.tsv --flow $(BAD_INPUTS)/setup_flow_pessimistic.rpt \
	  --tolerance $(SETUP_CORRELATION_LIMIT_PS),over the tolerance)
	@echo "every own check fails on its bad input"

# HAND-OFF
# The views of the level's final layout, or of HANDOFF_DB where it is given.
# make handoff and handoff-check at the top make those of the release's
# layouts.
HANDOFF_DB  ?= $(FINAL_DB)
HANDOFF_DEF  = $(HANDOFF_DB:.odb=.def)
HANDOFF_GDS  = $(HANDOFF_DB:.odb=.gds)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func scan_shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v .spef \
                   $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)) \
                 $(HANDOFF_DIR)/stack/derive_stack.py $(HANDOFF_DIR)/stack/$(notdir $(TECH_LEF))

handoff-level: $(HANDOFF_VIEWS)
	@{ echo "hand-off views of $(HANDOFF_DB)"; cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)); } \
	  > $(HANDOFF_DIR)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The abstract must list its pins in the layout's order.
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_DB) scripts/write_layout_views.tcl scripts/check_pin_order.py
	$(call layout,scripts/write_layout_views.tcl,$(HANDOFF_DIR)/lef.log,IN_DB=$(HANDOFF_DB) CHECK_LIBS="$(SLOW_LIBS)" OUT_LEF=$@)
	$(PYTHON) scripts/check_pin_order.py --lef $@ --def $(HANDOFF_DEF) --macro $(DESIGN)

$(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DB) scripts/write_layout_views.tcl
	$(call layout,scripts/write_layout_views.tcl,$(HANDOFF_DIR)/spef.log,IN_DB=$(HANDOFF_DB) CHECK_LIBS="$(SLOW_LIBS)" OUT_SPEF=$@)

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_DB) scripts/export_layout.tcl
	$(call layout,scripts/export_layout.tcl,$(HANDOFF_DIR)/netlist.log,IN_DB=$(HANDOFF_DB) OUT_NETLIST=$@ DROP_PORTS=)

# Each corner's timing model in a session of its own, so that no corner
# lends another its delays.
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_DB) scripts/write_timing_views.tcl scripts/load_layout.tcl $(SDC_FILES)
	$(call layout,scripts/write_timing_views.tcl,$(HANDOFF_DIR)/lib_$*.log,IN_DB=$(HANDOFF_DB) CHECK_SDC=$(FUNC_SDC) \
	  CHECK_CORNER=$* CHECK_LIBS="$(call corner_libs,$*)" LAYOUT_LEFS="$(LAYOUT_LEFS)" LIB_NAME=$(DESIGN)_$* OUT_LIB=$@)

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_DB) scripts/write_timing_views.tcl scripts/load_layout.tcl $(SDC_FILES)
	$(call layout,scripts/write_timing_views.tcl,$(HANDOFF_DIR)/sdc_$*.log,IN_DB=$(HANDOFF_DB) CHECK_SDC=$(call mode_sdc,$*) \
	  CHECK_CORNER=SS CHECK_LIBS="$(SLOW_LIBS)" LAYOUT_LEFS="$(LAYOUT_LEFS)" OUT_SDC=$@)

$(HANDOFF_DIR)/stack/derive_stack.py: flow/derive_stack.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/stack/$(notdir $(TECH_LEF)): $(TECH_LEF)
	@mkdir -p $(@D)
	cp $< $@

# HAND-OFF CHECKS
# Each view against the layout that it came from. The checks read the views
# and the database and have no prerequisites of their own, so that no check
# can rebuild a layout stage. handoff-check-level builds the views first and checks
# the manifest last, to show that no check changed a view.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_EQUIVALENCE_DIR := $(HANDOFF_CHECK_DIR)/equivalence
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v
HANDOFF_SPEF := $(HANDOFF_DIR)/$(DESIGN).spef
ABSTRACT_TOP_LAYER := M7
# The model may be pessimistic by a few picoseconds where its writer takes a
# wider margin than the flat timer; it may never be optimistic by more than
# the first figure.
MODEL_OPTIMISM_LIMIT_PS   := 2
MODEL_PESSIMISM_LIMIT_PS  := 10
HANDOFF_LIBERTY_CHECKS := $(HANDOFF_CORNERS:%=handoff-check-liberty-%)
HANDOFF_SDC_CHECKS     := $(HANDOFF_MODES:%=handoff-check-sdc-%)
HANDOFF_CHECKS := handoff-check-abstract handoff-check-lef-pins handoff-check-netlist $(HANDOFF_SDC_CHECKS) $(HANDOFF_LIBERTY_CHECKS)

.PHONY: handoff-check-level handoff-check-manifest handoff-equivalence handoff-equivalence-through $(HANDOFF_CHECKS)

handoff-check-level: handoff-level
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@rm -f $(HANDOFF_CHECK_DIR)/*.pass
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(HANDOFF_CHECKS) || true
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-manifest || true
	@echo "HAND-OFF CHECKS on $(HANDOFF_DIR), views of $(HANDOFF_DB)"; status=0; \
	for check in $(HANDOFF_CHECKS) handoff-check-manifest; do \
	  if [ -f $(HANDOFF_CHECK_DIR)/$$check.pass ]; then \
	    printf '%-30s PASS\n' $$check; \
	  else \
	    printf '%-30s FAIL, see %s\n' $$check $(HANDOFF_CHECK_DIR)/$$check.log; status=1; \
	  fi; \
	done; exit $$status

# LEF ABSTRACT
handoff-check-abstract:
	@$(call show_run,$(PYTHON) scripts/check_abstract.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --def $(HANDOFF_DEF) \
	  --macro $(DESIGN) --tech-lef $(TECH_LEF) --macro-lefs $(MACRO_LEFS) --top-layer $(ABSTRACT_TOP_LAYER) \
	  --forbidden $(ABOVE_TOP_LAYERS),$(HANDOFF_CHECK_DIR)/$@.log)
	@touch $(HANDOFF_CHECK_DIR)/$@.pass

# PINS OF RELEASE 1.2
# Every grade and revision keeps release 1.2's pins, shapes and pin order,
# so that chip integration can place any of them. The table was written
# from release 1.2's abstract by the same script.
RELEASE_PINS := tests/cases/release_1_2_pins.tsv

handoff-check-lef-pins:
	@$(call show_run,$(PYTHON) scripts/compare_lef_pins.py --lef $(HANDOFF_DIR)/$(DESIGN).lef --against $(RELEASE_PINS) \
	  --macro $(DESIGN),$(HANDOFF_CHECK_DIR)/$@.log)
	@touch $(HANDOFF_CHECK_DIR)/$@.pass

# NETLIST
# The proof of make equivalence, on a copy of the hand-off netlist without
# the scan outputs and with scan_en held low. The checker works in the build
# folder, so a make of its own runs it with BUILD at the check's folder.
# $(call prove_netlist,NETLIST,FOLDER[,SED SCRIPT]) proves the copy in
# FOLDER, edited first by the sed script where one is given. The copy has no
# unused spare cells.
# A metal-only change's netlist is the release's with spares wired in, and
# the checker cannot reach it from the patched RTL through the release's
# synthesis. PROVE_THROUGH names the resynthesized netlist of the patched
# RTL: that is proved equal to the RTL with its own synthesis' hints, and
# the copy equal to it.
CHECK_SYNTH_DIR ?= $(SYNTH_DIR)
PROVE_THROUGH   ?=
prove_netlist = mkdir -p $(2)/net $(2)/synth $(2)/gold && rm -rf $(2)/synth/hints && \
                cp -r $(if $(PROVE_THROUGH),$(dir $(PROVE_THROUGH))hints,$(CHECK_SYNTH_DIR)/hints) $(2)/synth/hints && \
                $(PYTHON) scripts/drop_netlist_ports.py --netlist $(1) --module $(DESIGN) --ports $(SCAN_OUTPUTS) \
                  --spare-prefix $(SPARE_PREFIX) --out $(2)/net/$(DESIGN).v $(if $(3),&& sed -i -f $(3) $(2)/net/$(DESIGN).v) && \
                $(if $(PROVE_THROUGH),$(PYTHON) scripts/drop_netlist_ports.py --netlist $(PROVE_THROUGH) --module $(DESIGN) \
                  --ports $(SCAN_OUTPUTS) --spare-prefix $(SPARE_PREFIX) --out $(2)/gold/$(DESIGN).v &&) \
                if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BUILD=$(2) RTL_FILES="$(CHECK_RTL_FILES)" \
                  $(if $(PROVE_THROUGH),handoff-equivalence-through,handoff-equivalence); then \
                  echo "netlist: PASS, $(2)/net/$(DESIGN).v, a copy of $(1), equals the RTL with scan_en low"; \
                else \
                  echo "netlist: FAIL, $(2)/net/$(DESIGN).v, a copy of $(1), is not proved equal to the RTL"; false; \
                fi

handoff-check-netlist:
	@$(call show_run,$(call prove_netlist,$(HANDOFF_NETLIST),$(HANDOFF_EQUIVALENCE_DIR)),$(HANDOFF_CHECK_DIR)/$@.log)
	@touch $(HANDOFF_CHECK_DIR)/$@.pass

handoff-equivalence:
	$(call equivalence_reference)
	$(call equivalence,$(BUILD)/net/$(DESIGN).v)

handoff-equivalence-through:
	$(call equivalence_reference)
	$(call equivalence,$(BUILD)/gold/$(DESIGN).v)
	@cp $(EQUIVALENCE_DIR)/eqcheck.log $(EQUIVALENCE_DIR)/synthesis.log
	$(call equivalence_gates,$(BUILD)/gold/$(DESIGN).v,$(BUILD)/net/$(DESIGN).v)

# SDC OF EACH MODE
# A fresh session on the hand-off netlist with the slow Liberty and the
# hand-off parasitics.
$(HANDOFF_SDC_CHECKS): handoff-check-sdc-%:
	@$(call show_run,CHECK_NETLIST=$(HANDOFF_NETLIST) CHECK_SDC=$(HANDOFF_DIR)/$(DESIGN)_$*.sdc SPEF=$(HANDOFF_SPEF) \
	  CHECK_LIBS="$(SLOW_LIBS)" LAYOUT_LEFS="$(LAYOUT_LEFS)" $(call run_layout_script,scripts/check_sdc_view.tcl),$(HANDOFF_CHECK_DIR)/$@.log)
	@touch $(HANDOFF_CHECK_DIR)/$@.pass

# LIBERTY OF EACH CORNER
# Flat port timing of the routed database with its parasitics and the
# functional SDC, one corner in a session, against the corner's model.
$(HANDOFF_LIBERTY_CHECKS): handoff-check-liberty-%:
	@$(call show_run,IN_DB=$(HANDOFF_DB) SPEF=$(HANDOFF_SPEF) CHECK_SDC=$(FUNC_SDC) CHECK_CORNER=$* \
	  CHECK_LIBS="$(call corner_libs,$*)" OUT_CSV=$(HANDOFF_CHECK_DIR)/flat_$*.csv \
	  $(call run_layout_script,scripts/port_timing.tcl) && \
	  $(PYTHON) scripts/compare_timing_model.py --lib $(HANDOFF_DIR)/$(DESIGN)_$*.lib --flat $(HANDOFF_CHECK_DIR)/flat_$*.csv \
	  --corner $* --sdc $(SDC_FILES) --limit $(MODEL_OPTIMISM_LIMIT_PS) --pessimism-limit $(MODEL_PESSIMISM_LIMIT_PS) \
	  --out $(HANDOFF_CHECK_DIR)/model_$*.csv,$(HANDOFF_CHECK_DIR)/$@.log)
	@touch $(HANDOFF_CHECK_DIR)/$@.pass

# MANIFEST
# $(call check_manifest,FOLDER,MANIFEST) holds MANIFEST to the views in
# FOLDER: the views that make handoff writes, each with its sha256.
check_manifest = if [ "$$(tail -n +2 $(2) | awk '{print $$2}' | xargs)" != "$(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))" ]; then \
                   echo "manifest: FAIL $(2) does not list exactly the views $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS))"; false; \
                 elif ! tail -n +2 $(2) | (cd $(1) && sha256sum --check --strict -); then \
                   echo "manifest: FAIL a view in $(1) is not the one that $(2) names"; false; \
                 else \
                   echo "manifest: PASS, $(2) holds the sha256 of every view"; \
                 fi

handoff-check-manifest:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call show_run,$(call check_manifest,$(HANDOFF_DIR),$(HANDOFF_DIR)/MANIFEST.txt),$(HANDOFF_CHECK_DIR)/$@.log)
	@touch $(HANDOFF_CHECK_DIR)/$@.pass
