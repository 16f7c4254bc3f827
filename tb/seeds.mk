# Bench runs over many seeds, included from the Makefile
# The runs listed draw rows, gaps, links and out_ready from the seed, and what
# they check depends on how those interleave in the banks.
SEEDS ?= 20
SEEDS_SHORT ?= 4
SEED_TESTS ?= expiry hazard coalesce window backpressure starvation
SEED_PLUSARGS ?=
SEED_TIMEOUT ?= 120
SEED_DIR ?= $(BUILD)/seeds

# One run, with the test and the seed as $0 and $1 of the shell that xargs
# starts. A run passes only when it exits 0 within the time-out, prints its
# PASS line and no FAIL line. Each run prints one line.
define seed_run
log=$(SEED_DIR)/$$0.$$1.log; start=$$(date +%s%N); \
timeout $(SEED_TIMEOUT) $(SIM_DIR)/Vackagg_tb +test=$$0 +seed=$$1 $(SEED_PLUSARGS) +period_ns=0.941 > $$log 2>&1; \
status=$$?; took=$$(( ($$(date +%s%N) - start) / 1000000 )); \
verdict=FAIL; \
if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL\|%Error" $$log; then verdict=PASS; fi; \
note=$$(grep -m1 -o "oldest pending pair acknowledged after [0-9]* cycles, its bound [-0-9]*" $$log); \
[ $$verdict = FAIL ] && note="$$(grep -m1 "BENCH FAIL\|%Error" $$log || echo "exit status $$status, no PASS line")"; \
printf "%s  %-13s seed %-3s %4d.%03d s  %s\n" $$verdict $$0 $$1 $$((took / 1000)) $$((took % 1000)) "$$note"; \
[ $$verdict = PASS ]
endef

# $(call seed_runs,COUNT): every test of SEED_TESTS on seeds 1 to COUNT, then
# the count of passes and failures
define seed_runs
test -x $(SIM_DIR)/Vackagg_tb || { echo "FAIL bench-seeds: no bench at $(SIM_DIR)/Vackagg_tb"; exit 1; }; \
rm -rf $(SEED_DIR); mkdir -p $(SEED_DIR); \
for test in $(SEED_TESTS); do for seed in $$(seq 1 $(1)); do echo $$test $$seed; done; done \
    | xargs -P $(THREADS) -n 2 sh -c '$(seed_run)' > $(SEED_DIR)/summary.txt; \
sort -k2,2 -k4,4n $(SEED_DIR)/summary.txt; \
passed=$$(grep -c "^PASS" $(SEED_DIR)/summary.txt); failed=$$(grep -vc "^PASS" $(SEED_DIR)/summary.txt); \
echo "$$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -eq $$(( $(words $(SEED_TESTS)) * $(1) )) ]
endef

bench-seeds: $(SIM_DIR)/Vackagg_tb
	@$(call seed_runs,$(SEEDS))

bench-seeds-short: $(SIM_DIR)/Vackagg_tb
	@$(call seed_runs,$(SEEDS_SHORT))

# The expiry run with 64 idle slots a round instead of 128 must fail on its
# bound, because a quiet row is always 96 or more rows ahead of the pointer.
bench-seeds-bad: SEED_TESTS = expiry
bench-seeds-bad: SEED_PLUSARGS = +expiry_slots=64
bench-seeds-bad: SEED_DIR = $(BUILD)/seeds_bad

bench-seeds-bad: $(SIM_DIR)/Vackagg_tb
	@mkdir -p $(BUILD)
	@if ( $(call seed_runs,2) ) > $(BUILD)/seeds_bad.log 2>&1; then \
	    cat $(BUILD)/seeds_bad.log; echo "FAIL bench-seeds-bad: the tightened bound was met"; exit 1; fi; \
	cat $(BUILD)/seeds_bad.log; \
	if [ $$(grep -c "^FAIL  expiry .*past its bound" $(BUILD)/seeds_bad.log) -ne 2 ]; then \
	    echo "FAIL bench-seeds-bad: not every run failed on the expiry bound"; exit 1; fi; \
	echo "PASS bench-seeds-bad: every run fails on the tightened bound"

.PHONY: bench-seeds bench-seeds-short bench-seeds-bad
