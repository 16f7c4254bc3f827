# Bus plan of the crossbars and the pass-through, from the routed layout and
# the sign-off's timing of it, and its agreement with the routed database and
# the sign-off

# The cells, nets and positions come from the DEF in a session of the router.
# The slacks come from an OpenROAD session per corner on the sign-off's own
# database, parasitics and constraints, so the plan needs a finished sign-off
# run. BUS_PLAN_TIMED names the folder of timing sessions to use instead of
# running new ones.
BUS_PLAN_DEF ?= $(OUT)/final/ackagg.def
BUS_PLAN_SIGNOFF ?= $(BUILD)/signoff/ackagg
BUS_PLAN_DB ?= $(BUS_PLAN_SIGNOFF)/layout/final.odb
BUS_PLAN_SPEF_slow ?= $(BUS_PLAN_SIGNOFF)/parasitics/SS.spef
BUS_PLAN_SPEF_fast ?= $(BUS_PLAN_SIGNOFF)/parasitics/FF.spef
BUS_PLAN_SDC ?= $(ROOT)/constraints/ackagg_func.sdc
BUS_PLAN_SPEC ?= $(ROOT)/doc/spec.rst
BUS_PLAN_DIR ?= $(OUT)/bus_plan
BUS_PLAN_TIMED ?= $(BUS_PLAN_DIR)
BUS_PLAN_DOC ?= $(ROOT)/doc/bus_plan.rst
BUS_PLAN_RUN ?= $(RUN)
BUS_PLAN_COMMIT ?=
bus_plan_timing = $(BUS_PLAN_TIMED)/slow.tsv $(BUS_PLAN_TIMED)/fast.tsv

# The parasitics are no prerequisite, so that a missing one reaches the
# session, which refuses it; bus_plan.py refuses timing older than its inputs.
$(bus_plan_timing): $(BUS_PLAN_TIMED)/%.tsv: $(BUS_PLAN_DB) $(BUS_PLAN_SDC) $(ROOT)/scripts/bus_plan.tcl
	mkdir -p $(BUS_PLAN_TIMED)
	rm -f $@
	BUS_PLAN_STEP=$* BUS_PLAN_DB=$(BUS_PLAN_DB) BUS_PLAN_SPEF=$(BUS_PLAN_SPEF_$*) BUS_PLAN_SDC=$(BUS_PLAN_SDC) \
	    BUS_PLAN_OUT=$@ $(OPENROAD) -exit -no_splash -threads $(THREADS) $(ROOT)/scripts/bus_plan.tcl \
	    > $(BUS_PLAN_TIMED)/$*.log 2>&1 || { tail -20 $(BUS_PLAN_TIMED)/$*.log; exit 1; }

bus-plan: $(BUS_PLAN_DEF) $(bus_plan_timing)
	mkdir -p $(BUS_PLAN_DIR)
	rm -f $(BUS_PLAN_DIR)/trace.tsv $(BUS_PLAN_DIR)/figures.tsv
	BUS_PLAN_STEP=trace BUS_PLAN_DEF=$(BUS_PLAN_DEF) BUS_PLAN_OUT=$(BUS_PLAN_DIR)/trace.tsv \
	    $(call run_layout,$(ROOT)/scripts/bus_plan.tcl,$(BUS_PLAN_DIR)/trace.log)
	python3 $(ROOT)/scripts/bus_plan.py --def $(BUS_PLAN_DEF) --db $(BUS_PLAN_DB) \
	    --slow-spef $(BUS_PLAN_SPEF_slow) --fast-spef $(BUS_PLAN_SPEF_fast) --spec $(BUS_PLAN_SPEC) \
	    --trace $(BUS_PLAN_DIR)/trace.tsv --slow $(BUS_PLAN_TIMED)/slow.tsv --fast $(BUS_PLAN_TIMED)/fast.tsv \
	    --out $(BUS_PLAN_DOC) --figures $(BUS_PLAN_DIR)/figures.tsv --run '$(BUS_PLAN_RUN)' \
	    $(if $(BUS_PLAN_COMMIT),--commit $(BUS_PLAN_COMMIT))

