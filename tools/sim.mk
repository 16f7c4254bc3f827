# Four-state simulation of the testbench with the team's simulator (Poppy)
POPPY ?= poppy

# one four-state run: make sim4 TEST=latency SEED=1
sim4:
	cd $(ROOT) && $(POPPY) sim -f tb/files.f --top ackagg_tb --seed $(SEED) +test=$(TEST) +period_ns=0.941

# every run of the bench, four-state
sim4-all:
	set -e; for t in $(BENCH_TESTS); do $(MAKE) --no-print-directory sim4 TEST=$$t; done

.PHONY: sim4 sim4-all
