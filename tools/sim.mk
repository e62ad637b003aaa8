# Bench runs in Verilator, built as sign-off builds them, and in poppy with
# four states. The top Makefile includes this file for the targets bench,
# bench-poppy, model-test, store-clear-test and store-clear-selftest.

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

# Directed run on 1.2's sources for the first slot's clear of the charged valid bits, in
# Verilator and poppy. STORE_CLEAR_SRC is eco/r12.mk's R12_SRC, spelled out because that
# file is included after this one. Verilator leaves an unchanged binary's date alone, so
# each build touches its binary to avoid building it again on every run.
STORE_CLEAR_DIR     := $(BUILD)/store_clear
STORE_CLEAR_SRC     := $(BUILD)/r12/src
STORE_CLEAR_BENCH   := tb/store_clear/store_clear_tb.sv
STORE_CLEAR_MUTANTS := slot6 slot9 every_slot
store_clear_files = $(1)/tb/cells/ICGx1_ASAP7_75t_R.sv $(1)/tb/puw_ref_pkg.sv \
  $(addprefix $(1)/,$(sort $(wildcard rtl/*.sv))) $(STORE_CLEAR_BENCH)

.PHONY: store-clear-test store-clear-selftest

$(STORE_CLEAR_DIR)/clean/verilator/sim: $(STORE_CLEAR_SRC)/applied $(STORE_CLEAR_BENCH)
	@mkdir -p $(STORE_CLEAR_DIR)/clean
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal $(call store_clear_files,$(STORE_CLEAR_SRC)) \
	  --top store_clear_tb -Mdir $(@D) -o sim > $(STORE_CLEAR_DIR)/clean/verilator.log 2>&1 \
	  || { tail -20 $(STORE_CLEAR_DIR)/clean/verilator.log; exit 1; }
	touch $@

$(STORE_CLEAR_DIR)/%/verilator/sim: $(STORE_CLEAR_DIR)/%/src/applied $(STORE_CLEAR_BENCH)
	$(VERILATOR) --binary --timing -j 4 -Wno-fatal $(call store_clear_files,$(STORE_CLEAR_DIR)/$*/src) \
	  --top store_clear_tb -Mdir $(@D) -o sim > $(STORE_CLEAR_DIR)/$*/verilator.log 2>&1 \
	  || { tail -20 $(STORE_CLEAR_DIR)/$*/verilator.log; exit 1; }
	touch $@

# Run $(1) in Verilator and poppy on the sources in $(2); each log's last line before the
# simulator's report is the verdict. The output lines of regions C and E are shown.
define store_clear_runs
	$(STORE_CLEAR_DIR)/$(1)/verilator/sim +period_ns=$(BENCH_PERIOD) > $(STORE_CLEAR_DIR)/$(1)/verilator-run.log 2>&1; \
	$(POPPY) sim $(call store_clear_files,$(2)) --top store_clear_tb +period_ns=$(BENCH_PERIOD) \
	  > $(STORE_CLEAR_DIR)/$(1)/poppy-run.log 2>&1; \
	for simulator in verilator poppy; do \
	  log=$(STORE_CLEAR_DIR)/$(1)/$$simulator-run.log; \
	  grep "^region [CE]" $$log | sed "s/^/$(1) $$simulator: /"; \
	  echo "$(1) $$simulator: $$(grep -v '^- ' $$log | tail -n 1)"; \
	done
endef

store-clear-test: $(STORE_CLEAR_DIR)/clean/verilator/sim
	@$(call store_clear_runs,clean,$(STORE_CLEAR_SRC)) | tee $(STORE_CLEAR_DIR)/clean/verdicts.txt
	@test "$$(grep -c ': BENCH PASS$$' $(STORE_CLEAR_DIR)/clean/verdicts.txt)" -eq 2 \
	  || { echo "store-clear-test FAIL"; exit 1; }
	@echo "store-clear-test PASS"

# Mutated copies of the 1.2 sources. The edit keeps the clear of the neutral valid bits and
# takes the charged one away in bank 0 of every tile, from slot 6 or slot 9 alone or from every
# slot. Slot 9's form shows only in region E, whose first slot is 11.
STORE_CLEAR_EDIT_slot6      := if (bank != 0 || slot != 6)
STORE_CLEAR_EDIT_slot9      := if (bank != 0 || slot != 9)
STORE_CLEAR_EDIT_every_slot := if (bank != 0)

$(STORE_CLEAR_DIR)/%/src/applied: $(STORE_CLEAR_SRC)/applied tools/sim.mk
	@test -n "$(STORE_CLEAR_EDIT_$*)" || { echo "no mutant edit is defined for $*"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(STORE_CLEAR_SRC)/rtl $(STORE_CLEAR_SRC)/tb $(@D)/
	sed -i "s/^\( *\)\(chg_valid_q\[slot\] <= 1'b0;\)/\1$(STORE_CLEAR_EDIT_$*) \2/" $(@D)/rtl/puw_store.sv
	@test "$$(diff $(STORE_CLEAR_SRC)/rtl/puw_store.sv $(@D)/rtl/puw_store.sv | grep -c '^>')" -eq 1 \
	  || { echo "$(@D)/rtl/puw_store.sv: the mutant's edit did not change exactly one line"; exit 1; }
	touch $@

.PRECIOUS: $(STORE_CLEAR_DIR)/%/src/applied

# The clean run must pass and each mutant run must fail with a nonzero pT in region C or E.
store-clear-selftest: $(addprefix $(STORE_CLEAR_DIR)/,$(addsuffix /verilator/sim,clean $(STORE_CLEAR_MUTANTS)))
	@$(call store_clear_runs,clean,$(STORE_CLEAR_SRC)) | tee $(STORE_CLEAR_DIR)/clean/verdicts.txt
	@for mutant in $(STORE_CLEAR_MUTANTS); do \
	  $(call store_clear_runs,$$mutant,$(STORE_CLEAR_DIR)/$$mutant/src) | tee $(STORE_CLEAR_DIR)/$$mutant/verdicts.txt; done
	@failed=0; \
	test "$$(grep -c ': BENCH PASS$$' $(STORE_CLEAR_DIR)/clean/verdicts.txt)" -eq 2 \
	  || { echo "FAIL clean: not BENCH PASS in both simulators"; failed=1; }; \
	for mutant in $(STORE_CLEAR_MUTANTS); do \
	  test "$$(grep -c ': BENCH FAIL$$' $(STORE_CLEAR_DIR)/$$mutant/verdicts.txt)" -eq 2 \
	    || { echo "FAIL $$mutant: not BENCH FAIL in both simulators"; failed=1; }; \
	  for simulator in verilator poppy; do \
	    grep -q "^$$mutant $$simulator: region [CE].*pT [1-9]" $(STORE_CLEAR_DIR)/$$mutant/verdicts.txt \
	      || { echo "FAIL $$mutant: no nonzero pT in region C or E in $$simulator"; failed=1; }; \
	  done; \
	done; test $$failed -eq 0 || { echo "store-clear-selftest FAIL"; exit 1; }
	@echo "store-clear-selftest PASS"
