# ackagg layout flow: synth, floorplan, place, clock tree, route, finish, GDS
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
late_common := $(flow_common) $(REPO_DIR)/flow/stage.tcl $(sdc_files)
cts_inputs := $(OUT)/place/ackagg.odb $(late_common) $(REPO_DIR)/flow/cts.tcl
grt_inputs := $(OUT)/cts/ackagg.odb $(late_common) $(REPO_DIR)/flow/grt.tcl
route_inputs := $(OUT)/grt/ackagg.odb $(OUT)/grt/ackagg.guide $(late_common) $(REPO_DIR)/flow/route.tcl
final_inputs := $(OUT)/route/ackagg.odb $(late_common) $(REPO_DIR)/flow/finish.tcl
gds_inputs := $(OUT)/final/ackagg.def $(REPO_DIR)/flow/gds.py

.PHONY: synth floorplan place cts grt route final gds place-image images check-floorplan clock-report clean-layout FORCE

synth: $(OUT)/synth/ackagg.v
floorplan: $(OUT)/floorplan/ackagg.odb
place: $(OUT)/place/ackagg.odb
cts: $(OUT)/cts/ackagg.odb
grt: $(OUT)/grt/ackagg.odb
route: $(OUT)/route/ackagg.odb
final: $(OUT)/final/ackagg.odb
gds: $(OUT)/final/ackagg.gds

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

$(OUT)/cts/stamp: $(OUT)/place/ackagg.odb FORCE
	$(call stamp,$(cts_inputs),)

$(OUT)/grt/stamp: $(OUT)/cts/ackagg.odb FORCE
	$(call stamp,$(grt_inputs),)

$(OUT)/route/stamp: $(OUT)/grt/ackagg.odb FORCE
	$(call stamp,$(route_inputs),)

$(OUT)/final/stamp: $(OUT)/route/ackagg.odb FORCE
	$(call stamp,$(final_inputs),)

$(OUT)/gds/stamp: $(OUT)/final/ackagg.odb FORCE
	$(call stamp,$(gds_inputs),ALLOW_EMPTY=$(GDS_ALLOW_EMPTY))

$(OUT)/synth/ackagg.v: $(OUT)/synth/stamp
	$(call run_synth,$(OUT)/synth)

$(OUT)/floorplan/ackagg.odb: $(OUT)/floorplan/stamp
	$(call run_layout,$(REPO_DIR)/flow/floorplan.tcl,$(OUT)/floorplan/ackagg.log)

$(OUT)/place/ackagg.odb: $(OUT)/place/stamp
	$(call run_layout,$(REPO_DIR)/flow/place.tcl,$(OUT)/place/ackagg.log)

$(OUT)/cts/ackagg.odb: $(OUT)/cts/stamp
	$(call run_layout,$(REPO_DIR)/flow/cts.tcl,$(OUT)/cts/ackagg.log)

$(OUT)/grt/ackagg.odb $(OUT)/grt/ackagg.guide &: $(OUT)/grt/stamp
	$(call run_layout,$(REPO_DIR)/flow/grt.tcl,$(OUT)/grt/ackagg.log)

$(OUT)/route/ackagg.odb: $(OUT)/route/stamp
	$(call run_layout,$(REPO_DIR)/flow/route.tcl,$(OUT)/route/ackagg.log)

$(OUT)/final/ackagg.odb $(OUT)/final/ackagg.def $(OUT)/final/ackagg.v $(OUT)/final/ackagg.spef &: $(OUT)/final/stamp
	$(call run_layout,$(REPO_DIR)/flow/finish.tcl,$(OUT)/final/ackagg.log)

# The register file has no layout of its own and stays an empty cell.
GDS_ALLOW_EMPTY ?= fakeregfile_.*
KLAYOUT ?= klayout

$(OUT)/final/ackagg.gds: $(OUT)/gds/stamp
	$(KLAYOUT) -zz -r $(REPO_DIR)/flow/gds.py -rd def_file=$(OUT)/final/ackagg.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(OUT)/gds/ackagg.log 2>&1 \
	    || { tail -20 $(OUT)/gds/ackagg.log; exit 1; }

# pictures of a stage (IMAGE_STAGE), from its DEF
images: $(OUT)/final/ackagg.odb $(OUT)/grt/ackagg.odb
	QT_QPA_PLATFORM=offscreen IMAGE_STAGE=final $(OPENROAD) -exit -no_splash $(REPO_DIR)/flow/image.tcl > $(OUT)/final/image.log 2>&1
	$(KLAYOUT) -zz -r $(REPO_DIR)/flow/congestion_image.py -rd def_file=$(OUT)/grt/ackagg.def \
	    -rd report=$(OUT)/grt/congestion.rpt -rd image=$(OUT)/grt/congestion.png > $(OUT)/grt/image.log 2>&1

