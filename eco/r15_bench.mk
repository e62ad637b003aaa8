# Release 1.5: the model's tests, the function checks and the bench on one RTL patch
# Every target reads the patched copies that eco/r15.mk makes and builds nothing else.

.PHONY: r15-model-test function-r15-tile function-r15-top r15-bench-one-patch run-r15-model-test \
  run-r15-bench-one-patch

# Model tests on 1.5's copy of the model, as model-test runs them on model/
# The release run's judges run side by side on copies that its tile flow made, so their
# run- targets build nothing: two of them remaking the copies' stamp at once would race.
r15-model-test: r15-src
	$(MAKE) --no-print-directory run-r15-model-test

r15_copies = @for copy in $(R15_SRC) $(R15)/tile_only $(R15)/node_only; do \
  test -f $$copy/applied || { echo "$(1) FAIL: no patched copy in $$copy yet"; exit 1; }; done

run-r15-model-test:
	$(call r15_copies,model tests 1.5)
	$(PYTHON) -m pytest -q $(R15_SRC)/model

# Function checks
# 1.6 runs them in full on RTL that differs from 1.5's only in the crossing's resets, so
# 1.5's copy runs the lock, design and bench checks.
R15_FUNCTION_CHECKS := lock,design,bench
function-r15-tile: r15-src
	$(SIGNOFF) run signoff/puw_tile_r15.toml --only $(R15_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r15_tile

function-r15-top: r15-src
	$(SIGNOFF) run signoff/puw_top_r15.toml --only $(R15_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r15_top

# Bench on one RTL patch
# The bench must fail on 1.4's RTL with one of the two patches, in the other
# change's cases alone: with the node patch alone in the unmapped and counter
# cases, with the tile patch alone in the node cases. The bench prints a
# "CASE FAIL name" line for every case with a mismatch, and one named
# "unnamed" for mismatches outside every case. A run that passes, fails
# elsewhere or can't run fails the target.
#
# Both levels simulate the same bench on the whole block. These runs use the
# top's configuration, whose design holds the ring node and the tiles, so
# both changes are judged as RTL. The tile's configuration judges only the
# tile: there the node is a bench file, and its coverage and mutants reach
# the unmapped and counter cases alone, while the node cases count toward
# the top's.
R15_ONE_PATCH_KINDS_node_only := unmapped|counter
R15_ONE_PATCH_KINDS_tile_only := node

# $(call r15_one_patch,COPY): the bench of the top's configuration on $(R15)/COPY. The list
# of failing cases, and any fault found with the run, go to $(R15)/checks/bench_COPY.txt,
# whose last line is the verdict.
define r15_one_patch
	@mkdir -p $(R15)/checks
	@copy=$(1); kinds='$(R15_ONE_PATCH_KINDS_$(1))'; out=$(BUILD)/signoff/bench_r15_$$copy; \
	list=$(R15)/checks/bench_$$copy.txt; console=$(R15)/checks/bench_$$copy.signoff.log; \
	$(SIGNOFF) run signoff/puw_top_r15.toml --only bench -D src=$(R15)/$$copy -j 4 --out $$out > $$console 2>&1; code=$$?; \
	items=$$out/bench_items.txt; problems=$$out/bench_problems.txt; : > $$problems; \
	test $$code -eq 1 || echo "sign-off ended with $$code, where 1 (bench failed) is expected" >> $$problems; \
	$(PYTHON) -c 'import json, sys; [print(item["status"], item["name"]) for item in json.load(open(sys.argv[1]))["checks"]["bench"]["items"]]' \
	  $$out/report.json > $$items 2>> $$problems || echo "no bench items in $$out/report.json" >> $$problems; \
	runs=$$(grep -c '"+test=' $(R15)/$$copy/design.json); \
	test "$$(grep -c ' run/' $$items)" -eq $$runs || echo "$$(grep -c ' run/' $$items) runs reported, $$runs expected" >> $$problems; \
	grep -v -e '^pass ' -e '^fail run/' $$items | sed 's/^/item not passed: /' >> $$problems; \
	{ echo "Bench of 1.5 on $(R15)/$$copy, expected to fail in cases of kind $$kinds alone"; \
	  grep '^SIGNOFF' $$console; \
	  for run in $$(sed -n 's|^fail run/||p' $$items); do \
	    log=$$out/bench/run.$$run.log; \
	    grep '^CASE FAIL ' $$log | sed "s|^CASE FAIL |$$run: |"; \
	    grep -q '^CASE FAIL ' $$log || echo "run $$run failed with no case listed" >> $$problems; \
	    grep '^CASE FAIL ' $$log | sed 's/^CASE FAIL //' | grep -v -E "^($$kinds) " \
	      | sed "s|^|run $$run failed outside the expected cases: |" >> $$problems; \
	  done; } > $$list; \
	grep -q -E '^test=[^ ]+: ' $$list || echo "no run failed in a named case" >> $$problems; \
	cat $$problems >> $$list; \
	if test -s $$problems; then echo "bench_one_patch $$copy FAIL" >> $$list; \
	else echo "bench_one_patch $$copy PASS: $$(grep -c -E '^test=[^ ]+: ' $$list) failing cases in $$(grep -c '^fail run/' $$items) runs, each of kind $$kinds" >> $$list; fi; \
	sed '1,/^SIGNOFF/d' $$list | grep -v -E '^test=[^ ]+: '
endef

# Both copies run even when the first fails.
r15-bench-one-patch: r15-src
	$(MAKE) --no-print-directory run-r15-bench-one-patch

run-r15-bench-one-patch:
	$(call r15_copies,bench_one_patch)
	$(call r15_one_patch,node_only)
	$(call r15_one_patch,tile_only)
	@for copy in node_only tile_only; do tail -n 1 $(R15)/checks/bench_$$copy.txt | grep -q "^bench_one_patch $$copy PASS" || exit 1; done
