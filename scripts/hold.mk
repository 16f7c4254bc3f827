# Hold buffers of the final layout by class; the Makefile includes this file
# after flow/flow.mk.

HOLD_DB ?= $(OUT)/final/ackagg.odb
HOLD_DIR ?= $(OUT)/hold
HOLD_TABLE ?= $(HOLD_DIR)/classes.txt

.PHONY: hold-classes hold-classes-bad

hold-classes: $(HOLD_DB)
	@mkdir -p $(dir $(HOLD_TABLE))
	HOLD_DB=$(HOLD_DB) HOLD_TABLE=$(HOLD_TABLE) \
	    $(call run_layout,$(REPO_DIR)/scripts/hold_classes.tcl,$(basename $(HOLD_TABLE)).log)
	@cat $(HOLD_TABLE)

# The counter must refuse a missing database and the placed layout, which
# holds no hold buffers yet, with a FAIL line and a non-zero exit.
HOLD_BAD := $(HOLD_DIR)/bad
HOLD_PLACED ?= $(OUT)/place/ackagg.odb

# $(call hold_refused,CASE,DATABASE)
hold_refused = if HOLD_DB=$(2) HOLD_TABLE=$(HOLD_BAD)/$(1).txt $(PNR_TOOL) -exit -no_splash -threads $(THREADS) \
    $(REPO_DIR)/scripts/hold_classes.tcl > $(HOLD_BAD)/$(1).log 2>&1; \
    then echo "hold-classes-bad: the $(1) case was accepted"; exit 1; fi; \
    grep -m1 '^FAIL hold classes' $(HOLD_BAD)/$(1).log \
    || { echo "hold-classes-bad: no FAIL line for the $(1) case"; tail -5 $(HOLD_BAD)/$(1).log; exit 1; }

hold-classes-bad: $(HOLD_PLACED)
	rm -rf $(HOLD_BAD)
	mkdir -p $(HOLD_BAD)
	@$(call hold_refused,missing,$(HOLD_BAD)/missing.odb)
	@$(call hold_refused,placed,$(HOLD_PLACED))
	@echo "PASS hold-classes-bad: the counter fails on both bad inputs"
