# SPEED GRADE AT 1 GHZ
# The same RTL laid out again from synthesis at a 1,000 ps core clock. The
# grade runs the main flow and its checks in a make of its own, with its own
# constraints (SDC_PREFIX), flow settings (SPEED_GRADE in flow/settings.tcl),
# design JSON, sign-off configuration and build folder.
GRADE_NAME := nvme_qex_1g
GRADE_TOML := signoff/$(GRADE_NAME).toml
GRADE_DIR  := $(BUILD)/grade_1g

GRADE_VARIABLES = GRADE_LEVEL=1 SPEED_GRADE=1g SIGNOFF_TOML=$(GRADE_TOML) SDC_PREFIX=constraints/$(GRADE_NAME) \
  SYNTH_DIR=$(GRADE_DIR)/synth PNR_DIR=$(GRADE_DIR)/pnr CHECKS_DIR=$(GRADE_DIR)/checks \
  HANDOFF_DIR=$(GRADE_DIR)/handoff ECO_INPUT_DIR=$(GRADE_DIR)/signoff/eco-input \
  SIGNOFF_DIR=$(BUILD)/signoff/$(GRADE_NAME)
export SPEED_GRADE

GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_VARIABLES)

.PHONY: placed-equivalence signoff-1g handoff-1g handoff-check-1g ci-1g

# STAGES
# make grade-TARGET makes TARGET of the main flow for the grade: synth,
# floorplan, pdn, place, cts, route, finish, eco (the final layout with its
# GDS), and the checks and reports that follow a stage.
grade-%:
	@$(GRADE_MAKE) $*

# EQUIVALENCE OF THE PLACED NETLIST
# The placed and stitched netlist, scan outputs off and scan_en low, against
# the RTL that the level names, in a folder of its own.
placed-equivalence: $(PLACE_DB) scripts/export_layout.tcl
	$(call layout,scripts/export_layout.tcl,$(PNR_DIR)/equivalence/export.log,IN_DB=$(PLACE_DB) \
	  OUT_NETLIST=$(PNR_DIR)/equivalence/4_place.v DROP_PORTS=)
	@$(call show_run,$(call prove_netlist,$(PNR_DIR)/equivalence/4_place.v,$(PNR_DIR)/equivalence/proof),$(PNR_DIR)/equivalence/proof.log)

# SIGN-OFF, HAND-OFF AND CI
signoff-1g:
	@$(GRADE_MAKE) signoff-level

handoff-1g:
	@$(GRADE_MAKE) handoff-level

# The grade's views and their checks, its abstract's pins against release
# 1.2's among them.
handoff-check-1g:
	@$(GRADE_MAKE) handoff-check-level

# CI runs the grade through global placement: the flow's own checks of the
# placed design (no unconstrained endpoint, no constraint that matches
# nothing, no illegal macro, no unconnected supply), the floorplan check, the
# proof of the placed netlist and sign-off's early run on it.
ci-1g:
	@$(GRADE_MAKE) ci-flow floorplan-check placed-equivalence early

