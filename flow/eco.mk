# ackagg ECO stage on the final database: repairs what still misses and
# reroutes the touched nets, or copies the database through unchanged.
#
# flow/flow.mk includes this file. On its own (make -f flow/eco.mk eco
# BUILD=...) it runs on a final stage that was copied in, without the rules
# of the stages before it.

REPO_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(REPO_DIR)/build
DESIGN ?= ackagg
OUT ?= $(BUILD)/$(DESIGN)
NUM_BANKS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include $(REPO_DIR)/tools/tools.mk

export REPO_DIR PLATFORM_DIR NUM_BANKS
export BUILD_DIR := $(OUT)

eco_inputs := $(OUT)/final/ackagg.odb $(OUT)/final/ackagg.spef \
    $(addprefix $(REPO_DIR)/flow/,setup.tcl ackagg.tcl scan.tcl report.tcl stage.tcl eco.tcl) \
    $(REPO_DIR)/constraints/ackagg_func.sdc $(REPO_DIR)/constraints/ackagg_shift.sdc

.PHONY: eco FORCE

eco: $(OUT)/eco/ackagg.odb

# $(call eco_stamp,FILES), as the stages of flow/flow.mk stamp their inputs
define eco_stamp
	@mkdir -p $(@D)
	@{ echo; sha256sum $(1) | sed 's|  $(REPO_DIR)/|  |; s|  $(OUT)/|  |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

$(OUT)/eco/stamp: $(OUT)/final/ackagg.odb FORCE
	$(call eco_stamp,$(eco_inputs))

$(OUT)/eco/ackagg.odb $(OUT)/eco/ackagg.def $(OUT)/eco/ackagg.v $(OUT)/eco/ackagg.spef $(OUT)/eco/report.txt &: $(OUT)/eco/stamp
	$(call run_layout,$(REPO_DIR)/flow/eco.tcl,$(OUT)/eco/ackagg.log)
	@sed -n '/^before/,/^changes\|^nothing/p' $(OUT)/eco/report.txt
