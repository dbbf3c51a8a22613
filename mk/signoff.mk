# ----------------------------------------------------------------------------
# signoff.mk    Sign-off run followed by the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_OUT     := $(BUILD)/signoff
SIGNOFF_LOGS    := $(BUILD)/signoff_checks
SIGNOFF_STAGE   := 6_final
SIGNOFF_THREADS ?= 6
SIGNOFF_ARGS    ?= --record
LANE_NICENESS   := 10

# The project's checks in two lanes. The first builds the netlist bench and
# runs what uses it, the second the flow checks, each at 4 threads, on the
# ECO variant that gives the sign-off files.
SIGNOFF_LANE_1  := idle-power restart-run-netlist four-state
SIGNOFF_LANE_2  := handoff handoff-check floorplan-check tmr-count scan-check clock-check restart-run \
                   bench-upset
SIGNOFF_CHECKS  := $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2)
CHECK_SETTINGS  := CHECK_STAGE=$(SIGNOFF_STAGE) FLOW_VARIANT=$(ECO_VARIANT) FLOW_THREADS=4

# Each check's result is a line in a file of its own
define signoff_lane
	for check in $(1); do \
	  if nice -n $(LANE_NICENESS) $(MAKE) --no-print-directory $$check $(CHECK_SETTINGS) > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    printf '%-20s pass  %s\n' $$check $(SIGNOFF_LOGS)/$$check.log > $(SIGNOFF_LOGS)/$$check.result; \
	  else \
	    printf '%-20s FAIL  %s\n' $$check $(SIGNOFF_LOGS)/$$check.log > $(SIGNOFF_LOGS)/$$check.result; \
	  fi; \
	done
endef

# The sign-off run and both lanes read the same final files and run side by
# side. Every check runs even when another fails, and the target fails at
# the end if any did. The lanes run at a lower priority, since the sign-off
# run's tool time-outs count wall time (see patience in the configuration).
signoff: signoff-inputs
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@(if signoff run $(CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	    > $(SIGNOFF_LOGS)/signoff.log 2>&1; then verdict=pass; else verdict=FAIL; fi; \
	  printf '%-20s %-4s  %s\n' signoff $$verdict "$$(tail -n 1 $(SIGNOFF_LOGS)/signoff.log)" \
	    > $(SIGNOFF_LOGS)/signoff.result) & \
	($(call signoff_lane,$(SIGNOFF_LANE_1))) & \
	($(call signoff_lane,$(SIGNOFF_LANE_2))) & \
	wait
	@cat $(SIGNOFF_LOGS)/signoff.result $(foreach check,$(SIGNOFF_CHECKS),$(SIGNOFF_LOGS)/$(check).result)
	@failed=$$(cat $(SIGNOFF_LOGS)/*.result | grep -c ' FAIL '); \
	results=$$(ls $(SIGNOFF_LOGS)/*.result | wc -l); \
	echo "$$failed of $$(( $(words $(SIGNOFF_CHECKS)) + 1 )) checks failed, $$results results"; \
	test $$failed -eq 0 && test $$results -eq $$(( $(words $(SIGNOFF_CHECKS)) + 1 ))
