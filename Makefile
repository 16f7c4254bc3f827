# Sarawak-ACKAGG build: bench, models, synthesis, layout and sign-off
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
SEED ?= 1
TEST ?= workload
THREADS ?= 8
export ROOT BUILD THREADS

BENCH_TESTS := $(shell python3 -c "import json;print(' '.join(a.split('=')[1].split()[0] for a in json.load(open('design.json'))['bench']['plusargs']))")

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk

# two-state bench in Verilator, as sign-off builds it
VERILATOR ?= verilator
SIM_DIR := $(BUILD)/sim

$(SIM_DIR)/Vackagg_tb: $(shell sed 's|\$$FLOW_HOME|$(FLOW_HOME)|' tb/files.f) tb/files.f
	mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ackagg_tb -j $(THREADS) \
	    -Mdir $(SIM_DIR) -f tb/files.f -o Vackagg_tb > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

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

include tools/eqcheck.mk

# continuous integration: sources, bench and mutants, the flow through global
# placement, equivalence, early sign-off and the floorplan check
CI_ONLY ?= lock,design,bench,coverage,mutants
CI_DIR := $(BUILD)/ci

ci: ci-signoff ci-flow

ci-signoff:
	signoff run signoff/ackagg.toml --only $(CI_ONLY) -j $(THREADS) --out $(CI_DIR)/signoff

ci-flow: place check-floorplan equivalence
	signoff run signoff/ackagg.toml --early $(OUT)/place/ackagg.def -j $(THREADS) --out $(CI_DIR)/early

.PHONY: ci ci-signoff ci-flow

# pin order for the neighbours, generated from the placed design
pin-order: $(OUT)/place/ackagg.def
	python3 scripts/pin_order.py $(OUT)/place/ackagg.def doc/pin_order.rst

.PHONY: pin-order

# feed points of the supply nets at the assumed bump sites, from the final
# layout's M9 straps; bump-sites-check holds the committed copy to the layout
bump-sites: $(OUT)/final/ackagg.def
	python3 scripts/bump_sites.py $(OUT)/final/ackagg.def signoff/ackagg.bumps.toml

bump-sites-check: $(OUT)/final/ackagg.def
	mkdir -p $(BUILD)/checks
	python3 scripts/bump_sites.py $(OUT)/final/ackagg.def $(BUILD)/checks/ackagg.bumps.toml
	cmp $(BUILD)/checks/ackagg.bumps.toml signoff/ackagg.bumps.toml

.PHONY: bump-sites bump-sites-check
