# Bench runs in Verilator, built as sign-off builds them, and in poppy with
# four states. The top Makefile includes this file for the targets bench,
# bench-poppy and model-test.

BENCH_DIR    := build/bench
BENCH_PERIOD := 0.891
BENCH_RUNS   := test=workload test=random test=gaps test=counters test=ring \
                test=live_calibration test=compute_reset test=ring_reset test=idle \
                test=idle_reset test=random,seed=2 test=live_calibration,seed=2
BENCH_SEED   ?= 1
BENCH_INPUTS := tb/sim.f $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv tests/cases/*.hex)
POPPY        ?= poppy
VERILATOR    ?= verilator
PYTHON       ?= python3

.PHONY: bench bench-poppy model-test

$(BENCH_DIR)/verilator/sim: $(BENCH_INPUTS)
	@mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal -f tb/sim.f --top puw_tb \
	  -Mdir $(BENCH_DIR)/verilator -o sim > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

# Every run must end on BENCH PASS, ahead of the simulator's own closing report lines.
define bench_loop
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr '=,' '-_'); \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
	  $(1) $$args > $(BENCH_DIR)/$(2)-$$name.log 2>&1; \
	  if [ "$$(grep -v "^- " $(BENCH_DIR)/$(2)-$$name.log | tail -n 1)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run (see $(BENCH_DIR)/$(2)-$$name.log)"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
endef

bench: $(BENCH_DIR)/verilator/sim
	$(call bench_loop,$(BENCH_DIR)/verilator/sim,verilator)

bench-poppy: $(BENCH_INPUTS)
	@mkdir -p $(BENCH_DIR)
	$(call bench_loop,$(POPPY) sim -f tb/sim.f --top puw_tb --seed $(BENCH_SEED),poppy)

model-test:
	$(PYTHON) -m pytest -q model