# clock tree latency and skew at each corner, for the run records
CLOCK_STAGE ?= final
clock-report: $(OUT)/$(CLOCK_STAGE)/ackagg.def
	CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD) -exit -no_splash -threads $(THREADS) $(REPO_DIR)/scripts/clock_report.tcl \
	    > $(OUT)/$(CLOCK_STAGE)/clock_report.txt 2>&1 || { tail -20 $(OUT)/$(CLOCK_STAGE)/clock_report.txt; exit 1; }

# picture of the placed design
place-image: $(OUT)/place/ackagg.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash $(REPO_DIR)/flow/image.tcl > $(OUT)/place/image.log 2>&1

# floorplan and scan targets on the placed design
check-floorplan: $(OUT)/place/ackagg.odb
	CHECK_DEF=$(OUT)/place/ackagg.def $(OPENROAD) -exit -no_splash $(REPO_DIR)/scripts/check_floorplan.tcl

clean-layout:
	rm -rf $(OUT)/synth $(OUT)/floorplan $(OUT)/place $(OUT)/cts $(OUT)/grt $(OUT)/route $(OUT)/final $(OUT)/gds

# hand-off views: abstract, a timing model for each corner, netlist, parasitics, constraints
VIEWS := $(OUT)/views
VIEW_SOURCE ?= $(OUT)/final
VIEW_WORK := $(OUT)/views_run
SDC_PROCS ?= /opt/signoff/sdc.tcl
view_models := $(VIEWS)/ackagg.lef $(VIEWS)/ackagg_slow.lib $(VIEWS)/ackagg_fast.lib
view_copies := $(VIEWS)/ackagg.v $(VIEWS)/ackagg.spef $(VIEWS)/ackagg_func.sdc $(VIEWS)/ackagg_shift.sdc
view_env = VIEW_SOURCE=$(VIEW_SOURCE) VIEWS_DIR=$(VIEWS) VIEW_SDC=$(VIEW_WORK)/ackagg_func_undriven.sdc
view_check = VIEWS_DIR=$(VIEWS) CHECK_DEF=$(VIEW_SOURCE)/ackagg.def $(OPENROAD) -exit -no_splash -threads $(THREADS) \
    $(REPO_DIR)/scripts/check_views.tcl

.PHONY: views views-check views-check-bad

views: $(view_models) $(view_copies)

# Each corner is written in a session of its own. The models take a copy of
# the functional SDC without its port driver, which they would count into
# every arc of the clock ports.
$(view_models) &: $(VIEW_SOURCE)/ackagg.odb $(REPO_DIR)/flow/views.tcl $(flow_common) $(sdc_files)
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $(REPO_DIR)/constraints/ackagg_func.sdc > $(VIEW_WORK)/ackagg_func_undriven.sdc
	VIEW_CORNER=slow $(view_env) $(call run_layout,$(REPO_DIR)/flow/views.tcl,$(VIEW_WORK)/slow.log)
	VIEW_CORNER=fast $(view_env) $(call run_layout,$(REPO_DIR)/flow/views.tcl,$(VIEW_WORK)/fast.log)

$(VIEWS)/ackagg.v $(VIEWS)/ackagg.spef: $(VIEWS)/ackagg.%: $(VIEW_SOURCE)/ackagg.odb
	@mkdir -p $(@D)
	cp $(VIEW_SOURCE)/ackagg.$* $@

# The modes' SDCs source the sign-off command's port budget procedures, which
# goes along with them.
$(VIEWS)/%.sdc: $(REPO_DIR)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
	if grep -q '$(SDC_PROCS)' $<; then cp $(SDC_PROCS) $(@D)/; fi

views-check: views
	$(view_check) > $(VIEW_WORK)/check.log 2>&1 || { grep -E '^(FAIL|views)' $(VIEW_WORK)/check.log; exit 1; }
	@grep -E '^(pass|note|views)' $(VIEW_WORK)/check.log

# A slow model without the port s_axi_arready must fail the check.
views-check-bad: views
	@mkdir -p $(VIEW_WORK)/bad
	awk 'index($$0, "pin(\"s_axi_arready\")") { skip = 1; depth = 0 } \
	    skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth <= 0) skip = 0; next } 1' \
	    $(VIEWS)/ackagg_slow.lib > $(VIEW_WORK)/bad/ackagg_slow.lib
	if CHECK_SLOW_LIB=$(VIEW_WORK)/bad/ackagg_slow.lib $(view_check) > $(VIEW_WORK)/bad/check.log 2>&1; then \
	    echo "views-check-bad: the check passed a model without s_axi_arready"; exit 1; fi
	grep -E '^(FAIL|views)' $(VIEW_WORK)/bad/check.log
