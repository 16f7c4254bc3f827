# Sarawak-ACKAGG build: bench, models, synthesis, layout and sign-off
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
SEED ?= 1
TEST ?= workload
THREADS ?= 8
export ROOT BUILD THREADS

BENCH_TESTS := $(shell python3 -c "import json;print(' '.join(a.split('=')[1].split()[0] for a in json.load(open('design.json'))['bench']['plusargs']))")

# Release 1.2 is the grid ECO on release 1.1's routed database: hand-off
# views, own checks and the sign-off read the ECO's layout.
LAYOUT = $(OUT)/grid
VIEW_SOURCE = $(LAYOUT)
HOLD_DB = $(LAYOUT)/ackagg.odb
BUS_PLAN_DEF = $(LAYOUT)/ackagg.def
BUS_CHECK_DB = $(LAYOUT)/ackagg.odb

# Release 1.3 is the fixed RTL for an overloaded link, implemented whole with
# the same flow and grid ECO under build/hot/full (make hot-full). Its own
# checks run in a make of their own whose build folder is that one, with the
# patched sources. RELEASE=1.2 signs off release 1.2 as before.
RELEASE ?= 1.3
ifeq ($(RELEASE),1.2)
SIGNOFF_CONFIG ?= signoff/ackagg_grid.toml
release_layout = gds grid
RELEASE_OUT = $(OUT)
RELEASE_VARS =
RELEASE_CHECKS =
else
SIGNOFF_CONFIG ?= signoff/ackagg_hot.toml
release_layout = gds grid hot-full hot-bench
RELEASE_OUT = $(HOT)/full/ackagg
RELEASE_VARS = BUILD=$(HOT)/full HOT=$(HOT) RTL_DIR=$(HOT)/src/rtl $(HOT_FLOW_VARS) SIM_DIR=$(HOT)/src/sim SIM_SRC=$(HOT)/src \
    SIM_FLAGS='$(HOT_BENCH_FLAGS)' BUS_PLAN_SIGNOFF=$(SIGNOFF_OUT) BUS_CHECK_SIGNOFF=$(SIGNOFF_OUT) \
    SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) HOT_PIN_SOURCE=$(OUT)/grid/ackagg.def
RELEASE_CHECKS = hot-pins-check
endif
SIGNOFF_OUT ?= $(ROOT)/build/signoff/ackagg

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include eco/grid.mk
include eco/hot_link.mk
include scripts/hold.mk

# two-state bench in Verilator, as sign-off builds it
VERILATOR ?= verilator
# SIM_SRC is the folder whose rtl/, tb/ and models/ the bench is built from.
SIM_DIR ?= $(BUILD)/sim
SIM_SRC ?= $(ROOT)
SIM_FLAGS ?=
include tb/seeds.mk

