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

.PHONY: sram-shares sram-shares-table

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

$(SRAM_BINARY): $(SIM_SOURCES) $(SRAM_MONITOR) tools/sim.mk design.json
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D) $(SIM_SOURCES) $(SRAM_MONITOR) > $(SRAM_DIR)/verilator.log 2>&1 \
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
