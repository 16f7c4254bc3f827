# Team tools for the layout flow; flow/flow.mk includes this file.

ifndef tools_mk_included
tools_mk_included := 1
REPO_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
THREADS ?= 8

SYNTH_SCRIPT := $(REPO_DIR)/tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
export SYNTH_EFFORT SYNTH_LEAK_PRICE
export SYNTH_THREADS := $(THREADS)

# $(call run_synth,OUTPUT_DIR)
run_synth = $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) > $(1)/ackagg.log 2>&1 || { tail -20 $(1)/ackagg.log; exit 1; }

# $(call run_layout,SCRIPT,LOG)
run_layout = $(PNR_TOOL) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version
endif
