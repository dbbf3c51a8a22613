# ----------------------------------------------------------------------------
# signoff.mk    Sign-off run followed by the project's own checks
# ----------------------------------------------------------------------------

SIGNOFF_OUT    := $(BUILD)/signoff
SIGNOFF_LOGS   := $(BUILD)/signoff_checks
SIGNOFF_STAGE  := 6_final
SIGNOFF_CHECKS := idle-power four-state floorplan-check tmr-count scan-check clock-check

# Every check runs even when an earlier one fails, each with its own log, and
# the target fails at the end if any did. The flow checks are pointed at the
# final database.
signoff: signoff-inputs
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; results=(); \
	if signoff run $(CONFIG) --out $(SIGNOFF_OUT) > $(SIGNOFF_LOGS)/signoff.log 2>&1; then \
	  results+=("$$(printf '%-16s pass  %s' signoff "$$(tail -n 1 $(SIGNOFF_LOGS)/signoff.log)")"); \
	else \
	  failed=$$((failed + 1)); \
	  results+=("$$(printf '%-16s FAIL  %s' signoff "$$(tail -n 1 $(SIGNOFF_LOGS)/signoff.log)")"); \
	fi; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check CHECK_STAGE=$(SIGNOFF_STAGE) > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    results+=("$$(printf '%-16s pass  %s' $$check $(SIGNOFF_LOGS)/$$check.log)"); \
	  else \
	    failed=$$((failed + 1)); \
	    results+=("$$(printf '%-16s FAIL  %s' $$check $(SIGNOFF_LOGS)/$$check.log)"); \
	  fi; \
	done; \
	printf '%s\n' "$${results[@]}"; \
	echo "$$failed of $$(( $(words $(SIGNOFF_CHECKS)) + 1 )) checks failed"; \
	test $$failed -eq 0