$(SIM_DIR)/Vackagg_tb: $(wildcard $(SIM_SRC)/rtl/*.v $(SIM_SRC)/tb/*.sv $(SIM_SRC)/models/*.v) $(SIM_SRC)/tb/files.f
	mkdir -p $(SIM_DIR)
	cd $(SIM_SRC) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ackagg_tb -j $(THREADS) \
	    -Mdir $(SIM_DIR) -f tb/files.f -o Vackagg_tb $(SIM_FLAGS) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/Vackagg_tb
	$(SIM_DIR)/Vackagg_tb +test=$(TEST) +period_ns=0.941

sim-all: $(SIM_DIR)/Vackagg_tb
	set -e; for t in $(BENCH_TESTS); do echo "== $$t"; $(SIM_DIR)/Vackagg_tb +test=$$t +period_ns=0.941 | tail -3; done

# Murphi models, outside CI
model:
	$(MAKE) -C model MODEL_BUILD=$(BUILD)/model

# documents parse without warnings
docs:
	for f in doc/*.rst tools/README.rst; do python3 -m docutils --halt=warning $$f > /dev/null || exit 1; done

.PHONY: sim sim-all model docs

include tools/equivalence.mk

# continuous integration on release 1.3's RTL, the patched copy: sources,
# bench, coverage and mutants, then the flow through placement with release
# 1.2's pins, the floorplan and scan check, equivalence and the early sign-off
CI_CONFIG := signoff/ackagg_hot.toml
CI_ONLY ?= lock,design,bench,coverage,mutants
CI_DIR := $(BUILD)/ci

ci: ci-signoff ci-flow

ci-signoff: hot-src
	signoff run $(CI_CONFIG) --only $(CI_ONLY) -j $(THREADS) --out $(CI_DIR)/signoff

ci-flow: hot-place
	$(hot_full_make) check-floorplan equivalence
	signoff run $(CI_CONFIG) --early $(HOT_FULL)/ackagg/place/ackagg.def -j $(THREADS) --out $(CI_DIR)/early

.PHONY: ci ci-signoff ci-flow

# pin order for the neighbours, generated from the final layout
pin-order: $(VIEW_SOURCE)/ackagg.def
	python3 scripts/pin_order.py $(VIEW_SOURCE)/ackagg.def $(PIN_ORDER_DOC)

.PHONY: pin-order

# static drop at 16 phases of the bump array on the release's layout, each a
# run of the sign-off's ir check with the release's configuration; fails when
# any phase is over the limit. With SWEEP_WHILE set to a process id, only
# SWEEP_NARROW phases run at a time while that process lives.
SWEEP_DEF ?= $(RELEASE_OUT)/grid/ackagg.def
SWEEP_DIR ?= $(RELEASE_OUT)/sweep
SWEEP_PARALLEL ?= 4
SWEEP_CORES ?= 3
SWEEP_NARROW ?= 1
SWEEP_WHILE ?=
ir-sweep: $(SWEEP_DEF)
	python3 scripts/ir_sweep.py $(SWEEP_DEF) $(SWEEP_DIR) --config $(SIGNOFF_CONFIG) --parallel $(SWEEP_PARALLEL) --cores $(SWEEP_CORES) \
	    $(if $(SWEEP_WHILE),--narrow $(SWEEP_NARROW) --while-running $(SWEEP_WHILE))

# feed points of the supply nets at the assumed bump sites, from the layout's
# M9 straps, with the array at the worst phase of the layout's own sweep;
# bump-sites-check holds the committed copy to both
BUMPS = $(basename $(SIGNOFF_CONFIG)).bumps.toml
bump-sites: $(SWEEP_DEF)
	python3 scripts/bump_sites.py $(SWEEP_DEF) $(BUMPS) --sweep $(SWEEP_DIR)

bump-sites-check: $(SWEEP_DEF)
	@mkdir -p $(BUILD)/checks
	python3 scripts/bump_sites.py $(SWEEP_DEF) $(BUILD)/checks/$(notdir $(BUMPS)) --sweep $(SWEEP_DIR)
	@if cmp -s $(BUILD)/checks/$(notdir $(BUMPS)) $(BUMPS); then \
	    echo "PASS bump-sites-check: $(BUMPS) holds the layout's feed points at the sweep's worst phase"; \
	else \
	    echo "FAIL bump-sites-check: $(BUMPS) differs from the layout's feed points at the sweep's worst phase"; \
	    awk 'FNR == 2 { print FILENAME ": " $$0 }' $(BUMPS) $(BUILD)/checks/$(notdir $(BUMPS)); exit 1; \
	fi

# The sign-off's seeded drc runs on the ECO's GDS, each with its own --out
# (build/drc/seedN), a folder pruned to what drc-windows reads once its run
# has ended; a seed with a report is not run again. DRC_SEEDS defaults to the
# seeds of record D1.
DRC_SEEDS ?= $(shell grep -v '^\#' runs/d1_drc_seeds.txt)
DRC_CORES ?= 4
drc-seeds:
	@mkdir -p $(BUILD)/drc
	@for seed in $(DRC_SEEDS); do \
	    [ -f $(BUILD)/drc/seed$$seed/report.json ] && continue; \
	    echo "drc seed $$seed"; \
	    signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_CORES) --out $(BUILD)/drc/seed$$seed \
	        > $(BUILD)/drc/seed$$seed.log 2>&1; \
	    python3 scripts/drc_windows.py --prune $(BUILD)/drc/seed$$seed || exit 1; \
	done

# Seeds from DRC_SCREEN_SEEDS whose runs hold a window that no run under
# build/drc judged yet; runs that hold none are stopped once their clips are cut
DRC_SCREEN_SEEDS ?= 400-3000
DRC_SCREEN_BUDGET ?= 14
drc-screen:
	python3 scripts/drc_screen.py $(SIGNOFF_CONFIG) $(LAYOUT)/ackagg.def $(BUILD)/drc/windows.tsv $(BUILD)/drc \
	    $(DRC_SCREEN_SEEDS) $(BUILD)/drc/screen.log --budget $(DRC_SCREEN_BUDGET) --cores $(DRC_CORES)

# DRC windows that the runs under DRC_RUNS judged, on the ECO's GDS
DRC_RUNS ?= $(shell ls -d $(BUILD)/drc/seed*/ 2>/dev/null | sort -V)
drc-windows:
	python3 scripts/drc_windows.py $(LAYOUT)/ackagg.def $(BUILD)/drc/windows.tsv $(DRC_RUNS)

