# ----------------------------------------------------------------------------
# bench.mk    Top-level testbench runs under Verilator
# ----------------------------------------------------------------------------

BENCH_WORK    := $(BUILD)/bench
BENCH_JOBS    := 4
BENCH_PERIOD  := 13.333
BENCH_TOP     := riverton_d2d_tb
BENCH_BINARY  := $(BENCH_WORK)/obj/V$(BENCH_TOP)
TEST          ?= workload
ARGS          ?=

# Sources and runs are read from design.json, as signoff reads them.
design_field = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

# The SRAM simulation model stands where signoff puts the macro's model.
BENCH_SOURCES  = $(call design_field,d["files"]) $(wildcard tb/models/*.sv) \
                 $(call design_field,d["bench"]["files"])
BENCH_INCLUDES = $(call design_field,["-I" + p for p in d["inc"] + d["bench"]["inc"]])

VERILATOR_BENCH = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-INITIALDLY -j $(BENCH_JOBS)

.PHONY: bench bench-build bench-run bench-model bench-assertions

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv tests/cases/*.svh)
	mkdir -p $(BENCH_WORK)
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) $(BENCH_INCLUDES) $(BENCH_SOURCES) \
	  -Mdir $(BENCH_WORK)/obj > $(BENCH_WORK)/build.log 2>&1 || (tail -40 $(BENCH_WORK)/build.log; exit 1)

# ----------------------------------------------------------------------------
# Every run of design.json, then one run
# ----------------------------------------------------------------------------

# Each run's log is build/bench/NAME.log; the run passes on a last line of
# BENCH PASS with no failure line.
bench: bench-build
	@python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' \
	  > $(BENCH_WORK)/runs.txt
	@failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(BENCH_WORK)/$$name.log; \
	  begin=$$(date +%s.%N); \
	  $(BENCH_BINARY) $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || \
	     { grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; }; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-28s %-5s %6.2f s  %s\n' "$$name" "$$verdict" "$$seconds" "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done < $(BENCH_WORK)/runs.txt; \
	printf 'total %.2f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" $$failed; \
	test $$failed -eq 0

bench-run: bench-build
	$(BENCH_BINARY) +test=$(TEST) $(ARGS) +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(BENCH_WORK)/$(TEST).log

# ----------------------------------------------------------------------------
# Reference model self-test in loopback
# ----------------------------------------------------------------------------

bench-model:
	mkdir -p $(BENCH_WORK)/model
	$(VERILATOR_BENCH) --top-module reference_model_tb tb/reference_model.sv tb/reference_model_tb.sv \
	  -Mdir $(BENCH_WORK)/model > $(BENCH_WORK)/model/build.log 2>&1 || (tail -40 $(BENCH_WORK)/model/build.log; exit 1)
	$(BENCH_WORK)/model/Vreference_model_tb | tee $(BENCH_WORK)/model/run.log
	test "$$(grep -v '^- ' $(BENCH_WORK)/model/run.log | tail -n 1)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Bench with the bound assertions
# ----------------------------------------------------------------------------

# Sign-off's bench list refuses bind statements, so the assertions on the
# SRAM clock gates and the replay write-back are built here, into a binary
# of their own, and judged on the runs that reach their cases.
ASSERT_WORK   := $(BUILD)/bench_assertions
ASSERT_BINARY := $(ASSERT_WORK)/obj/V$(BENCH_TOP)
ASSERT_RUNS   := workload findings

$(ASSERT_BINARY): design.json tb/riverton_d2d_bind_assertions.sv $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv)
	mkdir -p $(ASSERT_WORK)
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) $(BENCH_INCLUDES) $(BENCH_SOURCES) tb/riverton_d2d_bind_assertions.sv \
	  -Mdir $(ASSERT_WORK)/obj > $(ASSERT_WORK)/build.log 2>&1 || (tail -40 $(ASSERT_WORK)/build.log; exit 1)

bench-assertions: $(ASSERT_BINARY)
	@failed=0; \
	for run in $(ASSERT_RUNS); do \
	  log=$(ASSERT_WORK)/$$run.log; \
	  $(ASSERT_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    printf '%-12s pass\n' $$run; \
	  else \
	    printf '%-12s FAIL  %s\n' $$run $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bench with copy upsets in stopped domains
# ----------------------------------------------------------------------------

# The upsets reach into the design by hierarchical reference, which the
# sign-off bench may not, so they are built into a binary of their own and
# switched on by +upset in the stops run (Design Review, findings R26 and
# R27). The run fails on a failure line, or on a last line other than
# BENCH PASS.
UPSET_WORK   := $(BUILD)/bench_upset
UPSET_BINARY := $(UPSET_WORK)/obj/V$(BENCH_TOP)
UPSET_ARGS   := +test=stops +upset

.PHONY: bench-upset

$(UPSET_BINARY): design.json tests/riverton_d2d_upset.sv $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv)
	mkdir -p $(UPSET_WORK)
	$(VERILATOR_BENCH) --top-module $(BENCH_TOP) $(BENCH_INCLUDES) $(BENCH_SOURCES) tests/riverton_d2d_upset.sv \
	  -Mdir $(UPSET_WORK)/obj > $(UPSET_WORK)/build.log 2>&1 || (tail -40 $(UPSET_WORK)/build.log; exit 1)

bench-upset: $(UPSET_BINARY)
	@log=$(UPSET_WORK)/stops.log; \
	$(UPSET_BINARY) $(UPSET_ARGS) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 < /dev/null; \
	refreshed=$$(grep -c ' repaired by the refresh ' $$log); \
	walked=$$(grep -c ' repaired by its walk ' $$log); \
	slowest=$$(sed -n 's/.* repaired by the refresh after \([0-9]*\) .*/\1/p' $$log | sort -n | tail -n 1); \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	   ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	  printf 'stops +upset pass  %s upsets repaired by the refresh, slowest after %s cycles, %s by a walk\n' \
	    $$refreshed "$${slowest:-0}" $$walked; \
	else \
	  grep 'BENCH FAIL\|%Error\|Assertion failed' $$log | head -n 12; \
	  printf 'stops +upset FAIL  %s\n' $$log; \
	  exit 1; \
	fi
