# Release 1.4: spare cells for metal-only changes, in 1.3's outline and pins
# The netlists are 1.2's synthesis, laid out again with 1.3's settings, and a step after
# global placement adds the clusters of flow/r14/spares.tsv at both levels (Specification,
# "Spare cells"). The bench gains the case of the store's first-slot clear as a patch of
# its own, applied after 1.2's patches to a copy of the sources in $(R14_SRC), from which
# 1.4's sign-off reads. Every 1.4 setting is passed by this file alone.

R14 := $(BUILD)/r14
R14_SRC := $(R14)/src
R14_PATCHES := $(R12_PATCHES) eco/r14_bench.patch

# Patched copy
$(R14)/src.stamp: FORCE
	$(call stamp,$(ECO1_FROZEN) $(R14_PATCHES) eco/r14.mk,)

$(R14_SRC)/applied: $(R14)/src.stamp
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)/designs
	cp -r rtl tb model tests $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -s -p1 -d $(R14_SRC) < $$patch || exit 1; done
	for design in designs/puw_tile.json design.json; do \
	  sed -e 's,"\(rtl\|tb\|model\)/,"build/r14/src/\1/,' $$design > $(R14_SRC)/$$design; done
	touch $@

.PHONY: r14-src
r14-src: $(R14_SRC)/applied

# Layout settings of 1.4: 1.3's, and the spare step
R14_FLOW := flow/r14/spares.tcl flow/r14/spares.tsv
R14_SETTINGS = BUILD=$(R14) TILE_SOURCES="$(R12_SOURCES)" TOP_SOURCES="$(R12_SOURCES)" \
  CHECK_SOURCE=$(R14_SRC) BUMP_TOML=signoff/puw_top_r14.toml TILE_ROUTED_UTILIZATION_BAND="-1 1" \
  $(R13_LAYOUT) POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/r14/spares.tcl \
  LAYOUT_RELEASE_FILES="$(R13_FLOW) $(R14_FLOW) $(R13_TILE_PIN_ORDER_DEF) $(R13_TOP_PIN_ORDER_DEF)" \
  LAYOUT_RELEASE_SETTINGS="r14 $(R13_TILE_AREA_GROWTH) $(R13_TILE_ASPECT_RATIO) $(R13_TOP_STRIP_ROWS) $(R13_TOP_WEST_MIN_WIDTH) $(R13_TOP_SCAN_REPEATER_STEP)" \
  TOP_GRT_RELEASE_FILES=$(R13_TOP_GRT_HOLD_SCOPE)

.PHONY: r14-tile r14-top r14-check-earlier function-r14-tile function-r14-top run-signoff-r14-tile \
  run-signoff-r14-top run-checks-r14-tile run-checks-r14-top check-bumps-r14-top

# Layouts of 1.4
# 1.2's final DEFs give the pins' order, so 1.2 is built first. The patched sources hold the
# bench that 1.4's sign-off runs.
r14-tile: r12-tile $(R14_SRC)/applied
	$(MAKE) --no-print-directory final-tile views-tile $(R14_SETTINGS)

r14-top: r12-top $(R14_SRC)/applied
	$(MAKE) --no-print-directory final-top views-top $(R14_SETTINGS)

# Release record: the eight earlier final DEFs that this commit rebuilds, by their full MD5
r14-check-earlier:
	@mkdir -p $(R14)/checks
	@sed 's|  build/|  $(BUILD)/|' eco/r14_earlier.md5 | md5sum -c - > $(R14)/checks/earlier.txt 2>&1; status=$$?; \
	  cat $(R14)/checks/earlier.txt; test $$(grep -c ': OK$$' $(R14)/checks/earlier.txt) -eq 8 || status=1; \
	  test $$status -eq 0 && echo "earlier_layouts PASS" \
	  || { echo "earlier_layouts FAIL: the 1.0 to 1.3 layouts are not the released ones"; exit 1; }

# Sign-off and own checks of 1.4, which build nothing
# 1.4's bench ran its function checks in full while it was the latest (ci-1.4-2). From 1.5,
# whose bench runs them in full, 1.4 keeps the lock, design and bench checks.
R14_FUNCTION_CHECKS := lock,design,bench
function-r14-tile: r14-src
	$(SIGNOFF) run signoff/puw_tile_r14.toml --only $(R14_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r14_tile

function-r14-top: r14-src
	$(SIGNOFF) run signoff/puw_top_r14.toml --only $(R14_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r14_top

run-signoff-r14-tile:
	$(SIGNOFF) run signoff/puw_tile_r14.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_tile-r14

run-signoff-r14-top:
	$(SIGNOFF) run signoff/puw_top_r14.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_top-r14

r14_sources = @test -f $(R14_SRC)/applied || { echo "$(1) FAIL: no patched sources in $(R14_SRC) yet"; exit 1; }

run-checks-r14-tile:
	$(call r14_sources,checks puw_tile)
	$(MAKE) --no-print-directory -k run-checks-final-tile $(R14_SETTINGS); status=$$?; \
	  $(MAKE) --no-print-directory r13-floorplan-selftest || status=1; exit $$status

run-checks-r14-top:
	$(call r14_sources,checks puw_top)
	$(MAKE) --no-print-directory -k run-checks-top check-spares-top $(R14_SETTINGS)

check-bumps-r14-top:
	$(MAKE) --no-print-directory check-bumps-final-top $(R14_SETTINGS)

# Any other target of the project on 1.4's layouts, such as make r14-check-scan-tile
r14-%: $(R14_SRC)/applied $(R12_SRC)/applied
	$(MAKE) --no-print-directory $* $(R14_SETTINGS) TILE_CHECK_NETLIST=$(R14)/tile/final/puw_tile.v