# The flow's DRC deck on the windows that no run under DRC_RUNS judged, as a
# stand-in for the sign-off's check there, with control windows that the runs
# judged; the bad case puts an M3 sliver in one window and must fail there.
DRC_REST_DIR ?= $(BUILD)/drc/rest
DRC_REST_PARALLEL ?= 8
DRC_CONTROL ?= 0:0,1:0,11:11,24:1
DRC_BAD_WINDOW ?= 27:1
drc-rest:
	python3 scripts/drc_rest.py $(LAYOUT)/ackagg.gds $(BUILD)/drc/windows.tsv $(DRC_REST_DIR) \
	    --parallel $(DRC_REST_PARALLEL) --control $(DRC_CONTROL) $(DRC_RUNS)

drc-rest-bad:
	@mkdir -p $(BUILD)/drc/rest_bad
	python3 tests/cases/drc_rest_bad.py $(LAYOUT)/ackagg.gds $(BUILD)/drc/rest_bad/bad.gds \
	    $(BUILD)/drc/rest_bad/windows.tsv $(DRC_BAD_WINDOW)
	@log=$(BUILD)/drc/rest_bad/rest.log; python3 scripts/drc_rest.py $(BUILD)/drc/rest_bad/bad.gds \
	    $(BUILD)/drc/rest_bad/windows.tsv $(BUILD)/drc/rest_bad/out $(DRC_RUNS) > $$log 2>&1; status=$$?; \
	grep '^FAIL' $$log | cut -c1-200; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL window $(DRC_BAD_WINDOW): .*M3\.W\.1' $$log; then \
	    echo "drc-rest-bad: the stand-in did not fail on window $(DRC_BAD_WINDOW) by M3.W.1"; exit 1; fi

# picture of M8 and M9 over the west end of the macro band
BAND_AREA ?= 64 86 130 123.39
band-image: $(LAYOUT)/ackagg.def
	BAND_DEF=$(LAYOUT)/ackagg.def BAND_IMAGE=$(LAYOUT)/band_grid.png BAND_AREA="$(BAND_AREA)" QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_splash scripts/band_image.tcl > $(LAYOUT)/band_image.log 2>&1 || { tail -5 $(LAYOUT)/band_image.log; exit 1; }

.PHONY: bump-sites bump-sites-check ir-sweep drc-seeds drc-screen drc-windows drc-rest drc-rest-bad band-image

include scripts/bus_plan.mk

# the project's own targets on the final layout: outline, utilization, SLVT,
# macros, keep-outs, pins, supply layers, chains, and port-register skew
TARGET_DEF ?= $(LAYOUT)/ackagg.def
TARGET_SPEF ?= $(LAYOUT)/ackagg.spef
TARGET_DIR ?= $(OUT)/targets

check-targets: $(TARGET_DEF)
	CHECK_DEF=$(TARGET_DEF) $(OPENROAD) -exit -no_splash -threads $(THREADS) $(ROOT)/scripts/check_floorplan.tcl
	CHECK_DEF=$(TARGET_DEF) CHECK_SPEF=$(TARGET_SPEF) $(OPENROAD) -exit -no_splash -threads $(THREADS) $(ROOT)/scripts/check_port_skew.tcl

# $(call must_fail,CHECK,DEF,RULE): the check exits non-zero with a FAIL line for RULE
must_fail = log=$(TARGET_DIR)/$(notdir $(basename $(2))).log; \
	CHECK_DEF=$(2) CHECK_SPEF=$(TARGET_SPEF) $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	    $(ROOT)/scripts/$(1).tcl > $$log 2>&1; status=$$?; grep '^FAIL' $$log | head -5; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL $(3):' $$log; then echo "$(1) did not fail on $(2) by rule $(3)"; exit 1; fi

check-targets-bad: $(TARGET_DEF)
	@mkdir -p $(TARGET_DIR)
	@$(call must_fail,check_floorplan,$(ROOT)/tests/cases/check_floorplan_bad.def,macros)
	python3 $(ROOT)/tests/cases/check_slvt_bad.py $(TARGET_DEF) $(TARGET_DIR)/slvt_bad.def
	@$(call must_fail,check_floorplan,$(TARGET_DIR)/slvt_bad.def,slvt)
	SOURCE_DEF=$(TARGET_DEF) BAD_DEF=$(TARGET_DIR)/port_skew_bad.def $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	    $(ROOT)/tests/cases/check_port_skew_bad.tcl > $(TARGET_DIR)/port_skew_bad_make.log 2>&1 || { tail -20 $(TARGET_DIR)/port_skew_bad_make.log; exit 1; }
	@$(call must_fail,check_port_skew,$(TARGET_DIR)/port_skew_bad.def,port_skew)

