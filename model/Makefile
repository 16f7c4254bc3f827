# Murphi models of the pair protocol and the bank pipeline

MODELS := pair_protocol bank_pipeline
MODEL_BUILD ?= ../build/model
RUMUR ?= rumur
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model clean $(MODELS:%=run-%)
.SECONDARY:

model: $(MODELS:%=run-%)

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: %.m | $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A time-out, a crash or any error fails the run, and so does a log
# without the verifier's clean summary.
$(MODELS:%=run-%): run-%: $(MODEL_BUILD)/%
	@echo "checking $*"
	@timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	  status=$$?; \
	  grep -v '^[[:space:]]*thread\|liveness constraints proved' $(MODEL_BUILD)/$*.log | tail -12; \
	  if [ $$status -eq 124 ]; then echo "$*: time-out after $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "$*: failed with status $$status"; exit 1; fi; \
	  grep -q 'No error found' $(MODEL_BUILD)/$*.log || { echo "$*: no clean summary"; exit 1; }

clean:
	rm -rf $(MODEL_BUILD)
