# Equivalence of the placed netlist with the RTL; include after flow/flow.mk.

ifndef OUT
$(error tools/equivalence.mk needs flow/flow.mk included first)
endif

EQCHECK ?= eqcheck
EQ_DIR := $(OUT)/eqcheck
# The step from the RTL to synthesis took 716 s beside three sign-off runs
# once release 1.3 held each bank's sum of its hot links' entries (run
# H11), and 300 s left 16 compare points undecided.
EQ_BUDGET ?= 1800

# files that set up the check, for stamps elsewhere
EQ_SETUP := $(REPO_DIR)/tools/equivalence.mk $(REPO_DIR)/tools/eqcheck.yaml.in

# libraries, as synthesis reads them
eq_lib_dir = $(PLATFORM_DIR)/lib/NLDM
eq_libs = $(foreach group,SIMPLE AO OA INVBUF,$(foreach vt,LVT SLVT,$(eq_lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
    $(eq_lib_dir)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(eq_lib_dir)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $(eq_lib_dir)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(eq_lib_dir)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(eq_lib_dir)/fakeregfile_128x64.lib

# The proof has two steps, RTL to synthesis and synthesis to placement. A
# single job from the RTL to the placed netlist found no pairing of the
# registers within 13 minutes, while each step takes well under a minute.
eq_inputs := $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/stages/ladder.txt $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/place.v

.PHONY: equivalence equivalence-bad

equivalence: $(eq_inputs)
	$(call eq_job,synth,in/ref.v,in/synth.v,true,'in/stages')
	$(call eq_run,synth,0)
	$(call eq_job,place,in/synth.v,in/place.v,false,)
	$(call eq_run,place,0)

# A copy of the placed netlist with one AND made an OR in bank 3 must be
# found unequal, with exit 1 and a trace. The gate drives a macro pin: a
# fault deeper in a register's logic ended as exit 2 (no answer) instead.
equivalence-bad: $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/synth.v $(EQ_DIR)/in/place.v $(REPO_DIR)/tests/cases/equivalence_bad_gate.py
	python3 $(REPO_DIR)/tests/cases/equivalence_bad_gate.py $(EQ_DIR)/in/place.v $(EQ_DIR)/in/bad.v
	$(call eq_job,bad,in/synth.v,in/bad.v,false,)
	$(call eq_run,bad,1)

# reference
# The RTL ties scan_out low, and the chains drive it only after stitching.
$(EQ_DIR)/in/ref.v: $(rtl_files) $(REPO_DIR)/tools/equivalence.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top $(DESIGN) -G NUM_BANKS=$(NUM_BANKS) $(addprefix --lib ,$(eq_libs)) \
	    --remove-port scan_out --threads $(THREADS) --findings $(EQ_DIR)/in/ref.findings -o $@ $(rtl_files) \
	    > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# synthesis stages
# Synthesis runs again with its stages kept, and gives the same netlist.
$(EQ_DIR)/in/stages/ladder.txt: $(OUT)/synth/ackagg.v $(REPO_DIR)/tools/eqcheck_stages.tcl
	rm -rf $(EQ_DIR)/in/stages $(EQ_DIR)/synth
	@mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) $(REPO_DIR)/tools/eqcheck_stages.tcl $(EQ_DIR)/synth $(EQ_DIR)/in/stages \
	    > $(EQ_DIR)/stages.log 2>&1 || { tail -20 $(EQ_DIR)/stages.log; exit 1; }
	@cmp -s $(EQ_DIR)/synth/ackagg.v $(OUT)/synth/ackagg.v || \
	    echo "eqcheck: the second synthesis differs from $(OUT)/synth/ackagg.v, so the hints may not fit"

# netlists without the scan outputs
$(EQ_DIR)/in/synth.v: $(OUT)/synth/ackagg.v $(REPO_DIR)/tools/eqcheck_ports.py
	@mkdir -p $(@D)
	python3 $(REPO_DIR)/tools/eqcheck_ports.py $< $@ scan_out

$(EQ_DIR)/in/place.v: $(OUT)/place/ackagg.odb $(REPO_DIR)/tools/eqcheck_ports.py
	@mkdir -p $(@D)
	python3 $(REPO_DIR)/tools/eqcheck_ports.py $(OUT)/place/ackagg.v $@ scan_out

# $(call eq_job,NAME,GOLDEN,CANDIDATE,COARSE_CELLS,HINTS)
# eqcheck refuses paths through a symbolic link, so the libraries go in by their real paths.
define eq_job
	@realpath -e $(eq_libs) > $(EQ_DIR)/libs.txt
	@sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(EQ_DIR)/libs.txt | paste -sd, - | sed 's/,/, /g')|" \
	    -e "s|@GOLDEN@|$(2)|; s|@CANDIDATE@|$(3)|; s|@COARSE@|$(4)|; s|@HINTS@|$(5)|" \
	    -e "s|@NAME@|$(1)|g; s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(EQ_BUDGET)|" \
	    $(REPO_DIR)/tools/eqcheck.yaml.in > $(EQ_DIR)/$(1).yaml
endef

# $(call eq_run,NAME,EXPECTED_EXIT)
# Exit 2 is no answer and fails like a difference. The job runs in the real
# folder, because eqcheck refuses a working folder reached through a link.
define eq_run
	@cd -P $(EQ_DIR) || exit 1; \
	rm -f $(1).json $(1).out $(1).vcd; \
	start=$$(date +%s); \
	$(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	grep -h 'Verdict' $(1).out || tail -5 $(1).out; \
	echo "eqcheck $(1): exit $$status, expected $(2), $$(($$(date +%s) - start)) s, report $(EQ_DIR)/$(1).json"; \
	test $$status -eq $(2)
endef
