# ----------------------------------------------------------------------------
# Makefile    Build, check and sign off the riverton_d2d block
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
TOP        := riverton_d2d
CONFIG     := signoff/$(TOP).toml
BUILD      := build
THREADS    ?= 8

.PHONY: all ci signoff handoff clean

all: signoff

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: ci-function ci-flow

ci-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci

clean:
	rm -rf $(BUILD)/*
