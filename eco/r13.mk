# Release 1.3: area recovery, a derivative outline of 1.2's netlist
# The sources are 1.2's patched copy and the netlists 1.2's synthesis; the tile is sized
# again at 58% for 1.2's cells and the top's 2:1 outline follows from it (Specification,
# "Floorplan of release 1.3"). Every 1.3 setting is passed by this file alone, so the flows
# of 1.0, 1.1 and 1.2 read config.mk as they did. 1.3's layouts are built by the project's
# own flow targets in a make whose BUILD is $(R13), as 1.2's are under $(R12).

R13 := $(BUILD)/r13

# Outline, grid and pin settings of 1.3
# TILE_AREA_GROWTH: 1.2's routed cells without taps over its netlist's cells with scan
# twins, 4,399.9 / 4,143.4 um2 (tile-r12-signoff-3 and r12-tile-3's floorplan log).
# TOP_STRIP_ROWS: the strips' cells need 29 rows, but at 29 the top's clock came 36 to
# 44 ps later and 5,000 more hold buffers followed (r13-top-1 and r13-top-2); at 40 rows it
# is as early as 1.2's (r13-top-3). TOP_WEST_MIN_WIDTH: from the west block's own cells.
R13_TILE_AREA_GROWTH := 1.062
R13_TILE_ASPECT_RATIO := 6.2
R13_TOP_STRIP_ROWS := 40
R13_TOP_WEST_MIN_WIDTH := 5.4
# TOP_SCAN_REPEATER_STEP: the first stretch of a tile's scan wire is driven by its port's own
# BUFx2, which at 1.2's 120 um gave 324.7 ps of slew at SS against sign-off's 320 ps on
# scan_in[24] (top-r13-signoff-1); at 100 um every stretch stays below the limit.
R13_TOP_SCAN_REPEATER_STEP := 100
# TOP_GRT_HOLD_SCOPE_TCL: the hold repair on the global routes pads ends that meet hold
# narrowly, by an allowance that grows with clock skew. In 1.3 it padded about 1,900 paths
# from the tiles' outputs into the collectors and bus stages, which met hold by 38 ps on the
# global routes and by 55 ps at sign-off, so the top had 2,300 more hold buffers and
# 0.42 mW more than 1.2's (hold-read-1). This script holds those nets out of the repair.
# A margin just under zero for the whole repair removed them too, but left the candidate
# inputs' hold to the routed ECO, whose buffers cost 42 ps of setup (r13-top-hold-1).
R13_TOP_GRT_HOLD_SCOPE := flow/r13/grt_hold_scope.tcl
R13_TILE_PIN_ORDER_DEF := $(CURDIR)/$(R12)/tile/final/puw_tile.def
R13_TOP_PIN_ORDER_DEF := $(CURDIR)/$(R12)/top/final/puw_top.def
R13_FLOW := $(addprefix flow/r13/,footprint.tcl pdn.tcl tile_pins.tcl tile_pdn.tcl top_floorplan.tcl post_pdn.tcl) \
  flow/tile/respace_pins.tcl
R13_LAYOUT = TILE_AREA_GROWTH=$(R13_TILE_AREA_GROWTH) TILE_ASPECT_RATIO=$(R13_TILE_ASPECT_RATIO) \
  TOP_STRIP_ROWS=$(R13_TOP_STRIP_ROWS) TOP_WEST_MIN_WIDTH=$(R13_TOP_WEST_MIN_WIDTH) \
  TOP_SCAN_REPEATER_STEP=$(R13_TOP_SCAN_REPEATER_STEP) TOP_GRT_HOLD_SCOPE_TCL=$(CURDIR)/$(R13_TOP_GRT_HOLD_SCOPE) \
  FOOTPRINT_TCL=$(CURDIR)/flow/r13/footprint.tcl PDN_TCL=$(CURDIR)/flow/r13/pdn.tcl \
  POST_PDN_TCL=$(CURDIR)/flow/r13/post_pdn.tcl \
  TILE_PIN_ORDER_DEF=$(R13_TILE_PIN_ORDER_DEF) TOP_PIN_ORDER_DEF=$(R13_TOP_PIN_ORDER_DEF)
