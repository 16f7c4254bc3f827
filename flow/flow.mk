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
floorplan_inputs := $(OUT)/synth/ackagg.v $(flow_common) $(REPO_DIR)/flow/floorplan.tcl $(REPO_DIR)/flow/pdn.tcl \
    $(REPO_DIR)/flow/pdn_band.tcl $(REPO_DIR)/flow/pdn_bars.tcl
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

# Release 1.3 widens the east region (eco/hot_link.mk); the setting enters the
# stamp only when set.
EAST_REGION_BAND ?=
export EAST_REGION_BAND

$(OUT)/floorplan/stamp: $(OUT)/synth/ackagg.v FORCE
	$(call stamp,$(floorplan_inputs),$(if $(EAST_REGION_BAND),EAST_REGION_BAND=$(EAST_REGION_BAND)))

$(OUT)/place/stamp: $(OUT)/floorplan/ackagg.odb FORCE
	$(call stamp,$(place_inputs),)

# Release 1.3 lowers the state macros' clock taps (eco/hot_link.mk). The
# setting enters the stamp only when set, so release 1.2's stamp stays as it was.
MACRO_TAP_STAGGER ?=
export MACRO_TAP_STAGGER

$(OUT)/cts/stamp: $(OUT)/place/ackagg.odb FORCE
	$(call stamp,$(cts_inputs),$(if $(MACRO_TAP_STAGGER),MACRO_TAP_STAGGER=$(MACRO_TAP_STAGGER)))

$(OUT)/grt/stamp: $(OUT)/cts/ackagg.odb FORCE
	$(call stamp,$(grt_inputs),)

$(OUT)/route/stamp: $(OUT)/grt/ackagg.odb FORCE
	$(call stamp,$(route_inputs),)

$(OUT)/final/stamp: $(OUT)/route/ackagg.odb FORCE
	$(call stamp,$(final_inputs),)

$(OUT)/gds/stamp: $(OUT)/final/ackagg.def FORCE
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

$(OUT)/final/ackagg.odb $(OUT)/final/ackagg.v $(OUT)/final/ackagg.spef &: $(OUT)/final/stamp
	$(call run_layout,$(REPO_DIR)/flow/finish.tcl,$(OUT)/final/ackagg.log)

include $(REPO_DIR)/flow/eco.mk

# Sign-off reads the DEF and GDS under final/. The ECO stage's DEF takes the
# place of the one that the final stage wrote there, and the GDS is streamed
# from it.
$(OUT)/final/ackagg.def: $(OUT)/eco/ackagg.def FORCE
	cmp -s $< $@ || cp $< $@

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
	rm -rf $(OUT)/synth $(OUT)/floorplan $(OUT)/place $(OUT)/cts $(OUT)/grt $(OUT)/route $(OUT)/final $(OUT)/eco $(OUT)/gds

# hand-off views: abstract, timing models and stand-alone constraints of both
# modes at each corner, netlist and parasitics
VIEWS := $(OUT)/views
VIEW_SOURCE ?= $(OUT)/eco
VIEW_SPEF ?= $(VIEW_SOURCE)/ackagg.spef
VIEW_WORK := $(OUT)/views_run
PIN_ORDER_DOC ?= $(REPO_DIR)/doc/pin_order.rst
view_cases := func_slow func_fast shift_slow shift_fast
view_sdcs := $(view_cases:%=$(VIEWS)/ackagg_%.sdc)
view_models := $(view_cases:%=$(VIEWS)/ackagg_%.lib)
view_copies := $(VIEWS)/ackagg.v $(VIEWS)/ackagg.spef
view_design := $(VIEW_SOURCE)/ackagg.odb $(VIEW_SPEF) $(flow_common)
view_env = VIEW_SOURCE=$(VIEW_SOURCE) VIEW_SPEF=$(VIEW_SPEF) VIEWS_DIR=$(VIEWS) VIEW_WORK=$(VIEW_WORK)
# $(call view_case,CASE): the mode and corner of a case such as func_slow
view_case = VIEW_MODE=$(word 1,$(subst _, ,$(1))) VIEW_CORNER=$(word 2,$(subst _, ,$(1)))

.PHONY: views views-check views-check-bad

views: $(VIEWS)/ackagg.lef $(view_models) $(view_sdcs) $(view_copies)

# The port budgets count from the register clock pins that the sign-off's
# procedures pick on the routed design, which differ by corner. Each mode and
# corner gets an SDC with its pins written out, so that it needs nothing else.
$(VIEWS)/ackagg_%.sdc $(VIEW_WORK)/%_resolved.sdc: $(view_design) $(sdc_files) $(REPO_DIR)/scripts/handoff_sdc.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	$(call view_case,$*) $(view_env) HANDOFF_SDC=$(VIEWS)/ackagg_$*.sdc RESOLVED_SDC=$(VIEW_WORK)/$*_resolved.sdc \
	    $(call run_layout,$(REPO_DIR)/scripts/handoff_sdc.tcl,$(VIEW_WORK)/$*_sdc.log)

# Each model is written in a session of its own, from its SDC without the
# port driver, which the model would count into every arc of the clock ports.
$(VIEW_WORK)/%_undriven.sdc: $(VIEWS)/ackagg_%.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS)/ackagg_%.lib: $(VIEW_WORK)/%_undriven.sdc $(view_design) $(REPO_DIR)/flow/views.tcl
	$(call view_case,$*) $(view_env) VIEW_SDC=$< VIEW_LIB=$@ \
	    $(call run_layout,$(REPO_DIR)/flow/views.tcl,$(VIEW_WORK)/$*_model.log)

