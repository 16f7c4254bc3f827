# ackagg layout flow: synth, floorplan, place
#
# Each stage keeps a stamp with the checksums of its inputs and runs again
# only when one of them changes in content, not merely in date.

REPO_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(REPO_DIR)/build
DESIGN := ackagg
OUT := $(BUILD)/$(DESIGN)
NUM_BANKS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad

include $(REPO_DIR)/tools/tools.mk

export REPO_DIR PLATFORM_DIR NUM_BANKS
export BUILD_DIR := $(OUT)
export RTL_DIR := $(REPO_DIR)/rtl
export SDC_FILE := $(REPO_DIR)/constraints/ackagg_func.sdc

rtl_files := $(sort $(wildcard $(RTL_DIR)/*.v))
sdc_files := $(REPO_DIR)/constraints/ackagg_func.sdc $(REPO_DIR)/constraints/ackagg_shift.sdc
flow_common := $(addprefix $(REPO_DIR)/flow/,setup.tcl ackagg.tcl scan.tcl report.tcl)

synth_inputs := $(rtl_files) $(sdc_files) $(SYNTH_SCRIPT) $(REPO_DIR)/tools/tools.mk
floorplan_inputs := $(OUT)/synth/ackagg.v $(flow_common) $(REPO_DIR)/flow/floorplan.tcl $(REPO_DIR)/flow/pdn.tcl
place_inputs := $(OUT)/floorplan/ackagg.odb $(flow_common) $(REPO_DIR)/flow/place.tcl

.PHONY: synth floorplan place place-image check-floorplan clean-layout FORCE

synth: $(OUT)/synth/ackagg.v
floorplan: $(OUT)/floorplan/ackagg.odb
place: $(OUT)/place/ackagg.odb

# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1) | sed 's|  $(REPO_DIR)/|  |; s|  $(OUT)/|  |'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

$(OUT)/synth/stamp: FORCE
	$(call stamp,$(synth_inputs),NUM_BANKS=$(NUM_BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE))

$(OUT)/floorplan/stamp: $(OUT)/synth/ackagg.v FORCE
	$(call stamp,$(floorplan_inputs),)

$(OUT)/place/stamp: $(OUT)/floorplan/ackagg.odb FORCE
	$(call stamp,$(place_inputs),)

$(OUT)/synth/ackagg.v: $(OUT)/synth/stamp
	$(call run_synth,$(OUT)/synth)

$(OUT)/floorplan/ackagg.odb: $(OUT)/floorplan/stamp
	$(call run_layout,$(REPO_DIR)/flow/floorplan.tcl,$(OUT)/floorplan/ackagg.log)

$(OUT)/place/ackagg.odb: $(OUT)/place/stamp
	$(call run_layout,$(REPO_DIR)/flow/place.tcl,$(OUT)/place/ackagg.log)

# picture of the placed design
place-image: $(OUT)/place/ackagg.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(REPO_DIR)/flow/image.tcl > $(OUT)/place/image.log 2>&1

# floorplan and scan targets on the placed design
check-floorplan: $(OUT)/place/ackagg.odb
	CHECK_DEF=$(OUT)/place/ackagg.def $(OPENROAD) -exit -no_splash $(REPO_DIR)/scripts/check_floorplan.tcl

clean-layout:
	rm -rf $(OUT)/synth $(OUT)/floorplan $(OUT)/place
