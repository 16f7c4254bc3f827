# Four-state simulation of the testbench with the team's simulator (Poppy)
POPPY ?= poppy

# one four-state run: make sim4 TEST=latency SEED=1
sim4:
	cd $(ROOT) && $(POPPY) sim -f tb/files.f --top ackagg_tb --seed $(SEED) +test=$(TEST) +period_ns=0.941

# every run of the bench, four-state
sim4-all:
	set -e; for t in $(BENCH_TESTS); do $(MAKE) --no-print-directory sim4 TEST=$$t; done

.PHONY: sim4 sim4-all

# Gate-level runs of the final netlist and the reset run of the RTL. Every
# register starts at X, and the netlist runs with -nospecify, so the kit's
# cell models have no delays at all. The simulator settles the clock trees
# before any register output moves, which scan-cells checks.
NETLIST ?= $(BUILD)/ackagg/eco/ackagg.v
SIM_THREADS ?= 4
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_DIR := $(BUILD)/sim/gate
SCAN_DIR := $(BUILD)/sim/scan
RESET_DIR := $(BUILD)/sim/reset
MACRO_MODEL := $(ROOT)/models/fakeregfile_128x64.v
poppy_run = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# cell models
# The kit has models of its RVT cells only, so the LVT and SLVT cells of the
# netlist get renamed copies of them.
$(GATE_DIR)/cells.v: $(wildcard $(KIT_VERILOG)/*.v) $(ROOT)/tools/sim.mk
	@mkdir -p $(@D)
	@test -f $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "FAIL cell models: none in $(KIT_VERILOG)"; exit 1; }
	for flavour in R L SL; do \
	    for file in $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file || exit 1; \
	    done; \
	done > $@.new
	mv $@.new $@

# Each run writes its log and exit code, and the check of both stays out of the echo.
# $(call sim_check,LOG,PASS_LINE): the run must exit 0 and print its PASS line
sim_check = status=$$(cat $(1).status); grep -E '^(chain [0-9]|SE of|PASS|in_ready rose|resets released)|unknown samples|not judged|FAIL|[Ee]rror' $(1) | head -40; \
    if [ "$$status" != 0 ] || ! grep -q '^$(2)' $(1); then echo "FAIL: see $(1)"; exit 1; fi

# $(call sim_refuse,LOG,FAIL_LINE,NAME): the run must fail with its FAIL line
sim_refuse = status=$$(cat $(1).status); grep -E '^(chain [0-9]|PASS)|FAIL|[Ee]rror' $(1) | head -40; \
    if [ "$$status" != 0 ] && grep -q '$(2)' $(1); then echo "PASS $(3): the check fails on the bad input"; \
    else echo "FAIL $(3): the check did not fail as it must, see $(1)"; exit 1; fi

.PHONY: scan-cells scan-chains scan-shift scan-shift-bad reset-x reset-x-rtl reset-x-bad

# flop, lockup latch and clock gate models
scan-cells: $(GATE_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)
	$(poppy_run) -nospecify $(GATE_DIR)/cells.v $(ROOT)/tb/scan_cells_tb.sv --top scan_cells_tb \
	    > $(SCAN_DIR)/cells.log 2>&1; echo $$? > $(SCAN_DIR)/cells.log.status
	@$(call sim_check,$(SCAN_DIR)/cells.log,PASS scan cells)

# chain lengths and polarity, traced in the netlist
$(SCAN_DIR)/scan_chains.svh: $(NETLIST) $(GATE_DIR)/cells.v $(ROOT)/scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 $(ROOT)/scripts/scan_chains.py $(NETLIST) --cells $(GATE_DIR)/cells.v $(MACRO_MODEL) \
	    --svh $@.new > $(SCAN_DIR)/chains.txt 2>&1; echo $$? > $(SCAN_DIR)/chains.txt.status
	@$(call sim_check,$(SCAN_DIR)/chains.txt,PASS scan chains)
	@mv $@.new $@

scan-chains: $(SCAN_DIR)/scan_chains.svh

# shift through all eight chains in the shift mode
scan-shift: scan-cells $(SCAN_DIR)/scan_chains.svh
	$(poppy_run) -nospecify -I $(SCAN_DIR) $(GATE_DIR)/cells.v $(MACRO_MODEL) $(NETLIST) \
	    $(ROOT)/tb/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_DIR)/shift.log 2>&1; echo $$? > $(SCAN_DIR)/shift.log.status
	@$(call sim_check,$(SCAN_DIR)/shift.log,PASS scan shift)

# A copy of the netlist with the SI pins of two flops swapped on one chain.
# The tracer must find flops off the chains, and the shift with the lengths
# of the good netlist must find wrong bits.
scan-shift-bad: $(SCAN_DIR)/scan_chains.svh $(ROOT)/tests/cases/scan_shift_bad_si.py
	@mkdir -p $(SCAN_DIR)/bad
	python3 $(ROOT)/tests/cases/scan_shift_bad_si.py $(NETLIST) $(SCAN_DIR)/bad/ackagg.v
	python3 $(ROOT)/scripts/scan_chains.py $(SCAN_DIR)/bad/ackagg.v --cells $(GATE_DIR)/cells.v $(MACRO_MODEL) \
	    --svh $(SCAN_DIR)/bad/scan_chains.svh > $(SCAN_DIR)/bad/chains.txt 2>&1; echo $$? > $(SCAN_DIR)/bad/chains.txt.status
	@$(call sim_refuse,$(SCAN_DIR)/bad/chains.txt,on no chain,scan-chains on the bad netlist)
	$(poppy_run) -nospecify -I $(SCAN_DIR) $(GATE_DIR)/cells.v $(MACRO_MODEL) $(SCAN_DIR)/bad/ackagg.v \
	    $(ROOT)/tb/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_DIR)/bad/shift.log 2>&1; echo $$? > $(SCAN_DIR)/bad/shift.log.status
	@$(call sim_refuse,$(SCAN_DIR)/bad/shift.log,FAIL scan shift: [0-9]* faults,scan-shift-bad)

# minimum resets, then idle and one CTRL.ENABLE write, on the netlist
reset-x: $(GATE_DIR)/cells.v $(NETLIST)
	@mkdir -p $(RESET_DIR)
	$(poppy_run) -nospecify $(GATE_DIR)/cells.v $(MACRO_MODEL) $(NETLIST) $(ROOT)/tb/reset_x_tb.sv --top reset_x_tb \
	    > $(RESET_DIR)/netlist.log 2>&1; echo $$? > $(RESET_DIR)/netlist.log.status
	@$(call sim_check,$(RESET_DIR)/netlist.log,PASS reset x)

# the same on the RTL
reset_x_rtl = $(MACRO_MODEL) $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(ROOT)/tb/reset_x_tb.sv --top reset_x_tb

reset-x-rtl:
	@mkdir -p $(RESET_DIR)
	$(poppy_run) $(sort $(wildcard $(RTL_DIR)/*.v)) $(reset_x_rtl) > $(RESET_DIR)/rtl.log 2>&1; echo $$? > $(RESET_DIR)/rtl.log.status
	@$(call sim_check,$(RESET_DIR)/rtl.log,PASS reset x)

# A copy of the RTL whose AXI bvalid has no reset must leave s_axi_bvalid unknown.
reset-x-bad: $(ROOT)/tests/cases/reset_x_bad_rtl.py
	python3 $(ROOT)/tests/cases/reset_x_bad_rtl.py $(RTL_DIR) $(RESET_DIR)/bad_rtl
	$(poppy_run) $(RESET_DIR)/bad_rtl/*.v $(reset_x_rtl) > $(RESET_DIR)/bad.log 2>&1; echo $$? > $(RESET_DIR)/bad.log.status
	@$(call sim_refuse,$(RESET_DIR)/bad.log,s_axi_bvalid unknown,reset-x-bad)
