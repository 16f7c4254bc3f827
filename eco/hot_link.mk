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

hot-full: hot-src
	$(MAKE) --no-print-directory grid BUILD=$(HOT_FULL) RTL_DIR=$(HOT)/src/rtl

.PHONY: hot-full
