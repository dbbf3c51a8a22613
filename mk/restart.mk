# ----------------------------------------------------------------------------
# restart.mk    Stop, restart and reset runs on RTL and netlist
# ----------------------------------------------------------------------------

RESTART_WORK   := $(BUILD)/restart
RESTART_PERIOD := 13.333
RESTART_ARGS   ?=

# The partner restart and link reset sequences of findings R20 and R21 are
# in cases, and the stop orders of R25 in findings. The random-start run keeps its own +verilator+rand+reset, because a
# run's own arguments are given last and the last one stands.
define RESTART_RUNS
+test=stops
+test=restart
+test=resets
+test=resets +seed=7
+test=reset_hold
+test=reset_minimum +verilator+rand+reset+2 +verilator+seed+5
+test=cases
+test=findings
endef
export RESTART_RUNS

.PHONY: restart-run restart-run-netlist

# ----------------------------------------------------------------------------
# Runs of one binary
# ----------------------------------------------------------------------------

# A run passes when it exits with 0 and its log has BENCH PASS and no
# failure line. $(1) is the binary, $(2) the log folder and $(3) the
# arguments given ahead of each run's own.
define restart_runs
	@mkdir -p $(2); \
	failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(2)/$$name.log; \
	  begin=$$(date +%s.%N); \
	  $(1) $(3) $(RESTART_ARGS) $$args +period_ns=$(RESTART_PERIOD) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && \
	     ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $$log; then \
	    verdict=pass; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf '%-62s %-5s %8.2f s\n' "$$name" "$$verdict" "$$seconds"; \
	done <<< "$$RESTART_RUNS"; \
	printf 'restart run: total %.2f s, %d failed\n' "$$(echo "$$(date +%s.%N) - $$start" | bc)" $$failed; \
	test $$failed -eq 0
endef

# ----------------------------------------------------------------------------
# RTL and final netlist
# ----------------------------------------------------------------------------

restart-run: $(BENCH_BINARY)
	$(call restart_runs,$(BENCH_BINARY),$(RESTART_WORK)/rtl,)

# The netlist bench is the idle power check's. Its toggle counts are
# written to one file in the log folder, so that none lands in the root.
restart-run-netlist: $(POWER_BINARY)
	$(call restart_runs,$(POWER_BINARY),$(RESTART_WORK)/netlist,+verilator+rand+reset+0 +verilator+coverage+file+$(RESTART_WORK)/netlist/toggles.dat)
