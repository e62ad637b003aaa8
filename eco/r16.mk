# Release 1.6: ECO 3, made in metal alone on 1.5's final top, with 1.5's tile as it is
# The node's launch is gated by the ring reset's registered stage instead of its synchronizer,
# the crossing's held answer has no reset, and the shift mode times scan_en. The RTL change is
# a patch of its own, applied after 1.5's to a copy of the sources in $(R16_SRC).

R16 := $(BUILD)/r16
R16_SRC := $(R16)/src
R16_RTL_PATCH := eco/r16_rtl.patch
R16_PATCHES := $(R15_PATCHES) $(R16_RTL_PATCH)

# Patched copy
$(R16)/src.stamp: FORCE
	$(call stamp,$(ECO1_FROZEN) $(R16_PATCHES) eco/r16.mk,)

$(R16_SRC)/applied: $(R16)/src.stamp
	$(call r15_copy,$(R16_SRC),$(R16_PATCHES))

.PHONY: r16-src r16-synth
r16-src: $(R16_SRC)/applied

# Reference netlists
# Equivalence proves the ECO's netlist against a synthesis of 1.6's RTL, made as every
# release's synthesis is made. Nothing is laid out from it.
R16_SOURCES = $(addprefix $(R16_SRC)/,$(sort $(wildcard rtl/*.sv)))
R16_SETTINGS = BUILD=$(R16) TILE_SOURCES="$(R16_SOURCES)" TOP_SOURCES="$(R16_SOURCES)" CHECK_SOURCE=$(R16_SRC)

r16-synth: $(R16_SRC)/applied
	$(MAKE) --no-print-directory synth-tile synth-top $(R16_SETTINGS)

# The tile
# 1.6 changes nothing in the tile. Its level is a copy of 1.5's final tile, its extraction,
# views and slice sites, with the MD5 of every file, and sign-off judges it again under the
# shift mode that times scan_en.
R16_TILE := $(R16)/tile
R16_TILE_FILES := $(addprefix final/,puw_tile.odb puw_tile.def puw_tile.v puw_tile.gds puw_tile.sdc puw_tile.spef \
  final_electrical.rpt final_hold.rpt final_latency.rpt final_setup.rpt final_skew.rpt) \
  eco/puw_tile.odb eco/puw_tile.spef place/slice_sites.tsv \
  $(addprefix views/,puw_tile.lef puw_tile.gds puw_tile_slow.lib puw_tile_typical.lib puw_tile_fast.lib)
R16_TILE_VIEWS := $(R16_TILE)/views

$(R16_TILE)/copy.stamp: FORCE
	$(call stamp,$(addprefix $(R15_TILE)/,$(R16_TILE_FILES)),)

$(R16_TILE)/copied.md5: $(R16_TILE)/copy.stamp
	rm -rf $(addprefix $(R16_TILE)/,final eco place views start) $@
	for file in $(R16_TILE_FILES); do mkdir -p $(R16_TILE)/$$(dirname $$file) \
	  && cp $(R15_TILE)/$$file $(R16_TILE)/$$file || exit 1; done
	mkdir -p $(R16_TILE)/start && cp $(R15_TILE)/final/puw_tile.def $(R16_TILE)/start/puw_tile.def
	cd $(R16_TILE) && md5sum $(R16_TILE_FILES) > copied.md5.next
	cd $(R15_TILE) && md5sum -c --quiet $(abspath $(R16_TILE))/copied.md5.next
	mv $@.next $@
	@echo "Tile of 1.6: $(words $(R16_TILE_FILES)) files of 1.5's tile, final DEF MD5 $$(md5sum < $(R16_TILE)/final/puw_tile.def | cut -d' ' -f1)"

.PHONY: r16-tile
r16-tile: $(R16_TILE)/copied.md5

# ECO 3 at the top
# The top starts from a copy of 1.5's final database, the one that sign-off judged. The change
# script edits connections by query, and flow/r14/metal_route.tcl routes the touched nets
# again in one incremental session, with no placement, fill or repair step.
R16_TOP := $(R16)/top
R16_TIMES := $(R16)/times
R16_FLOW := flow/r14/metal_route.tcl flow/r15/spare_wiring.tcl tools/r14_trial.mk

r16_clock = @mkdir -p $(R16_TIMES) && date +%s.%N >> $(R16_TIMES)/$(1)

$(R16_TOP)/start.stamp: FORCE
	$(call stamp,$(addprefix $(R15_TOP)/final/puw_top.,odb def sdc),)

$(R16_TOP)/start/puw_top.def: $(R16_TOP)/start.stamp
	rm -rf $(R16_TOP)/start && mkdir -p $(R16_TOP)/start
	rm -f $(R16_TIMES)/top_*
	$(call r16_clock,top_start)
	cp $(R15_TOP)/final/puw_top.odb $(R15_TOP)/final/puw_top.sdc $(R16_TOP)/start/
	cp $(R15_TOP)/final/puw_top.def $(R16_TOP)/start/puw_top.def.next
	{ echo "Start: $(R15_TOP)/final/puw_top.def, MD5 $$(md5sum < $(R15_TOP)/final/puw_top.def | cut -d' ' -f1)"; \
	  echo "Start copy: $(R16_TOP)/start/puw_top.def, MD5 $$(md5sum < $(R16_TOP)/start/puw_top.def.next | cut -d' ' -f1)"; } \
	  > $(R16_TOP)/start/md5.txt
	@cat $(R16_TOP)/start/md5.txt
	mv $(R16_TOP)/start/puw_top.def.next $@
	$(call r16_clock,top_start)

# The top routes signals on M2 to M7, clocks from M4 up, as 1.5's change did.
R16_ROUTE_SETTINGS = METAL_DB=$(R16_TOP)/start/puw_top.odb METAL_CHANGE=flow/r16/top_change.tcl \
  METAL_OUT=$(R16_TOP)/eco3 FASTROUTE_TCL=$(ASAP7)/fastroute.tcl MIN_ROUTING_LAYER=M2 \
  MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 NUM_CORES=$(THREADS) DETAILED_ROUTE_ARGS="$(R15_ROUTE_ARGS)"

$(R16_TOP)/route.stamp $(R16_TOP)/eco3/6_1_fill.odb: THREADS = 4

$(R16_TOP)/route.stamp: $(R16_TOP)/start/puw_top.def FORCE
	$(call stamp,$< flow/r16/top_change.tcl $(R16_FLOW) $(TOOL_FILES),$(R16_ROUTE_SETTINGS))

$(R16_TOP)/eco3/6_1_fill.odb: $(R16_TOP)/route.stamp
	rm -rf $(R16_TOP)/eco3 && mkdir -p $(R16_TOP)/eco3
	rm -f $(R16_TIMES)/top_route
	$(call r16_clock,top_route)
	$(call layout_run,flow/r14/metal_route.tcl,$(R16_TOP)/eco3/route.log,$(R16_ROUTE_SETTINGS))
	$(call r16_clock,top_route)
	cat $(R15_TOP)/eco2/used_spares.txt $(R16_TOP)/eco3/used_spares.txt > $(R16_TOP)/used_spares.txt
	@grep -h -E '^(ECO 3|Metal change)' $(R16_TOP)/eco3/route.log

# Extraction, as sign-off extracts, which the final report, the views and our checks read
$(R16_TOP)/eco/puw_top.spef: $(R16_TOP)/eco3/6_1_fill.odb $(R16_TILE)/copied.md5
	rm -rf $(R16_TOP)/eco && mkdir -p $(R16_TOP)/eco
	$(call eco_layout,flow/top/write_def.tcl,$(R16_TOP)/eco/write_def.log,DEF_DB=$< DEF_OUT=$(R16_TOP)/eco/routed.def)
	$(call eco_extract,$(R16_TOP)/eco/routed.def,$(KIT_LEFS) $(R16_TILE_VIEWS)/puw_tile.lef,$@)
	cp $< $(R16_TOP)/eco/puw_top.odb

# Final report and GDS, as the flow makes each level's, from the routed database
R16_TOP_RESULTS := $(R16_TOP)/orfs/results/asap7/puw_top/base
$(R16_TOP)/final/puw_top.def: THREADS = 4
$(R16_TOP)/final/puw_top.def: export TILE_VIEWS = $(abspath $(R16_TILE_VIEWS))
$(R16_TOP)/final/puw_top.def: $(R16_TOP)/eco/puw_top.spef $(R16_TILE)/copied.md5
	rm -rf $(R16_TOP)/orfs && mkdir -p $(R16_TOP_RESULTS)
	cp $(R16_TOP)/eco3/6_1_fill.odb $(R16_TOP_RESULTS)/
	cp $(R16_TOP)/start/puw_top.sdc $(R16_TOP_RESULTS)/6_1_fill.sdc
	rm -f $(R16_TIMES)/top_final
	$(call r16_clock,top_final)
	$(call top_steps,$(TOP_CONFIG),$(R16_TOP)/orfs,do-6_report do-gds,puw_top,flow_final)
	$(call r16_clock,top_final)
	grep -q "puw_tile" $(R16_TOP)/orfs/logs/asap7/puw_top/base/6_1_merge.log \
	  && ! grep -q "LEF Cell 'puw_tile' ignored" $(R16_TOP)/orfs/logs/asap7/puw_top/base/6_1_merge.log \
	  || { echo "$(R16_TOP)/orfs/logs/asap7/puw_top/base/6_1_merge.log: the tile's GDS is not merged"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	for kind in odb v gds; do cp $(R16_TOP_RESULTS)/6_final.$$kind $(@D)/puw_top.$$kind || exit 1; done
	cp $(R16_TOP_RESULTS)/6_1_fill.sdc $(@D)/puw_top.sdc
	cp $(R16_TOP)/eco/puw_top.spef $(@D)/puw_top.spef
	$(call pnr_script,flow/top/write_def.tcl,$(@D)/write_def.log,DEF_DB=$(@D)/puw_top.odb DEF_OUT=$@.next)
	mv $@.next $@

# The top's hand-off views, as the top's own target makes them, with the tile's models
R16_TOP_VIEWS := $(R16_TOP)/views
R16_TOP_VIEW_OUTPUTS := $(addprefix $(R16_TOP_VIEWS)/,puw_top.lef puw_top_slow.lib puw_top_fast.lib)
R16_TOP_VIEW_SETTINGS = VIEW_DB=$(R16_TOP)/final/puw_top.odb VIEW_SPEF=$(R16_TOP)/eco/puw_top.spef \
  VIEW_SDC=$(R16_TOP_VIEWS)/puw_top_views.sdc VIEW_OUT=$(R16_TOP_VIEWS)
$(R16_TOP_VIEW_OUTPUTS): THREADS = 8

$(R16_TOP_VIEW_OUTPUTS) &: $(R16_TOP)/final/puw_top.def flow/top/views.tcl
	rm -rf $(R16_TOP_VIEWS) && mkdir -p $(R16_TOP_VIEWS)
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(R16_TOP_VIEWS)/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(R16_TOP_VIEWS)/environment.sdc|' $(TOP_SDC) > $(R16_TOP_VIEWS)/puw_top_views.sdc
	$(call pnr_script,flow/top/views.tcl,$(R16_TOP_VIEWS)/slow.log,$(R16_TOP_VIEW_SETTINGS) VIEW_CORNER=slow \
	  VIEW_LIBS="$(SLOW_LIBS) $(R16_TILE_VIEWS)/puw_tile_slow.lib")
	$(call pnr_script,flow/top/views.tcl,$(R16_TOP_VIEWS)/fast.log,$(R16_TOP_VIEW_SETTINGS) VIEW_CORNER=fast \
	  VIEW_LIBS="$(FAST_LIBS) $(R16_TILE_VIEWS)/puw_tile_fast.lib")
	@grep -h -E 'Top view' $(R16_TOP_VIEWS)/*.log

.PHONY: r16-top r16-top-views
r16-top-views: $(R16_TOP_VIEW_OUTPUTS)
r16-top: $(R16_TOP)/final/puw_top.def r16-top-views

# Release record: the twelve earlier final DEFs that this commit rebuilds, by their full MD5
.PHONY: r16-check-earlier run-signoff-r16-tile run-signoff-r16-top run-checks-r16-tile run-checks-r16-top \
  check-bumps-r16-top
r16-check-earlier:
	@mkdir -p $(R16)/checks
	@sed 's|  build/|  $(BUILD)/|' eco/r16_earlier.md5 | md5sum -c - > $(R16)/checks/earlier.txt 2>&1; status=$$?; \
	  cat $(R16)/checks/earlier.txt; test $$(grep -c ': OK$$' $(R16)/checks/earlier.txt) -eq 12 || status=1; \
	  test $$status -eq 0 && echo "earlier_layouts PASS" \
	  || { echo "earlier_layouts FAIL: the 1.0 to 1.5 layouts are not the released ones"; exit 1; }

# Sign-off and own checks of 1.6, which build nothing
run-signoff-r16-tile:
	$(SIGNOFF) run signoff/puw_tile_r16.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_tile-r16

run-signoff-r16-top:
	$(SIGNOFF) run signoff/puw_top_r16.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_top-r16

# Our checks read 1.6's layouts with 1.4's settings. The spare checks hold 1.6's layouts to the
# used spares of 1.5 and 1.6 together, and the mask layers compare 1.5 with 1.6.
R16_CHECK_SETTINGS = $(R14_SETTINGS) BUILD=$(R16) CHECK_SOURCE=$(R16_SRC) BUMP_TOML=signoff/puw_top_r16.toml \
  POST_GLOBAL_PLACE_TCL=
R16_SPARE_SETTINGS = R15_TILE_DEF=$(R16_TILE)/final/puw_tile.def R15_TOP_DEF=$(R16_TOP)/final/puw_top.def \
  R15_TOP_USED=$(R16_TOP)/used_spares.txt R15_SPARE_RESULTS=$(R16)/checks
R16_MASK_SETTINGS = R15_MASK_RESULTS=$(R16)/checks R15_MASK_LABELS="1.5 1.6" \
  R15_MASK_EARLIER_tile=$(R15_TILE)/final/puw_tile.gds R15_MASK_LATER_tile=$(R16_TILE)/final/puw_tile.gds \
  R15_MASK_EARLIER_top=$(R15_TOP)/final/puw_top.gds R15_MASK_LATER_top=$(R16_TOP)/final/puw_top.gds
r16_sources = @test -f $(R16_SRC)/applied || { echo "$(1) FAIL: no patched sources in $(R16_SRC) yet"; exit 1; }

run-checks-r16-tile:
	$(call r16_sources,checks puw_tile)
	$(MAKE) --no-print-directory -k run-checks-final-tile $(R16_CHECK_SETTINGS); status=$$?; \
	  $(MAKE) --no-print-directory -k r13-floorplan-selftest check-spares-r15-tile $(R16_SPARE_SETTINGS) || status=1; \
	  exit $$status

run-checks-r16-top:
	$(call r16_sources,checks puw_top)
	$(MAKE) --no-print-directory -k run-checks-top $(R16_CHECK_SETTINGS); status=$$?; \
	  $(MAKE) --no-print-directory -k check-spares-r15-top $(R16_SPARE_SETTINGS) || status=1; \
	  $(MAKE) --no-print-directory -k r15-mask-layers $(R16_MASK_SETTINGS) || status=1; exit $$status

check-bumps-r16-top:
	$(MAKE) --no-print-directory check-bumps-final-top $(R16_CHECK_SETTINGS)

# Function checks of 1.6 in full, since the RTL differs from 1.5's
.PHONY: function-r16-tile function-r16-top
function-r16-tile: r16-src
	$(SIGNOFF) run signoff/puw_tile_r16.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r16_tile

function-r16-top: r16-src
	$(SIGNOFF) run signoff/puw_top_r16.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_r16_top

# Slack of the changed paths in 1.5 and 1.6, one corner a session: the launch gate's output
# and the held answer's clear term
.PHONY: r16-changed-paths
R16_PATHS := $(R16)/checks/changed_paths
R16_PATHS_PINS := $(shell cat $(R16_TOP)/eco3/changed_pins.txt 2>/dev/null)
# $(call r16_paths,LABEL,FOLDER,CORNER,LIBS)
define r16_paths
$(call pnr_script,flow/r15/changed_paths.tcl,$(R16_PATHS)/$(1)_top_$(3).log,PATHS_LABEL=$(1)_top PATHS_CORNER=$(3) \
  PATHS_DB=$(2)/top/final/puw_top.odb PATHS_SPEF=$(2)/top/eco/puw_top.spef PATHS_SDC=constraints/puw_top_func.sdc \
  PATHS_OUTPUT_DELAYS=tools/output_delays.tcl PATHS_OUT=$(R16_PATHS) PATHS_LIBS="$(4)" PATHS_PINS='$(R16_PATHS_PINS)')
endef

r16-changed-paths: THREADS = 4
r16-changed-paths: $(R16_TOP)/final/puw_top.def
	@rm -rf $(R16_PATHS) && mkdir -p $(R16_PATHS)
	@test -n '$(R16_PATHS_PINS)' || { echo "r16-changed-paths: no pins in $(R16_TOP)/eco3/changed_pins.txt"; exit 1; }
	$(foreach release,1.5 1.6,$(foreach corner,slow fast,\
	  $(call r16_paths,r$(subst .,,$(release)),$(RELEASE_BUILD_$(release)),$(corner),$(if $(filter slow,$(corner)),$(SLOW_LIBS),$(FAST_LIBS)) $(RELEASE_BUILD_$(release))/tile/views/puw_tile_$(corner).lib)$(newline)))
	@grep -h '^Changed path' $(R16_PATHS)/*.log | tee $(R16_PATHS)/summary.txt

# Record of the top: the start's MD5, the change, what the router left and touched, run times
.PHONY: r16-record r16-pictures
r16-record: $(R16_TOP)/final/puw_top.def $(R16_TILE)/copied.md5 scripts/metal_change.py scripts/check_route.py
	@status=0; { cat $(R16_TOP)/start/md5.txt; \
	  grep -h -E '^(ECO 3|Metal change)' $(R16_TOP)/eco3/route.log; \
	  $(PYTHON) scripts/check_route.py --drc $(R16_TOP)/eco3/route_drc.rpt --antennas $(R16_TOP)/eco3/antennas.log \
	    || status=1; \
	  $(PYTHON) scripts/metal_change.py --before $(R16_TOP)/start/puw_top.def --after $(R16_TOP)/final/puw_top.def \
	    --touched $(R16_TOP)/eco3/touched_nets.txt --held-out $(R16_TOP)/held_nets.txt || status=1; \
	  echo "Final DEF: $(R16_TOP)/final/puw_top.def, MD5 $$(md5sum < $(R16_TOP)/final/puw_top.def | cut -d' ' -f1)"; \
	  echo "Tile: $(R16_TILE)/final/puw_tile.def, MD5 $$(md5sum < $(R16_TILE)/final/puw_tile.def | cut -d' ' -f1), 1.5's"; \
	  for step in start route final; do \
	    awk -v step=top_$$step 'NR == 1 {begin = $$1} NR == 2 {printf "Run time of %s: %.1f s\n", step, $$1 - begin; found = 1} \
	      END {if (!found) {print "Run time of " step ": not recorded"; exit 1}}' $(R16_TIMES)/top_$$step || status=1; \
	  done; } > $(R16_TOP)/record.txt 2>&1; \
	cat $(R16_TOP)/record.txt; test $$status -eq 0 || { echo "ECO 3 record of puw_top: FAIL"; exit 1; }

$(R16_TOP)/final/puw_top.png: $(R16_TOP)/final/puw_top.def $(R16_TILE)/copied.md5 flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_TILE_DEF=$(R16_TILE)/final/puw_tile.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(KIT_LEFS) $(R16_TILE_VIEWS)/puw_tile.lef" PICTURE_FULL=$(@D)/picture_full.png \
	  openroad -no_init -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	magick $(@D)/picture_full.png -resize 1200x $@
	rm $(@D)/picture_full.png

r16-pictures: $(R16_TOP)/final/puw_top.png

# Resets at a clock edge, in four states
# The bench must fail on 1.5's sources in both cases and pass on 1.6's. The run- target
# builds nothing, so that it can judge beside the release run's flows.
.PHONY: reset-edge-test run-reset-edge
reset-edge-test: r15-src r16-src
	$(MAKE) --no-print-directory run-reset-edge

run-reset-edge:
	$(call r16_sources,reset_edge)
	@test -f $(R15_SRC)/applied || { echo "reset_edge FAIL: no patched sources in $(R15_SRC) yet"; exit 1; }
	$(MAKE) --no-print-directory -k reset-edge-r15 reset-edge-r16