.PHONY: check-targets check-targets-bad

# whole rebuild and sign-off
# From a clean checkout this builds every result: the flow to GDS, the grid
# ECO, pictures, hand-off views and pin order. The sign-off command's whole
# run of the ECO's configuration then starts,
# and the project's own checks run beside it. The bus plan and its checks time
# the routed design as the sign-off does, from its database and parasitics, so
# they start once the sign-off has judged slack. The drop sweep takes about
# 6 GB a phase, so it starts only once the sign-off has ended, and the bump
# check then reads its worst phase. Every check runs even when an earlier one
# fails; the summary lists each, and the target fails if any did.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
CHECKS_DIR := $(BUILD)/checks
OWN_CHECKS := check-floorplan check-targets check-targets-bad $(RELEASE_CHECKS) \
    scan-shift scan-shift-bad reset-x reset-x-rtl reset-x-bad \
    views-check views-check-bad hold-classes hold-classes-bad \
    bench-seeds bench-seeds-bad equivalence equivalence-bad
TIMED_CHECKS := bus-plan bus-plan-bad bus-plan-check bus-plan-check-bad
run_check = if $(MAKE) --no-print-directory $(RELEASE_VARS) $(1) > $(CHECKS_DIR)/$(1).log 2>&1; then echo "PASS  $(1)"; \
    else echo "FAIL  $(1), see $(CHECKS_DIR)/$(1).log"; status=1; fi

# The drop sweep starts once the own checks have ended. Each phase runs the
# sign-off's power and ir checks, about half an hour and up to 9 GB, so one
# phase runs at a time beside the sign-off, whose processes take up to 30 GB,
# and four once it has ended. Should memory still run out, the kernel ends a
# phase first, and the phase runs again.
SIGNOFF_SWEEP_PARALLEL ?= 4
SIGNOFF_SWEEP_NARROW ?= 1

# Release 1.3's own layout and release 1.2's, whose pins it keeps, are built
# side by side, each by a make of its own at THREADS threads; release 1.2's
# output goes to $(BUILD)/release_1.2.log.
release-layouts:
ifeq ($(RELEASE),1.2)
	$(MAKE) --no-print-directory $(release_layout)
else
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory gds grid > $(BUILD)/release_1.2.log 2>&1 & other=$$!; \
	status=0; $(MAKE) --no-print-directory hot-full hot-bench || status=1; \
	if ! wait $$other; then tail -30 $(BUILD)/release_1.2.log; echo "release 1.2's layout failed, see $(BUILD)/release_1.2.log"; status=1; fi; \
	exit $$status
endif

signoff: release-layouts
	$(MAKE) --no-print-directory $(RELEASE_VARS) images views pin-order
	@mkdir -p $(CHECKS_DIR)
	@signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(CHECKS_DIR)/signoff.log 2>&1 & run=$$!; \
	status=0; for check in $(OWN_CHECKS); do $(call run_check,$$check); done; \
	$(MAKE) --no-print-directory $(RELEASE_VARS) ir-sweep SWEEP_PARALLEL=$(SIGNOFF_SWEEP_PARALLEL) \
	    SWEEP_NARROW=$(SIGNOFF_SWEEP_NARROW) SWEEP_WHILE=$$run > $(CHECKS_DIR)/ir-sweep.log 2>&1 & sweep=$$!; \
	while kill -0 $$run 2> /dev/null && ! grep -q -E '^[A-Z]+ +slack ' $(CHECKS_DIR)/signoff.log; do sleep 30; done; \
	for check in $(TIMED_CHECKS); do $(call run_check,$$check); done; \
	wait $$run || status=1; \
	if wait $$sweep; then echo "PASS  ir-sweep"; else echo "FAIL  ir-sweep, see $(CHECKS_DIR)/ir-sweep.log"; status=1; fi; \
	$(call run_check,bump-sites-check); \
	grep -h '^worst ' $(CHECKS_DIR)/ir-sweep.log; \
	cat $(CHECKS_DIR)/signoff.log; \
	exit $$status

.PHONY: signoff release-layouts