R13_SETTINGS = BUILD=$(R13) TILE_SOURCES="$(R12_SOURCES)" TOP_SOURCES="$(R12_SOURCES)" \
  CHECK_SOURCE=$(R12_SRC) BUMP_TOML=signoff/puw_top_r13.toml TILE_ROUTED_UTILIZATION_BAND="-1 1" \
  $(R13_LAYOUT) LAYOUT_RELEASE_FILES="$(R13_FLOW) $(R13_TILE_PIN_ORDER_DEF) $(R13_TOP_PIN_ORDER_DEF)" \
  LAYOUT_RELEASE_SETTINGS="r13 $(R13_TILE_AREA_GROWTH) $(R13_TILE_ASPECT_RATIO) $(R13_TOP_STRIP_ROWS) $(R13_TOP_WEST_MIN_WIDTH) $(R13_TOP_SCAN_REPEATER_STEP)" \
  TOP_GRT_RELEASE_FILES=$(R13_TOP_GRT_HOLD_SCOPE)

.PHONY: r13-tile r13-top r13-check-earlier function-r13-tile function-r13-top run-signoff-r13-tile \
  run-signoff-r13-top run-checks-r13-tile run-checks-r13-top check-bumps-r13-top r13-bumps-top \
  r13-floorplan-selftest

# Layouts of 1.3
# 1.2's final DEFs give the pins' order, so 1.2 is built first.
r13-tile: r12-tile
	$(MAKE) --no-print-directory final-tile views-tile $(R13_SETTINGS)

r13-top: r12-top
	$(MAKE) --no-print-directory final-top views-top $(R13_SETTINGS)

# Bump feed points of 1.3's outline, written into its sign-off configuration from the placed top
r13-bumps-top:
	$(MAKE) --no-print-directory place-top $(R13_SETTINGS)
	$(PYTHON) scripts/bump_sources.py --def $(R13)/top/place/puw_top.def --toml signoff/puw_top_r13.toml

# Release record: the six earlier final DEFs that this commit rebuilds
r13-check-earlier:
	@mkdir -p $(R13)/checks
	@sed 's|  build/|  $(BUILD)/|' eco/r13_earlier.md5 | md5sum -c - > $(R13)/checks/earlier.txt 2>&1; status=$$?; \
	  cat $(R13)/checks/earlier.txt; test $$(grep -c ': OK$$' $(R13)/checks/earlier.txt) -eq 6 || status=1; \
	  test $$status -eq 0 && echo "earlier_layouts PASS" \
	  || { echo "earlier_layouts FAIL: the 1.0, 1.1 and 1.2 layouts are not the released ones"; exit 1; }

# The own floorplan check must fail on 1.2's routed tile, whose utilization is 52.6%.
r13-floorplan-selftest:
	@mkdir -p $(R13)/checks
	@if $(MAKE) --no-print-directory check-routed-tile TILE_ROUTED_UTILIZATION_BAND="-1 1" TILE=$(R12)/tile BUILD=$(R13)/floorplan_selftest \
	  > $(R13)/checks/floorplan_selftest.txt 2>&1; then \
	  echo "floorplan_selftest FAIL: 1.2's tile passed 1.3's utilization band"; exit 1; \
	else grep -h 'utilization' $(R13)/checks/floorplan_selftest.txt; \
	  echo "floorplan_selftest PASS: 1.2's tile fails 1.3's utilization band"; fi

# Sign-off and own checks of 1.3, which build nothing
function-r13-tile: r12-src
	$(SIGNOFF) run signoff/puw_tile_r13.toml --only $(R12_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r13_tile

function-r13-top: r12-src
	$(SIGNOFF) run signoff/puw_top_r13.toml --only $(R12_FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r13_top

run-signoff-r13-tile:
	$(SIGNOFF) run signoff/puw_tile_r13.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_tile-r13

run-signoff-r13-top:
	$(SIGNOFF) run signoff/puw_top_r13.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_top-r13

run-checks-r13-tile:
	$(call r12_sources,checks puw_tile)
	$(MAKE) --no-print-directory -k run-checks-final-tile $(R13_SETTINGS); status=$$?; \
	  $(MAKE) --no-print-directory r13-floorplan-selftest || status=1; exit $$status

run-checks-r13-top:
	$(call r12_sources,checks puw_top)
	$(MAKE) --no-print-directory run-checks-top $(R13_SETTINGS)

check-bumps-r13-top:
	$(MAKE) --no-print-directory check-bumps-final-top $(R13_SETTINGS)

# Any other target of the project on 1.3's layouts, such as make r13-check-scan-tile
r13-%: $(R12_SRC)/applied
	$(MAKE) --no-print-directory $* $(R13_SETTINGS) TILE_CHECK_NETLIST=$(R13)/tile/final/puw_tile.v
