# ECO 1: sign-off and own checks of release 1.1
# The ECO's build folder holds its layouts as build/ holds 1.0's, so the own checks are
# 1.0's, run in a make whose BUILD is that folder, on the patched RTL and benches. Their
# results go to $(ECO1)/checks. Like the run- targets of 1.0, these build nothing.

ECO1_FUNCTION_CHECKS := lock,design,bench
ECO1_CHECK_SETTINGS = BUILD=$(ECO1) CHECK_SOURCE=$(ECO1_SRC) BUMP_TOML=signoff/puw_top_eco1.toml
.PHONY: function-eco1-tile function-eco1-top run-signoff-eco1-tile run-signoff-eco1-top \
  run-checks-eco1-tile run-checks-eco1-top check-bumps-eco1-top signoff-eco1-tile signoff-eco1-top \
  checks-eco1-tile checks-eco1-top

# $(call eco1_sources,NAME): fail clearly while the patched copy is missing
eco1_sources = @test -f $(ECO1_SRC)/applied || { echo "$(1) FAIL: no patched sources in $(ECO1_SRC) yet"; exit 1; }

# Function checks for CI
function-eco1-tile: eco1-src
	$(SIGNOFF) run signoff/puw_tile_eco1.toml --only $(ECO1_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_eco1_tile

function-eco1-top: eco1-src
	$(SIGNOFF) run signoff/puw_top_eco1.toml --only $(ECO1_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_eco1_top

# Sign-off runs
# The top's check levels reads the tile's run in build/signoff/puw_tile-eco1, so the tile's
# whole run must have finished first.
run-signoff-eco1-tile:
	$(SIGNOFF) run signoff/puw_tile_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_tile-eco1

run-signoff-eco1-top:
	$(SIGNOFF) run signoff/puw_top_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_top-eco1

# Own checks
run-checks-eco1-tile:
	$(call eco1_sources,checks puw_tile)
	$(MAKE) --no-print-directory run-checks-final-tile $(ECO1_CHECK_SETTINGS)

run-checks-eco1-top:
	$(call eco1_sources,checks puw_top)
	$(MAKE) --no-print-directory run-checks-top $(ECO1_CHECK_SETTINGS)

check-bumps-eco1-top:
	$(MAKE) --no-print-directory check-bumps-final-top $(ECO1_CHECK_SETTINGS)

# The same with the ECO stage of the level built first
signoff-eco1-tile: eco1-tile
	$(MAKE) --no-print-directory run-signoff-eco1-tile

signoff-eco1-top: eco1-top
	$(MAKE) --no-print-directory check-bumps-eco1-top
	$(MAKE) --no-print-directory run-signoff-eco1-top

checks-eco1-tile: eco1-tile
	$(MAKE) --no-print-directory run-checks-eco1-tile

checks-eco1-top: eco1-top
	$(MAKE) --no-print-directory run-checks-eco1-top

# One own check on the ECO's layouts, such as make eco1-check-scan-tile
eco1-check-%:
	$(call eco1_sources,check-$*)
	$(MAKE) --no-print-directory check-$* $(ECO1_CHECK_SETTINGS) TILE_CHECK_NETLIST=$(ECO1)/tile/final/puw_tile.v