# The bus plan must refuse a missing SPEF, the placed layout, the final layout
# with its wires taken out and a trace with a broken line. Only the first
# needs timing sessions of its own, and they stop at the missing file.
BUS_PLAN_BAD := $(OUT)/bus_plan_bad
BUS_PLAN_PLACED ?= $(OUT)/place/ackagg.def
bus_plan_bad_check = grep -m1 '^FAIL bus plan' $(BUS_PLAN_BAD)/$(1).log \
    || { echo "bus-plan-bad: no FAIL line for the $(1) case"; tail -5 $(BUS_PLAN_BAD)/$(1).log; exit 1; }
# $(call bus_plan_refused,CASE,SETTINGS)
bus_plan_refused = if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bus-plan $(2) \
    BUS_PLAN_DIR=$(BUS_PLAN_BAD)/$(1) BUS_PLAN_DOC=$(BUS_PLAN_BAD)/$(1).rst > $(BUS_PLAN_BAD)/$(1).log 2>&1; \
    then echo "bus-plan-bad: the $(1) case was accepted"; exit 1; fi; $(call bus_plan_bad_check,$(1))

bus-plan-bad: $(BUS_PLAN_DEF) $(bus_plan_timing)
	rm -rf $(BUS_PLAN_BAD)
	mkdir -p $(BUS_PLAN_BAD)
	@$(call bus_plan_refused,spef,BUS_PLAN_TIMED=$(BUS_PLAN_BAD)/spef BUS_PLAN_SPEF_slow=$(BUS_PLAN_BAD)/missing.spef \
	    BUS_PLAN_SPEF_fast=$(BUS_PLAN_BAD)/missing.spef)
	@$(call bus_plan_refused,placed,BUS_PLAN_DEF=$(BUS_PLAN_PLACED) BUS_PLAN_TIMED=$(BUS_PLAN_TIMED))
	awk '/^ *(\+ ROUTED|NEW) / { if (/;$$/) print "      ;"; next } { print }' $(BUS_PLAN_DEF) > $(BUS_PLAN_BAD)/unrouted.def
	@$(call bus_plan_refused,unrouted,BUS_PLAN_DEF=$(BUS_PLAN_BAD)/unrouted.def BUS_PLAN_TIMED=$(BUS_PLAN_TIMED))
	sed '5s/\t[^\t]*$$//' $(BUS_PLAN_BAD)/unrouted/trace.tsv > $(BUS_PLAN_BAD)/broken.tsv
	@if python3 $(ROOT)/scripts/bus_plan.py --def $(BUS_PLAN_BAD)/unrouted.def --db $(BUS_PLAN_DB) \
	    --slow-spef $(BUS_PLAN_SPEF_slow) --fast-spef $(BUS_PLAN_SPEF_fast) --spec $(BUS_PLAN_SPEC) \
	    --trace $(BUS_PLAN_BAD)/broken.tsv --slow $(BUS_PLAN_TIMED)/slow.tsv --fast $(BUS_PLAN_TIMED)/fast.tsv \
	    --out $(BUS_PLAN_BAD)/broken.rst > $(BUS_PLAN_BAD)/broken.log 2>&1; \
	    then echo "bus-plan-bad: the broken case was accepted"; exit 1; fi; \
	    $(call bus_plan_bad_check,broken)
	rm -f $(BUS_PLAN_BAD)/unrouted.def

# agreement of the plan with the routed database and the sign-off
# The lengths and positions come from the routed database in a session of the
# router. The slacks come from OpenROAD sessions of the check's own on the
# sign-off's layout, parasitics and constraints, which must reproduce the
# sign-off's slacks as well. Run bus-plan first.
BUS_CHECK_DB ?= $(OUT)/final/ackagg.odb
BUS_CHECK_SIGNOFF ?= $(BUILD)/signoff/ackagg
BUS_CHECK_SDC ?= $(ROOT)/constraints/ackagg_func.sdc
BUS_CHECK_DIR ?= $(OUT)/bus_plan_check
bus_check_timing = $(BUS_CHECK_DIR)/slow.timing.tsv $(BUS_CHECK_DIR)/fast.timing.tsv
bus_check_corner = $(if $(filter slow,$(1)),SS,FF)

