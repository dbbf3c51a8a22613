# ----------------------------------------------------------------------------
# model.mk    Murphi models of the link protocol
# ----------------------------------------------------------------------------

BUILD          ?= build
MODEL_DIR      := $(BUILD)/model
MODEL_THREADS  := 4
MODEL_TIMEOUT  := 300
MODEL_RUMUR    := rumur --threads $(MODEL_THREADS) --value-type int32_t --pack-state off
MODEL_CC       := cc -O2 -mcx16 -pthread
MODEL_RUNS     := link_messages tracker_transmit tracker_receive

.PHONY: model

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.pass)
	@printf '%-18s %12s %8s\n' run states seconds
	@cat $^

# ----------------------------------------------------------------------------
# Run-time copies
# ----------------------------------------------------------------------------

$(MODEL_DIR)/link_messages.m: model/link_messages.m
	mkdir -p $(@D)
	cp $< $@

# The pipeline model checks one tracker cycle by cycle in each run.
$(MODEL_DIR)/tracker_transmit.m: model/tracker_pipeline.m
	mkdir -p $(@D)
	cp $< $@
	grep -q '^  TRACKER     : TRANSMIT;' $@

$(MODEL_DIR)/tracker_receive.m: model/tracker_pipeline.m
	mkdir -p $(@D)
	sed 's/^  TRACKER     : TRANSMIT;/  TRACKER     : RECEIVE;/' $< > $@
	grep -q '^  TRACKER     : RECEIVE;' $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(MODEL_RUMUR) $< --output $@

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	$(MODEL_CC) $< -o $@

# A run passes only when the verifier exits 0 within the time limit and
# reports no error. A cover that is never hit counts as an error.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.verifier
	@echo "checking $*"
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$*.log; then \
	  sed -n '/error trace for/,$$p' $(MODEL_DIR)/$*.log | grep -v '^[[:space:]]*thread' | tail -60; \
	  echo "$*: FAIL (exit status $$status, log $(MODEL_DIR)/$*.log)"; \
	  exit 1; \
	fi
	@grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in [0-9]+s' $(MODEL_DIR)/$*.log \
	  | awk '{ sub("s[.]$$", "", $$NF); printf "%-18s %12s %8s\n", "$*", $$1, $$NF }' > $@.part
	@test -s $@.part
	@mv $@.part $@
