SIM_DEFAULT_GOAL := $(.DEFAULT_GOAL)

PYTHON      ?= python3
SIM_BUILD   ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD  ?= 1.142857
SEED        ?= 1
TEST        ?= workload

design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

SIM_RTL     := $(call design_list,d["files"])
SIM_TB      := $(call design_list,d["bench"]["files"])
SIM_MODELS  := tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_L.sv
SIM_SOURCES := $(SIM_RTL) $(SIM_MODELS) $(SIM_TB)
SIM_TOP     := nvme_qex_tb

VERILATOR       ?= verilator
VERILATOR_FLAGS := --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
                   --top-module $(SIM_TOP) -j $(SIM_THREADS) --threads 1
SIM_BINARY      := $(SIM_BUILD)/verilator/V$(SIM_TOP)

# $(call build_bench,FOLDER,SOURCES,LOG) verilates the sources into the folder
# and compiles the bench there, its long processes without optimisation.
BUILD_BENCH := tools/compile_bench.py
build_bench = $(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(1) $(2) > $(3) 2>&1 && \
  $(PYTHON) $(BUILD_BENCH) --folder $(1) --prefix V$(SIM_TOP) --jobs $(SIM_THREADS) >> $(3) 2>&1

POPPY       ?= poppy
POPPY_FLAGS := --timescale 1ns/1ps --top $(SIM_TOP) --threads 1 --build-threads $(SIM_THREADS)

.PHONY: bench bench-one bench-poppy bench-random-start bench-random-starts model-vectors

$(SIM_BINARY): $(SIM_SOURCES) tools/sim.mk $(BUILD_BENCH) design.json
	@mkdir -p $(@D)
	$(call build_bench,$(@D),$(SIM_SOURCES),$(SIM_BUILD)/verilator.log) \
	  || { tail -40 $(SIM_BUILD)/verilator.log; exit 1; }

# Every entry of the bench's plusargs in design.json, one run each, from the
# project root as sign-off runs them. The simulator's report after $finish
# starts with "- " and is not part of the verdict.
bench: $(SIM_BINARY)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_BUILD)/runs.txt
	@status=0; total=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(SIM_BUILD)/$$name.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(SIM_BUILD)/$$name.log; then \
	    printf '%-24s PASS %6.2f s  %s\n' $$name $$seconds "$$(grep -h '^FIGURE' $(SIM_BUILD)/$$name.log | grep -v '^FIGURE cycles ' | tr '\n' ' ')"; \
	  else \
	    printf '%-24s FAIL %6.2f s  %s\n' $$name $$seconds "$$(grep -h -m1 'BENCH FAIL' $(SIM_BUILD)/$$name.log || echo "$$last")"; \
	    status=1; \
	  fi; \
	done < $(SIM_BUILD)/runs.txt; \
	printf 'all runs: %.1f s\n' $$(echo "$$(date +%s.%N) - $$total" | bc); \
	exit $$status

bench-one: $(SIM_BINARY)
	$(SIM_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) | tee $(SIM_BUILD)/$(TEST).log
	@grep -v '^- ' $(SIM_BUILD)/$(TEST).log | tail -1 | grep -qx "BENCH PASS"

# Poppy exits with an error on $error or a failed assertion anywhere in the
# design, which the verdict takes in besides the bench's own last line.
poppy_verdict = status=$$?; cat $(1); \
	  [ $$status -eq 0 ] && grep -v '^- ' $(1) | tail -1 | grep -qx "BENCH PASS"

bench-poppy:
	@mkdir -p $(SIM_BUILD)/poppy
	$(POPPY) sim $(POPPY_FLAGS) --seed $(SEED) $(SIM_SOURCES) +test=$(TEST) +seed=$(SEED) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_BUILD)/poppy/$(TEST).log 2>&1; $(call poppy_verdict,$(SIM_BUILD)/poppy/$(TEST).log)

# $(call simulate_bench,RTL FILES) runs the bench in four states on a copy of
# the RTL, with the models and the bench of the run above; plusargs follow it.
# The bench's own failure ends the run with exit 0, so the caller reads the
# last line as well.
simulate_bench = $(POPPY) sim $(POPPY_FLAGS) --seed $(SEED) $(1) $(SIM_MODELS) $(SIM_TB)

# The bench cannot set the block's state, so a random start state comes from
# the simulator: here the block runs in two states from random flop values,
# checked against a four-state run. START is random:N, 1 (all ones) or 0 (all
# zeros). Gate-level sign-off runs also start from random states and from all
# ones.
START ?= random:$(SEED)

bench-random-start:
	@mkdir -p $(SIM_BUILD)/poppy
	$(POPPY) sim $(POPPY_FLAGS) --seed $(SEED) --two-state=$(START) --two-state-module nvme_qex \
	  $(SIM_SOURCES) +test=$(TEST) +start=random +seed=$(SEED) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_BUILD)/poppy/$(TEST)-random-start.log 2>&1; \
	  $(call poppy_verdict,$(SIM_BUILD)/poppy/$(TEST)-random-start.log)

# Each reset run from every start in RANDOM_STARTS, one run each; a run begins
# with the reset that its test names. A failing run shows its first failure
# and the assertions that fired in the design, with the times of the first
# and the last.
# Seeds 21 and 65 start the core synchronizer and the shadow sweep so that the
# first core reset finds the sweep already marked as in reset and does not
# restart it (with CLEARING set and clear), a branch that only a random start
# reaches. That was found for this simulator and RTL; a change to either can
# move it to other seeds.
RANDOM_STARTS      ?= $(foreach seed,1 2 3 4 5 6 7 8 21 65,random:$(seed)) 1 0
RANDOM_START_TESTS ?= reset_core reset_ctl reset_both

bench-random-starts:
	@mkdir -p $(SIM_BUILD)/poppy
	@status=0; total=$$(date +%s.%N); \
	for start in $(RANDOM_STARTS); do \
	  seed=$${start#random:}; \
	  case $$start in random:*) ;; *) seed=1 ;; esac; \
	  for test in $(RANDOM_START_TESTS); do \
	    name=$$test-$$(echo $$start | tr -d ':'); \
	    log=$(SIM_BUILD)/poppy/$$name.log; \
	    begin=$$(date +%s.%N); \
	    $(POPPY) sim $(POPPY_FLAGS) --seed $$seed --two-state=$$start --two-state-module nvme_qex \
	      $(SIM_SOURCES) +test=$$test +start=random +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    rc=$$?; \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    if [ $$rc -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	      printf '%-22s PASS %6.2f s\n' $$name $$seconds; \
	    else \
	      printf '%-22s FAIL %6.2f s  %s\n' $$name $$seconds \
	        "$$(grep -h -m1 'BENCH FAIL' $$log || grep -h -m1 '^ERROR' $$log || echo "$$last")"; \
	      awk '/^ERROR/ { place = $$2 } \
	           /^ +Time:/ && place != "" { if (!(place in first)) { first[place] = $$2; order[++n] = place } last[place] = $$2; count[place]++; place = "" } \
	           END { for (i = 1; i <= n; i++) printf "    %s fired %d times, from %s to %s ps\n", order[i], count[order[i]], first[order[i]], last[order[i]] }' $$log; \
	      status=1; \
	    fi; \
	  done; \
	done; \
	printf 'all random-start runs: %.1f s\n' $$(echo "$$(date +%s.%N) - $$total" | bc); \
	exit $$status

model-vectors:
	$(PYTHON) model/qex_model.py --out tests/cases

# Including this file leaves the including Makefile's default goal alone.
.DEFAULT_GOAL := $(SIM_DEFAULT_GOAL)
