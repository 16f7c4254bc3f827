# Functional ECO of release 1.3 on release 1.2's routed database. The fixed
# RTL and the bench's hot-link phases are patches that apply to copies of
# rtl/, tb/ and models/, so the released sources and databases stay as they
# are. The Makefile includes this file.

HOT := $(BUILD)/hot
HOT_RTL_PATCH := $(ROOT)/eco/hot_link_rtl.patch
HOT_TB_PATCH := $(ROOT)/eco/hot_link_tb.patch
hot_sources := $(sort $(wildcard $(ROOT)/rtl/*.v $(ROOT)/tb/*.sv $(ROOT)/tb/files.f $(ROOT)/models/*.v))

# $(call hot_copy,DIR,PATCHES): rtl/, tb/ and models/ copied to DIR with the
# patches applied, redone when a source or a patch changes in content
define hot_copy
	@mkdir -p $(1)
	@sha256sum $(hot_sources) $(2) | sed 's|  $(ROOT)/|  |' > $(1)/stamp.new
	@if ! cmp -s $(1)/stamp.new $(1)/stamp; then \
	    rm -rf $(1)/rtl $(1)/tb $(1)/models; \
	    cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/models $(1)/; \
	    for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done; \
	    mv $(1)/stamp.new $(1)/stamp; echo "$(1): sources patched"; \
	else rm $(1)/stamp.new; fi
endef

# the fix with its bench, and the released RTL with the bench alone
hot-src:
	$(call hot_copy,$(HOT)/src,$(HOT_RTL_PATCH) $(HOT_TB_PATCH))

hot-base-src:
	$(call hot_copy,$(HOT)/base,$(HOT_TB_PATCH))

# $(call hot_bench,DIR): the two-state bench of a patched copy in Verilator.
# Unoptimised and split into small files it builds in about a minute, where
# the default build takes over half an hour, and runs about half as fast.
HOT_BENCH_FLAGS ?= -CFLAGS -O0 --output-split 3000 --output-split-cfuncs 500
define hot_bench
	@mkdir -p $(1)/sim
	@if [ ! -x $(1)/sim/Vackagg_tb ] || [ $(1)/stamp -nt $(1)/sim/Vackagg_tb ]; then \
	    echo "$(1): bench build"; \
	    cd $(1) && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ackagg_tb -j $(THREADS) \
	        -Mdir $(1)/sim -f tb/files.f -o Vackagg_tb $(HOT_BENCH_FLAGS) > $(1)/sim/build.log 2>&1 || { tail -30 $(1)/sim/build.log; exit 1; }; \
	fi
endef

hot-bench: hot-src
	$(call hot_bench,$(HOT)/src)

hot-base-bench: hot-base-src
	$(call hot_bench,$(HOT)/base)

# one run of either copy: make hot-sim TEST=backpressure SEED=1
hot-sim: hot-bench
	$(HOT)/src/sim/Vackagg_tb +test=$(TEST) +seed=$(SEED) +period_ns=0.941

hot-base-sim: hot-base-bench
	$(HOT)/base/sim/Vackagg_tb +test=$(TEST) +seed=$(SEED) +period_ns=0.941

# the seed runs of tb/seeds.mk on the fixed RTL
hot-seeds: hot-bench
	$(MAKE) --no-print-directory bench-seeds SIM_DIR=$(HOT)/src/sim SEED_DIR=$(HOT)/seeds

.PHONY: hot-src hot-base-src hot-bench hot-base-bench hot-sim hot-base-sim hot-seeds

# The after-release probe (eco/release_probe.patch) on a copy of the fixed
# sources at eight and twelve banks, seeds 1 to HOT_PROBE_SEEDS each, and its
# table. It measures and does not judge latency; a run that does not pass
# fails the target.
HOT_PROBE := $(HOT)/release_probe
HOT_PROBE_SEEDS ?= 12
HOT_PROBE_PATCH := $(ROOT)/eco/release_probe.patch

hot-release-probe:
	$(call hot_copy,$(HOT_PROBE)/src,$(HOT_RTL_PATCH) $(HOT_TB_PATCH) $(HOT_PROBE_PATCH))
	@for banks in 8 12; do \
	    sim=$(HOT_PROBE)/sim$$banks; \
	    if [ ! -x $$sim/Vackagg_tb ] || [ $(HOT_PROBE)/src/stamp -nt $$sim/Vackagg_tb ]; then \
	        echo "$$sim: bench build"; \
	        ( cd $(HOT_PROBE)/src && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ackagg_tb \
	            -j $(THREADS) -Mdir $$sim -f tb/files.f -o Vackagg_tb +define+ACKAGG_NUM_BANKS=$$banks $(HOT_BENCH_FLAGS) ) \
	            > $$sim.log 2>&1 || { tail -30 $$sim.log; exit 1; }; \
	    fi; \
	done
	@rm -rf $(HOT_PROBE)/runs; mkdir -p $(HOT_PROBE)/runs
	@for banks in 8 12; do for seed in $$(seq 1 $(HOT_PROBE_SEEDS)); do echo $$banks $$seed; done; done \
	    | xargs -P $(THREADS) -n 2 sh -c 'timeout 600 $(HOT_PROBE)/sim$$0/Vackagg_tb +test=backpressure +release_probe \
	        +seed=$$1 +period_ns=0.941 > $(HOT_PROBE)/runs/b$$0_s$$1.log 2>&1; true'
	$(ROOT)/scripts/release_probe_table.sh $(HOT_PROBE)/runs

.PHONY: hot-release-probe

# the fixed RTL through the frozen synthesis settings
hot_synth_inputs := $(rtl_files) $(HOT_RTL_PATCH) $(sdc_files) $(SYNTH_SCRIPT) $(ROOT)/tools/tools.mk

hot-synth: $(HOT)/synth/ackagg.v

$(HOT)/synth/stamp: FORCE
	$(call stamp,$(hot_synth_inputs),NUM_BANKS=$(NUM_BANKS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE))

$(HOT)/synth/ackagg.v: $(HOT)/synth/stamp
	$(MAKE) --no-print-directory hot-src
	RTL_DIR=$(HOT)/src/rtl $(call run_synth,$(HOT)/synth)

.PHONY: hot-synth

# Full implementation of the fixed RTL with the frozen flow and the grid ECO,
# the fallback where the functional ECO cannot close timing at the east end
HOT_FULL := $(HOT)/full

# The neighbours are built against release 1.2's pins, so the floorplan takes
# every pin from eco/hot_pins.def, the header and PINS section of release
# 1.2's grid DEF. The pins are moved once, before the placement stage reads
# them; the stamp keeps the database that this gave and the reference.
HOT_PINS := $(ROOT)/eco/hot_pins.def
HOT_PIN_SOURCE ?= $(OUT)/grid/ackagg.def

# Flow settings of release 1.3 alone, which every make of its build must pass.
# Each state macro's clock tap stands 2.16 um (eight rows) below its pins, so
# that the two taps of a column draw from rail pairs of their own. The
# legalizer moved taps by up to 1.2 um, and the gap leaves room for that. The
# east region also takes the southern band back to station B, and the
# floorplan check holds the placed and routed utilization to 61% and 65%,
# since release 1.2's outline now carries twelve-slot east buffers (59.1%
# placed, 62% routed in run H7).
HOT_FLOW_VARS := MACRO_TAP_STAGGER=2.16 EAST_REGION_BAND=1 UTILIZATION_LIMITS='61 65'
hot_full_make = $(MAKE) --no-print-directory BUILD=$(HOT_FULL) RTL_DIR=$(HOT)/src/rtl $(HOT_FLOW_VARS)
hot_full_floorplan := $(HOT_FULL)/ackagg/floorplan/ackagg.odb

hot-floorplan: hot-src $(HOT_PINS)
	$(hot_full_make) floorplan
	@if ! sha256sum -c --status $(HOT_FULL)/pins.stamp 2> /dev/null; then \
	    PIN_FLOORPLAN=$(hot_full_floorplan) PIN_REFERENCE=$(HOT_PINS) \
	        $(call run_layout,$(ROOT)/eco/hot_pins.tcl,$(HOT_FULL)/pins.log); \
	    grep '^hot pins:' $(HOT_FULL)/pins.log; \
	    sha256sum $(hot_full_floorplan) $(HOT_PINS) > $(HOT_FULL)/pins.stamp; \
	fi

# the flow through placement, as CI runs it
hot-place: hot-floorplan
	$(hot_full_make) place

hot-full: hot-floorplan
	$(hot_full_make) grid

# $(call pin_reference,DEF,OUT)
pin_reference = { echo '\# Generated by make hot-pins from the grid DEF of release 1.2; do not edit.'; \
    sed -n '1,/^DIEAREA /p; /^PINS /,/^END PINS/p' $(1); echo 'END DESIGN'; } > $(2)

hot-pins: $(HOT_PIN_SOURCE)
	$(call pin_reference,$(HOT_PIN_SOURCE),$(HOT_PINS))

hot-pins-check: $(HOT_PIN_SOURCE)
	@mkdir -p $(BUILD)/checks
	@$(call pin_reference,$(HOT_PIN_SOURCE),$(BUILD)/checks/hot_pins.def)
	@if cmp $(BUILD)/checks/hot_pins.def $(HOT_PINS); then \
	    echo "PASS hot-pins-check: eco/hot_pins.def holds the pins of $(HOT_PIN_SOURCE)"; \
	else \
	    echo "FAIL hot-pins-check: eco/hot_pins.def differs from the pins of $(HOT_PIN_SOURCE)"; exit 1; \
	fi

.PHONY: hot-floorplan hot-place hot-full hot-pins hot-pins-check

# ---------------------------------------------------------------------------
# Mutants of the fix, one patch each in eco/mutants/ on top of the fixed
# sources. Every mutant gets its own copy and bench, and must fail one of
# HOT_MUTANT_RUNS. The unmutated copy runs first and must pass all of them.
# The fixed sources are patched once into HOT_MUTANTS/fixed, as hot-src does
# for HOT/src, because other targets rewrite HOT/src while a run goes on.
HOT_MUTANTS := $(HOT)/mutants
HOT_MUTANT_SRC := $(HOT_MUTANTS)/fixed
HOT_MUTANT_RUNS ?= backpressure.1 hazard.1 hazard.2 hazard.3 hazard.4 reset_axi.1
HOT_MUTANT_TIMEOUT ?= 300
hot_mutant_names = $(sort $(basename $(notdir $(wildcard $(ROOT)/eco/mutants/*.patch))))

# Copy, patch and bench of $$name in $$dir, with $$patch empty for the
# unmutated copy. The copy is kept while the fixed sources and the patch are
# unchanged, and the stamp is written only once the bench has built.
define hot_mutant_build
{ cat $(HOT_MUTANT_SRC)/stamp; [ -z "$$patch" ] || sha256sum $$patch; echo "$(HOT_BENCH_FLAGS)"; } > $$dir.stamp; \
if [ -x $$dir/sim/Vackagg_tb ] && cmp -s $$dir.stamp $$dir/stamp; then \
    rm $$dir.stamp; \
else \
    rm -rf $$dir; mkdir -p $$dir; \
    cp -r $(HOT_MUTANT_SRC)/rtl $(HOT_MUTANT_SRC)/tb $(HOT_MUTANT_SRC)/models $$dir/; \
    if [ -n "$$patch" ] && ! patch -p1 -F0 -d $$dir < $$patch > $$dir/patch.log 2>&1; then \
        cat $$dir/patch.log; echo "$$name: the mutant does not apply"; false; \
    elif ! ( cd $$dir && $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ackagg_tb -j $(THREADS) \
            -Mdir $$dir/sim -f tb/files.f -o Vackagg_tb $(HOT_BENCH_FLAGS) > $$dir/build.log 2>&1 ); then \
        tail -20 $$dir/build.log; echo "$$name: bench build failed, see $$dir/build.log"; false; \
    else \
        mv $$dir.stamp $$dir/stamp; \
    fi; \
fi
endef

# One run, with the copy as $0 and TEST.SEED as $1 of the shell that xargs
# starts. It passes as a seed run does, and prints its verdict and the first
# failure.
define hot_mutant_run
log=$$0/$$1.log; \
timeout $(HOT_MUTANT_TIMEOUT) $$0/sim/Vackagg_tb +test=$${1%.*} +seed=$${1#*.} +period_ns=0.941 > $$log 2>&1; \
status=$$?; \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then \
    echo "PASS $$1"; \
else \
    echo "FAIL $$1 $$(grep -m1 "BENCH FAIL\|%Error" $$log || echo "exit status $$status, no PASS line")"; \
fi
endef

# runs of one copy, failures first
define hot_mutant_runs
for run in $(HOT_MUTANT_RUNS); do echo $$dir $$run; done \
    | xargs -P $(THREADS) -n 2 sh -c '$(hot_mutant_run)' | sort > $$dir/runs.txt
endef

hot-mutants:
	@test -n "$(hot_mutant_names)" || { echo "FAIL hot-mutants: no mutant in eco/mutants"; exit 1; }
	$(call hot_copy,$(HOT_MUTANT_SRC),$(HOT_RTL_PATCH) $(HOT_TB_PATCH))
	@mkdir -p $(HOT_MUTANTS); \
	name=unmutated; dir=$(HOT_MUTANTS)/$$name; patch=; \
	$(hot_mutant_build) || { echo "FAIL hot-mutants: the unmutated bench does not build"; exit 1; }; \
	$(hot_mutant_runs); \
	cat $$dir/runs.txt; \
	if grep -q "^FAIL" $$dir/runs.txt; then echo "FAIL hot-mutants: the unmutated copy fails, see $$dir"; exit 1; fi; \
	rm -f $(HOT_MUTANTS)/summary.txt; \
	for name in $(hot_mutant_names); do \
	    dir=$(HOT_MUTANTS)/$$name; patch=$(ROOT)/eco/mutants/$$name.patch; \
	    if ! { $(hot_mutant_build); }; then \
	        printf "%-9s %-24s %s\n" BROKEN $$name "the mutant does not apply or its bench does not build" >> $(HOT_MUTANTS)/summary.txt; \
	        continue; \
	    fi; \
	    $(hot_mutant_runs); \
	    sed "s/^/$$name: /" $$dir/runs.txt; \
	    failed=$$(grep "^FAIL" $$dir/runs.txt | cut -d' ' -f2 | paste -sd' '); \
	    if [ -n "$$failed" ]; then \
	        printf "%-9s %-24s failed %s\n" CAUGHT $$name "$$failed" >> $(HOT_MUTANTS)/summary.txt; \
	    else \
	        printf "%-9s %-24s passed %s\n" SURVIVED $$name "$(HOT_MUTANT_RUNS)" >> $(HOT_MUTANTS)/summary.txt; \
	    fi; \
	done; \
	echo; cat $(HOT_MUTANTS)/summary.txt; \
	caught=$$(grep -c "^CAUGHT" $(HOT_MUTANTS)/summary.txt); \
	survived=$$(grep -c "^SURVIVED" $(HOT_MUTANTS)/summary.txt); \
	broken=$$(grep -c "^BROKEN" $(HOT_MUTANTS)/summary.txt); \
	echo "$(words $(hot_mutant_names)) mutants: $$caught caught, $$survived survived, $$broken not built"; \
	[ $$caught -eq $(words $(hot_mutant_names)) ] || { echo "FAIL hot-mutants"; exit 1; }; \
	echo "PASS hot-mutants"

.PHONY: hot-mutants
