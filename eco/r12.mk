# Release 1.2: unit clock gates for power recovery
# The patches apply, after ECO 1's, to a copy of the frozen sources in $(R12_SRC), from which
# 1.2's synthesis, bench and sign-off read. rtl/, tb/ and model/ stay at 1.0, so 1.0 and 1.1
# still rebuild to their released layouts. 1.2's layouts are built by the project's own
# flow targets in a make whose BUILD is $(R12) and whose sources are the patched copy, so
# its folders under $(R12) are laid out as build/ is for 1.0.

R12 := $(BUILD)/r12
R12_SRC := $(R12)/src
R12_PATCHES := $(ECO1_PATCHES) eco/r12_rtl.patch $(wildcard eco/r12_model.patch)

# Patched copy
$(R12)/src.stamp: FORCE
	$(call stamp,$(ECO1_FROZEN) $(R12_PATCHES) eco/r12.mk,)

$(R12_SRC)/applied: $(R12)/src.stamp
	rm -rf $(R12_SRC) && mkdir -p $(R12_SRC)/designs
	cp -r rtl tb model tests $(R12_SRC)/
	for patch in $(R12_PATCHES); do patch -s -p1 -d $(R12_SRC) < $$patch || exit 1; done
	for design in designs/puw_tile.json design.json; do \
	  sed -e 's,"\(rtl\|tb\|model\)/,"build/r12/src/\1/,' $$design > $(R12_SRC)/$$design; done
	touch $@

.PHONY: r12-src
r12-src: $(R12_SRC)/applied

# Layouts of 1.2
# The tile is laid out again from its new netlist in 1.1's outline and pins, and the top from
# its own, on 1.1's floorplan, pins and power grid, with the 1.2 tile's views. Both keep the
# die and pins of the released layouts, whose final DEFs the 1.0 flows rebuild first.
R12_SOURCES = $(addprefix $(R12_SRC)/,$(sort $(wildcard rtl/*.sv)))
R12_SETTINGS = BUILD=$(R12) TILE_SOURCES="$(R12_SOURCES)" TOP_SOURCES="$(R12_SOURCES)" \
  CHECK_SOURCE=$(R12_SRC) BUMP_TOML=signoff/puw_top_r12.toml TILE_KEEP_DEF=$(CURDIR)/$(TILE)/final/puw_tile.def \
  TOP_KEEP_DEF=$(CURDIR)/$(TOP)/final/puw_top.def
.PHONY: r12-tile r12-top r12-check-earlier function-r12-tile function-r12-top run-signoff-r12-tile run-signoff-r12-top run-checks-r12-tile run-checks-r12-top check-bumps-r12-top

r12-tile: $(R12_SRC)/applied $(TILE)/final/puw_tile.def
	$(MAKE) --no-print-directory final-tile views-tile $(R12_SETTINGS)

r12-top: $(R12_SRC)/applied $(TOP)/final/puw_top.gds
	$(MAKE) --no-print-directory final-top views-top $(R12_SETTINGS)

# Release record: the layouts of 1.0 and 1.1 that this commit rebuilds
r12-check-earlier:
	@mkdir -p $(R12)/checks
	@sed 's|  build/|  $(BUILD)/|' eco/r12_earlier.md5 | md5sum -c - > $(R12)/checks/earlier.txt 2>&1; status=$$?; \
	  cat $(R12)/checks/earlier.txt; test $$status -eq 0 && echo "earlier_layouts PASS" \
	  || { echo "earlier_layouts FAIL: the 1.0 and 1.1 layouts are not the released ones"; exit 1; }

# Sign-off and own checks of 1.2, which build nothing
R12_FUNCTION_CHECKS := lock,design,bench
r12_sources = @test -f $(R12_SRC)/applied || { echo "$(1) FAIL: no patched sources in $(R12_SRC) yet"; exit 1; }

function-r12-tile: r12-src
	$(SIGNOFF) run signoff/puw_tile_r12.toml --only $(R12_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r12_tile

function-r12-top: r12-src
	$(SIGNOFF) run signoff/puw_top_r12.toml --only $(R12_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r12_top

run-signoff-r12-tile:
	$(SIGNOFF) run signoff/puw_tile_r12.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_tile-r12

run-signoff-r12-top:
	$(SIGNOFF) run signoff/puw_top_r12.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_top-r12

run-checks-r12-tile:
	$(call r12_sources,checks puw_tile)
	$(MAKE) --no-print-directory run-checks-final-tile $(R12_SETTINGS)

run-checks-r12-top:
	$(call r12_sources,checks puw_top)
	$(MAKE) --no-print-directory run-checks-top $(R12_SETTINGS)

check-bumps-r12-top:
	$(MAKE) --no-print-directory check-bumps-final-top $(R12_SETTINGS)

# Any other target of the project on 1.2's sources and layouts, such as make r12-check-scan-tile
r12-%: $(R12_SRC)/applied
	$(MAKE) --no-print-directory $* $(R12_SETTINGS) TILE_CHECK_NETLIST=$(R12)/tile/final/puw_tile.v

# The equivalence with 1.1 and its self-test, in one target for the release run
.PHONY: r12-equivalence-all
r12-equivalence-all:
	$(MAKE) --no-print-directory -k r12-equivalence r12-equivalence-selftest
