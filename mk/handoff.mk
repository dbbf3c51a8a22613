# ----------------------------------------------------------------------------
# handoff.mk    Hand-off views read back against flat timing
# ----------------------------------------------------------------------------

HANDOFF_CHECK = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR)

.PHONY: handoff-check handoff-pins

# Each corner: flat timing of the final database with the hand-off SPEF,
# the Liberty and LEF views under a wrapper, then the comparison. Every
# corner is compared before the target fails.
handoff-check:
	status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_CHECK) CHECK_CORNER=$$corner CHECK_STEP=flat \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl && \
	  $(HANDOFF_CHECK) CHECK_CORNER=$$corner CHECK_STEP=views \
	    openroad -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_check.tcl && \
	  $(HANDOFF_CHECK) CHECK_CORNER=$$corner CHECK_STEP=compare tclsh scripts/handoff_check.tcl || status=1; \
	done; \
	exit $$status

# Pin table of the integration notes
handoff-pins:
	tclsh scripts/handoff_pins.tcl $(HANDOFF_DIR)/$(TOP).lef