$(BUS_CHECK_DIR)/%.timing.tsv: $(BUS_PLAN_DIR)/trace.tsv
	mkdir -p $(BUS_CHECK_DIR)
	BUS_CHECK_STEP=$* BUS_PLAN_SESSION=$< BUS_CHECK_DB=$(BUS_CHECK_SIGNOFF)/layout/final.odb \
	    BUS_CHECK_SPEF=$(BUS_CHECK_SIGNOFF)/parasitics/$(call bus_check_corner,$*).spef BUS_CHECK_SDC=$(BUS_CHECK_SDC) \
	    BUS_CHECK_OUT=$@ $(OPENROAD) -exit -no_splash -threads $(THREADS) $(ROOT)/scripts/bus_plan_check.tcl \
	    > $(BUS_CHECK_DIR)/$*.timing.log 2>&1 || { tail -20 $(BUS_CHECK_DIR)/$*.timing.log; exit 1; }

# $(call bus_check,PLAN_DIR,CHECK_DIR,TIMING_DIR)
bus_check = mkdir -p $(2) && BUS_CHECK_STEP=layout BUS_PLAN_SESSION=$(1)/trace.tsv BUS_CHECK_DB=$(BUS_CHECK_DB) \
    BUS_CHECK_OUT=$(2)/layout.tsv $(call run_layout,$(ROOT)/scripts/bus_plan_check.tcl,$(2)/layout.log) && \
    python3 $(ROOT)/scripts/bus_plan_check.py --figures $(1)/figures.tsv --trace $(1)/trace.tsv \
    --layout $(2)/layout.tsv --timing-slow $(3)/slow.timing.tsv --timing-fast $(3)/fast.timing.tsv \
    --signoff-slow $(BUS_CHECK_SIGNOFF)/timing/func/SS/sta.tsv --signoff-fast $(BUS_CHECK_SIGNOFF)/timing/func/FF/sta.tsv

bus-plan-check: $(bus_check_timing)
	$(call bus_check,$(BUS_PLAN_DIR),$(BUS_CHECK_DIR),$(BUS_CHECK_DIR))

# The check must fail on the plan of a DEF copy with one pass-through net made
# 30 um longer, and on one with the return station of bank 3 moved 10 um east.
# Neither touches the netlist, so the timing sessions of the good plan and of
# its check serve.
BUS_CHECK_BAD := $(OUT)/bus_plan_check_bad
# $(call bus_check_refused,CASE,CHANGE,RULE)
bus_check_refused = python3 $(ROOT)/scripts/bus_plan_check.py --damage $(BUS_PLAN_DEF) $(BUS_CHECK_BAD)/$(1).def $(2) && \
    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bus-plan BUS_PLAN_DEF=$(BUS_CHECK_BAD)/$(1).def \
	BUS_PLAN_DIR=$(BUS_CHECK_BAD)/$(1) BUS_PLAN_TIMED=$(BUS_PLAN_TIMED) BUS_PLAN_DOC=$(BUS_CHECK_BAD)/$(1).rst \
	> $(BUS_CHECK_BAD)/$(1).plan.log 2>&1 \
    || { echo "bus-plan-check-bad: no plan for the $(1) case"; tail -5 $(BUS_CHECK_BAD)/$(1).plan.log; exit 1; }; \
    if ( $(call bus_check,$(BUS_CHECK_BAD)/$(1),$(BUS_CHECK_BAD)/$(1),$(BUS_CHECK_DIR)) ) > $(BUS_CHECK_BAD)/$(1).log 2>&1; \
    then echo "bus-plan-check-bad: the $(1) case passed"; exit 1; fi; \
    grep '^FAIL $(3)' $(BUS_CHECK_BAD)/$(1).log | head -3; \
    grep -q '^FAIL $(3)' $(BUS_CHECK_BAD)/$(1).log || { echo "bus-plan-check-bad: the $(1) case failed, but not by $(3)"; \
	tail -5 $(BUS_CHECK_BAD)/$(1).log; exit 1; }; \
    rm -f $(BUS_CHECK_BAD)/$(1).def

bus-plan-check-bad: $(bus_check_timing) $(bus_plan_timing)
	rm -rf $(BUS_CHECK_BAD)
	mkdir -p $(BUS_CHECK_BAD)
	@$(call bus_check_refused,lengthened,--lengthen 'pt_in_flit[0]' 30,length)
	@$(call bus_check_refused,moved,--move 'g_bank[3].u_ack_station.' 10,position)

.PHONY: bus-plan bus-plan-bad bus-plan-check bus-plan-check-bad
