# Functional ECO of release 1.3 on release 1.2's routed database, record H2.
# No longer part of the build: it ran at commit 17bf39a, whose Makefile
# includes this file.
# The logic patch and its layout on release 1.2's routed database.

HOT ?= $(BUILD)/hot

# ---------------------------------------------------------------------------
# Layout: the patch applied to the grid database, routed, and its GDS
#
# make hot-eco HOT_ECO_FROM=repair starts again at that step from the
# database that the step before it saved (patch scan place grt repair route
# finish), and HOT_ECO_UNTIL=grt in the environment stops the run after that
# step, to judge it before routing. HOT_PATCH names another patch file, such
# as a small one for trials.

HOT_ECO := $(HOT)/eco
HOT_PATCH ?= $(HOT)/diff/patch.json
HOT_ECO_FROM ?=
hot_eco_inputs := $(OUT)/grid/ackagg.odb $(OUT)/grid/ackagg.spef $(HOT_PATCH) $(late_common) \
    $(REPO_DIR)/eco/hot_link.tcl $(REPO_DIR)/eco/hot_link_steps.tcl
hot_eco_outputs := $(addprefix $(HOT_ECO)/ackagg.,odb def v spef) $(HOT_ECO)/report.txt

.PHONY: hot-eco hot-gds

hot-eco: $(HOT_ECO)/ackagg.odb

# The stage runs on 8 threads, whatever THREADS is elsewhere.
$(hot_eco_outputs) $(HOT_ECO)/stamp: override THREADS := 8

$(HOT_ECO)/stamp: $(HOT_PATCH) FORCE
	$(call stamp,$(hot_eco_inputs),THREADS=$(THREADS) HOT_ECO_FROM=$(HOT_ECO_FROM))

$(hot_eco_outputs) &: $(HOT_ECO)/stamp
	HOT_ECO_DIR=$(HOT_ECO) HOT_PATCH=$(HOT_PATCH) HOT_ECO_FROM=$(HOT_ECO_FROM) \
	    $(call run_layout,$(REPO_DIR)/eco/hot_link.tcl,$(HOT_ECO)/ackagg.log)
	@grep '^hot ECO:' $(HOT_ECO)/ackagg.log
	@sed -n '/^stage/,/^$$/p' $(HOT_ECO)/report.txt

hot-gds: $(HOT_ECO)/ackagg.gds

$(HOT_ECO)/gds/stamp: $(HOT_ECO)/ackagg.def FORCE
	$(call stamp,$(HOT_ECO)/ackagg.def $(REPO_DIR)/flow/gds.py,ALLOW_EMPTY=$(GDS_ALLOW_EMPTY))

$(HOT_ECO)/ackagg.gds: $(HOT_ECO)/gds/stamp
	$(KLAYOUT) -zz -r $(REPO_DIR)/flow/gds.py -rd def_file=$(HOT_ECO)/ackagg.def -rd gds_file=$@ \
	    -rd platform=$(PLATFORM_DIR) -rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(HOT_ECO)/gds.log 2>&1 \
	    || { tail -20 $(HOT_ECO)/gds.log; exit 1; }

# ---------------------------------------------------------------------------
# Logic patch: what the ECO must change in the routed netlist to carry the
# fixed synthesis, checked by signatures in the script and then by the
# equivalence check of tools/equivalence.mk, which runs in $(HOT_DIFF)/formal
# on the copies that the script writes there.

HOT_DIFF := $(HOT)/diff
hot_diff_args = --routed $(OUT)/grid/ackagg.v --fixed $(HOT)/synth/ackagg.v --platform $(PLATFORM_DIR) --root $(ROOT)
hot_diff_inputs = $(OUT)/grid/ackagg.v $(OUT)/synth/ackagg.v $(HOT)/synth/ackagg.v $(ROOT)/eco/hot_link_diff.py \
    $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
    $(EQ_SETUP)
hot_diff_outputs := $(addprefix $(HOT_DIFF)/,patch.json report.txt patched.v)

.PHONY: hot-diff hot-diff-bad

hot-diff: $(HOT_DIFF)/patch.json

# The routed and released netlists are read, never rebuilt from here.
$(HOT_DIFF)/stamp: $(HOT)/synth/ackagg.v FORCE
	$(call stamp,$(hot_diff_inputs),)

$(hot_diff_outputs): EQ_DIR = $(HOT_DIFF)/formal

# A patch.json stays only when both checks pass.
$(hot_diff_outputs) &: $(HOT_DIFF)/stamp
	@rm -f $(HOT_DIFF)/patch.json
	python3 $(ROOT)/eco/hot_link_diff.py $(hot_diff_args) --released $(OUT)/synth/ackagg.v --out $(HOT_DIFF) \
	    > $(HOT_DIFF)/diff.log 2>&1 || { grep -E '^(round|FAIL)' $(HOT_DIFF)/diff.log | head -30; \
	    rm -f $(HOT_DIFF)/patch.json; exit 1; }
	@grep -E '^(round|PASS)' $(HOT_DIFF)/diff.log
	$(MAKE) --no-print-directory EQ_DIR=$(HOT_DIFF)/formal RTL_DIR=$(HOT)/src/rtl $(HOT_DIFF)/formal/in/ref.v
	$(call eq_job,hot,in/fixed.v,in/patched.v,false,)
	$(call eq_run,hot,0) || { python3 $(ROOT)/eco/hot_link_diff.py --out $(HOT_DIFF) \
	    --formal-verdict $(HOT_DIFF)/formal/hot.json; rm -f $(HOT_DIFF)/patch.json; exit 1; }
	python3 $(ROOT)/eco/hot_link_diff.py --out $(HOT_DIFF) --formal-verdict $(HOT_DIFF)/formal/hot.json

# The signature check must fail on the patch with its first rewire dropped.
hot-diff-bad: $(HOT_DIFF)/patch.json
	@python3 $(ROOT)/eco/hot_link_diff.py $(hot_diff_args) --check $(HOT_DIFF)/patch.json --drop-rewire 0 \
	    > $(HOT_DIFF)/bad.log 2>&1; status=$$?; grep -E '^(dropped|FAIL|PASS)' $(HOT_DIFF)/bad.log | head -6; \
	if [ $$status -eq 1 ] && grep -q '^FAIL' $(HOT_DIFF)/bad.log; then \
	    echo "PASS hot-diff-bad: the check fails on the patch without one rewire"; \
	else echo "FAIL hot-diff-bad: the check did not fail, see $(HOT_DIFF)/bad.log"; exit 1; fi
