# SRAM ENABLED SHARES
# A monitor bound to every SRAM wrapper counts the core clock cycles with its
# chip enable high. The workload run is counted whole, which is the window of
# sign-off's power, at the core clock period of each grade.
SRAM_DIR     := $(BUILD)/sram_shares
SRAM_MONITOR := scripts/sram_share_monitor.sv
SRAM_BINARY  := $(SRAM_DIR)/verilator/V$(SIM_TOP)
SRAM_TABLE   := tests/cases/sram_enable_shares.tsv
SRAM_GRADES  := 875 1g
SRAM_LOGS    := $(SRAM_GRADES:%=$(SRAM_DIR)/workload_%.log)

sram_design_875 := design.json
sram_design_1g  := grade_1g/design.json
sram_period = $(shell $(PYTHON) -c 'import json; print(json.load(open("$(sram_design_$(1))"))["clocks"][0]["period_ns"])')

.PHONY: sram-shares sram-shares-table sram-checks-fail

# $(call bench_verdict,BINARY,PLUSARGS,LOG) runs the bench once and judges the
# run as sign-off does: a clean exit, BENCH PASS as the last line of the bench
# (the monitor's lines aside), and no BENCH FAIL, error or failed assertion.
bench_verdict = $(1) $(2) > $(3) 2>&1; status=$$?; \
  last=$$(grep -v -e '^- ' -e '^SRAM SHARE ' $(3) | tail -1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $(3); then \
    echo "bench $(2): PASS"; \
  else \
    echo "bench $(2): FAIL, exit $$status, see $(3)"; \
    grep -m 4 -E 'BENCH FAIL|%Error|Assertion failed' $(3); \
    false; \
  fi

$(SRAM_BINARY): $(SIM_SOURCES) $(SRAM_MONITOR) tools/sim.mk $(BUILD_BENCH) design.json
	@mkdir -p $(@D)
	$(call build_bench,$(@D),$(SIM_SOURCES) $(SRAM_MONITOR),$(SRAM_DIR)/verilator.log) \
	  || { tail -40 $(SRAM_DIR)/verilator.log; exit 1; }

# The log is written beside the stamp, so that a failed run keeps it.
$(SRAM_DIR)/workload_%.pass: $(SRAM_BINARY) $(sram_design_1g)
	@period=$(call sram_period,$*); test -n "$$period" || { echo "no core clock period for grade $*"; exit 1; }; \
	$(call bench_verdict,$(SRAM_BINARY),+test=workload +period_ns=$$period,$(SRAM_DIR)/workload_$*.log)
	@touch $@

sram-shares: $(SRAM_GRADES:%=$(SRAM_DIR)/workload_%.pass) scripts/sram_shares.py
	$(PYTHON) scripts/sram_shares.py --table $(SRAM_TABLE) --log-875 $(SRAM_DIR)/workload_875.log \
	  --log-1g $(SRAM_DIR)/workload_1g.log

# Renews the table after a change of the RTL or the bench that moves a share.
sram-shares-table: $(SRAM_GRADES:%=$(SRAM_DIR)/workload_%.pass) scripts/sram_shares.py
	$(PYTHON) scripts/sram_shares.py --write --table $(SRAM_TABLE) --log-875 $(SRAM_DIR)/workload_875.log \
	  --log-1g $(SRAM_DIR)/workload_1g.log

# SRAM CHECKS ON BAD INPUTS
# A mutant is a copy of rtl/ with one or two files edited by sed scripts,
# and the bench built on the copy. An edit that changes nothing stops it.
SRAM_MUTANT_DIR := $(BUILD)/sram_mutants

# $(call copy_mutant,NAME) starts the mutant's copy of rtl/, and
# $(call edit_mutant,NAME,FILE,SED SCRIPT) edits one file of it.
mutant_rtl  = $(SIM_RTL:rtl/%=$(SRAM_MUTANT_DIR)/$(1)/rtl/%)
copy_mutant = rm -rf $(SRAM_MUTANT_DIR)/$(1) && mkdir -p $(SRAM_MUTANT_DIR)/$(1) && cp -r rtl $(SRAM_MUTANT_DIR)/$(1)/rtl
edit_mutant = sed -i -f $(3) $(SRAM_MUTANT_DIR)/$(1)/rtl/$(2) && \
  { ! cmp -s rtl/$(2) $(SRAM_MUTANT_DIR)/$(1)/rtl/$(2) || { echo "mutant $(1): $(3) changes nothing"; false; }; }

# $(call run_mutant,NAME,FILE,SED SCRIPT) builds the mutant and runs the workload.
run_mutant = $(call copy_mutant,$(1)) && $(call edit_mutant,$(1),$(2),$(3)) && \
  { $(call build_bench,$(SRAM_MUTANT_DIR)/$(1)/verilator,$(call mutant_rtl,$(1)) \
      $(SIM_MODELS) $(SIM_TB),$(SRAM_MUTANT_DIR)/$(1)/verilator.log) \
    || { tail -20 $(SRAM_MUTANT_DIR)/$(1)/verilator.log; false; }; } && \
  $(call bench_verdict,$(SRAM_MUTANT_DIR)/$(1)/verilator/V$(SIM_TOP),+test=workload +period_ns=$(SIM_PERIOD),$(SRAM_MUTANT_DIR)/$(1)/workload.log)

# The stale read takes the shadow's word for the checker one cycle late and
# raises its valid one cycle late too. The checker waits for that valid, so
# only the word is wrong, and only because the wrapper turns it unknown. With
# the wrapper's select taken out the same mutant passes the workload run,
# since the macro model keeps its word behind the gate.
sram-checks-fail: $(SRAM_GRADES:%=$(SRAM_DIR)/workload_%.pass) scripts/sram_shares.py
	$(call expect_failure,sram-gate-open,$(call run_mutant,gate_open,qex_sram.sv,$(BAD_INPUTS)/sram_gate_open.sed),clock_gate_closed)
	$(call expect_failure,sram-stale-read,$(call run_mutant,stale_read,qex_shadow.sv,$(BAD_INPUTS)/sram_stale_read.sed),BENCH FAIL test=workload)
	$(call expect_failure,sram-shares,sed 's/^\(u_cmdtab\.u_table\t\)0/\11/' $(SRAM_TABLE) > $(DEMO_DIR)/sram_wrong_share.tsv && \
	  $(PYTHON) scripts/sram_shares.py --table $(DEMO_DIR)/sram_wrong_share.tsv --log-875 $(SRAM_DIR)/workload_875.log \
	  --log-1g $(SRAM_DIR)/workload_1g.log,FAIL u_cmdtab.u_table at 875 MHz)
	@echo "every SRAM check fails on its bad input"

# STALE READ IN FOUR STATES
# The runs above are two-state, where the wrapper's unknown word takes a
# random value. Here the stale read runs in four states, where it stays
# unknown. With the wrapper's select the workload run fails, because the
# error log's level reads unknown. Without it the workload run passes: only
# 2 of its 912 checker reads meet another access to the same bank in the
# next cycle, and neither changes the word. The ids run has 82 changed words
# and fails on the LBA counters, so that run is held to fail instead. These
# outcomes are those of seed 1.
SRAM_FOUR_STATE_ARGS = +seed=$(SEED) +period_ns=$(SIM_PERIOD)

# $(call run_four_state,NAME,TEST) runs one test of the bench on the mutant's copy.
run_four_state = $(call bench_verdict,$(call simulate_bench,$(call mutant_rtl,$(1))),+test=$(2) $(SRAM_FOUR_STATE_ARGS),$(SRAM_MUTANT_DIR)/$(1)/$(2).log)

.PHONY: sram-checks-four-state

sram-checks-four-state:
	@$(call copy_mutant,stale_read_x) && $(call edit_mutant,stale_read_x,qex_shadow.sv,$(BAD_INPUTS)/sram_stale_read.sed)
	$(call expect_failure,sram-stale-read-x,$(call run_four_state,stale_read_x,workload),BENCH FAIL test=workload)
	@$(call copy_mutant,stale_read_unmasked) && \
	  $(call edit_mutant,stale_read_unmasked,qex_shadow.sv,$(BAD_INPUTS)/sram_stale_read.sed) && \
	  $(call edit_mutant,stale_read_unmasked,qex_sram.sv,$(BAD_INPUTS)/sram_read_unmasked.sed)
	@if { $(call run_four_state,stale_read_unmasked,workload); } > $(DEMO_DIR)/sram-stale-read-unmasked.log 2>&1; then \
	  echo "sram-stale-read-unmasked: passes the workload run, as recorded: $$(grep -m1 'read LBAs judged' $(SRAM_MUTANT_DIR)/stale_read_unmasked/workload.log)"; \
	else \
	  echo "sram-stale-read-unmasked: no longer passes the workload run, see $(DEMO_DIR)/sram-stale-read-unmasked.log"; exit 1; \
	fi
	$(call expect_failure,sram-stale-read-unmasked-ids,$(call run_four_state,stale_read_unmasked,ids),BENCH FAIL test=ids)
	@echo "the stale read fails the bench in four states, with and without the unknown select"