$(VIEWS)/ackagg.lef: $(view_design) $(REPO_DIR)/flow/views.tcl
	@mkdir -p $(VIEWS) $(VIEW_WORK)
	$(view_env) VIEW_LEF=$@ $(call run_layout,$(REPO_DIR)/flow/views.tcl,$(VIEW_WORK)/abstract.log)

$(VIEWS)/ackagg.v: $(VIEW_SOURCE)/ackagg.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/ackagg.spef: $(VIEW_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# The check runs in parts, each in a session of its own: the abstract against
# the layout and the pin order, then for each case the SDC in a fresh session,
# the block's port slacks and the model's in the same bench. Every part runs,
# and the target fails if any rule failed or a part ended without its verdict.
check_views := $(REPO_DIR)/scripts/check_views.tcl
view_check_abstract = $(view_env) CHECK_STEP=abstract CHECK_DEF=$(VIEW_SOURCE)/ackagg.def PIN_ORDER_DOC=$(PIN_ORDER_DOC) \
    $(OPENROAD) -exit -no_splash $(check_views)
# $(call view_check_step,CASE,STEP)
view_check_step = $(call view_case,$(1)) $(view_env) CHECK_STEP=$(2) \
    $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(check_views)
view_check_logs := $(VIEW_WORK)/check_abstract.log \
    $(foreach case,$(view_cases),$(foreach step,sdc block model,$(VIEW_WORK)/check_$(case)_$(step).log))

views-check: views $(view_cases:%=$(VIEW_WORK)/%_undriven.sdc) $(view_cases:%=$(VIEW_WORK)/%_resolved.sdc)
	@rm -f $(view_check_logs)
	@status=0; \
	$(view_check_abstract) > $(VIEW_WORK)/check_abstract.log 2>&1 || status=1; \
	$(foreach case,$(view_cases),$(foreach step,sdc block model,\
	    $(call view_check_step,$(case),$(step)) > $(VIEW_WORK)/check_$(case)_$(step).log 2>&1 || status=1;)) \
	for log in $(view_check_logs); do \
	    grep -E '^(pass|note|FAIL|views)' $$log; \
	    if ! grep -q '^views .*: every rule passed$$' $$log; then \
	        grep -q '^views ' $$log || { echo "FAIL run: $$log ends without a verdict"; tail -3 $$log; }; status=1; fi; \
	done; \
	exit $$status

# Each bad view must fail its part of the check by the named rules: a LEF with
# pt_out_flit[5] one M4 track (48 nm) north, the functional slow model with
# in_record[0]'s setup arc 40 ps longer, the fast corner's SDC in place of the
# slow one's, and the mode's own SDC, which sources the sign-off's procedures.
VIEW_BAD := $(VIEW_WORK)/bad
# $(call view_must_fail,NAME,COMMAND,RULES)
view_must_fail = $(2) > $(VIEW_BAD)/$(1).log 2>&1; status=$$?; grep -E '^(FAIL|views)' $(VIEW_BAD)/$(1).log | cut -c1-240; \
    if [ $$status -eq 0 ]; then echo "views-check-bad: the $(1) case passed"; exit 1; fi; \
    for rule in $(3); do grep -q "^FAIL $$rule:" $(VIEW_BAD)/$(1).log \
        || { echo "views-check-bad: the $(1) case did not fail by rule $$rule"; exit 1; }; done

views-check-bad: views $(VIEW_WORK)/func_slow_undriven.sdc $(VIEW_WORK)/func_slow_resolved.sdc
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)
	awk '/^  PIN pt_out_flit\[5\]$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 0.048; $$5 += 0.048; pin = 0 } 1' \
	    $(VIEWS)/ackagg.lef > $(VIEW_BAD)/ackagg.lef
	@$(call view_must_fail,lef,CHECK_LEF=$(VIEW_BAD)/ackagg.lef $(view_check_abstract),pin-order pass-through)
	awk 'index($$0, "pin(\"in_record[0]\")") { pin = 1 } pin && /timing_type : setup_rising/ { setup = 1 } \
	    setup && /values\(/ { table = 1 } \
	    table { rest = $$0; line = ""; \
	        while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 40); \
	            rest = substr(rest, RSTART + RLENGTH) } \
	        $$0 = line rest; if (rest ~ /\);/) { table = 0; if (++tables == 2) setup = pin = 0 } } 1' \
	    $(VIEWS)/ackagg_func_slow.lib > $(VIEW_BAD)/ackagg_func_slow.lib
	CHECK_OUT=$(VIEW_BAD) $(call view_check_step,func_slow,block) > $(VIEW_BAD)/block.log 2>&1 \
	    || { tail -5 $(VIEW_BAD)/block.log; exit 1; }
	@$(call view_must_fail,model,CHECK_OUT=$(VIEW_BAD) CHECK_LIB=$(VIEW_BAD)/ackagg_func_slow.lib \
	    $(call view_check_step,func_slow,model),func_slow-arcs)
	@$(call view_must_fail,sdc_corner,CHECK_SDC=$(VIEWS)/ackagg_func_fast.sdc $(call view_check_step,func_slow,sdc),sdc-ports)
	@$(call view_must_fail,sdc_source,CHECK_SDC=$(REPO_DIR)/constraints/ackagg_func.sdc \
	    $(call view_check_step,func_slow,sdc),sdc-alone)
