# Release 1.5: ECO 2, made in metal alone on 1.4's final layouts with 1.4's spares
# The tile answers a read of an address that holds no register with zero data and no error,
# and the ring node moves from 0x50 to 0x52 (Interface, "Register map" and "Register ring").
# The RTL, model and bench changes are patches of their own, applied after 1.4's to a copy
# of the sources in $(R15_SRC), from which 1.5's sign-off reads.

R15 := $(BUILD)/r15
R15_SRC := $(R15)/src
R15_TILE_PATCH := eco/r15_tile_rtl.patch
R15_NODE_PATCH := eco/r15_node_rtl.patch
R15_TEST_PATCHES := $(wildcard eco/r15_model.patch eco/r15_bench.patch)
R15_PATCHES := $(R14_PATCHES) $(R15_TILE_PATCH) $(R15_NODE_PATCH) $(R15_TEST_PATCHES)

# Patched copies
# Besides 1.5's own, two copies hold 1.4's RTL with one of the two RTL patches and 1.5's
# model and bench, on which the 1.5 bench must fail in the other change's cases alone.
# $(call r15_copy,FOLDER,PATCHES)
define r15_copy
rm -rf $(1) && mkdir -p $(1)/designs
cp -r rtl tb model tests $(1)/
for patch in $(2); do patch -s -p1 -d $(1) < $$patch || exit 1; done
for design in designs/puw_tile.json design.json; do \
  sed -e 's,"\(rtl\|tb\|model\)/,"$(1)/\1/,' $$design > $(1)/$$design; done
touch $(1)/applied
endef

$(R15)/src.stamp: FORCE
	$(call stamp,$(ECO1_FROZEN) $(R15_PATCHES) eco/r15.mk,)

$(R15_SRC)/applied: $(R15)/src.stamp
	$(call r15_copy,$(R15_SRC),$(R15_PATCHES))

$(R15)/tile_only/applied: $(R15)/src.stamp
	$(call r15_copy,$(R15)/tile_only,$(R14_PATCHES) $(R15_TILE_PATCH) $(R15_TEST_PATCHES))

$(R15)/node_only/applied: $(R15)/src.stamp
	$(call r15_copy,$(R15)/node_only,$(R14_PATCHES) $(R15_NODE_PATCH) $(R15_TEST_PATCHES))

.PHONY: r15-src
r15-src: $(R15_SRC)/applied $(R15)/tile_only/applied $(R15)/node_only/applied

# Reference netlists
# Equivalence proves each ECO's netlist against a synthesis of 1.5's RTL, made as every
# release's synthesis is made. Nothing is laid out from it.
R15_SOURCES = $(addprefix $(R15_SRC)/,$(sort $(wildcard rtl/*.sv)))
R15_SETTINGS = BUILD=$(R15) TILE_SOURCES="$(R15_SOURCES)" TOP_SOURCES="$(R15_SOURCES)" CHECK_SOURCE=$(R15_SRC)

.PHONY: r15-synth
r15-synth: $(R15_SRC)/applied
	$(MAKE) --no-print-directory synth-tile synth-top $(R15_SETTINGS)

# ECO 2
# Each level starts from a copy of 1.4's final database, the one that sign-off judged. The
# change script edits connections by query, and flow/r14/metal_route.tcl routes the touched
# nets again in one incremental session: global routing, then detailed routing, with no
# placement, fill or repair step. The router may bridge an antenna in metal but add no cell.
R15_ROUTE_ARGS = $(R14_TRIAL_ROUTE_ARGS)
R15_FLOW := flow/r14/metal_route.tcl flow/r15/spare_wiring.tcl tools/r14_trial.mk
R15_TILE := $(R15)/tile
R15_TOP := $(R15)/top
R15_TILE_VIEWS := $(R15_TILE)/views
R15_TIMES := $(R15)/times

# Wall time of a step: $(call r15_clock,STEP) ahead of it and again after it
r15_clock = @mkdir -p $(R15_TIMES) && date +%s.%N >> $(R15_TIMES)/$(1)

.PHONY: r15-start r15-tile r15-top r15-tile-views r15-top-views

# Copy of a final 1.4 level: $(call r15_start,LEVEL,DESIGN)
define r15_start
rm -rf $(R15)/$(1)/start && mkdir -p $(R15)/$(1)/start
rm -f $(R15_TIMES)/$(1)_*
$(call r15_clock,$(1)_start)
cp $(R14)/$(1)/final/$(2).odb $(R14)/$(1)/final/$(2).sdc $(R15)/$(1)/start/
cp $(R14)/$(1)/final/$(2).def $(R15)/$(1)/start/$(2).def.next
{ echo "Start: $(R14)/$(1)/final/$(2).def, MD5 $$(md5sum < $(R14)/$(1)/final/$(2).def | cut -d' ' -f1)"; \
  echo "Start copy: $(R15)/$(1)/start/$(2).def, MD5 $$(md5sum < $(R15)/$(1)/start/$(2).def.next | cut -d' ' -f1)"; } \
  > $(R15)/$(1)/start/md5.txt
@cat $(R15)/$(1)/start/md5.txt
mv $(R15)/$(1)/start/$(2).def.next $(R15)/$(1)/start/$(2).def
$(call r15_clock,$(1)_start)
endef

$(R15_TILE)/start.stamp: FORCE
	$(call stamp,$(addprefix $(R14)/tile/final/puw_tile.,odb def sdc) $(R14)/tile/place/slice_sites.tsv,)

$(R15_TOP)/start.stamp: FORCE
	$(call stamp,$(addprefix $(R14)/top/final/puw_top.,odb def sdc),)

# The tile's floorplan check reads the slices' sites of its placement, which 1.5 keeps.
$(R15_TILE)/start/puw_tile.def: $(R15_TILE)/start.stamp
	$(call r15_start,tile,puw_tile)
	rm -rf $(R15_TILE)/place && mkdir -p $(R15_TILE)/place
	cp $(R14)/tile/place/slice_sites.tsv $(R15_TILE)/place/

$(R15_TOP)/start/puw_top.def: $(R15_TOP)/start.stamp
	$(call r15_start,top,puw_top)

r15-start: $(R15_TILE)/start/puw_tile.def $(R15_TOP)/start/puw_top.def

# Connection edits and routing: $(call r15_route,LEVEL,DESIGN,SETTINGS)
# The tile routes signals on M2 to M5 and the top on M2 to M7, clocks from M4 up at both.
r15_route_settings = METAL_DB=$(R15)/$(1)/start/$(2).odb METAL_CHANGE=flow/r15/$(1)_change.tcl \
  METAL_OUT=$(R15)/$(1)/eco2 FASTROUTE_TCL=$(ASAP7)/fastroute.tcl MIN_ROUTING_LAYER=M2 \
  MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=$(3) NUM_CORES=$(THREADS) DETAILED_ROUTE_ARGS="$(R15_ROUTE_ARGS)"

define r15_route
rm -rf $(R15)/$(1)/eco2 && mkdir -p $(R15)/$(1)/eco2
rm -f $(R15_TIMES)/$(1)_route
$(call r15_clock,$(1)_route)
$(call layout_run,flow/r14/metal_route.tcl,$(R15)/$(1)/eco2/route.log,$(call r15_route_settings,$(1),$(2),$(3)))
$(call r15_clock,$(1)_route)
@grep -h -E '^(ECO 2|Metal change)' $(R15)/$(1)/eco2/route.log
endef

$(R15_TILE)/route.stamp $(R15_TOP)/route.stamp: THREADS = 4
$(R15_TILE)/eco2/6_1_fill.odb $(R15_TOP)/eco2/6_1_fill.odb: THREADS = 4

$(R15_TILE)/route.stamp: $(R15_TILE)/start/puw_tile.def FORCE
	$(call stamp,$< flow/r15/tile_change.tcl $(R15_FLOW) $(TOOL_FILES),$(call r15_route_settings,tile,puw_tile,M5))

$(R15_TOP)/route.stamp: $(R15_TOP)/start/puw_top.def FORCE
	$(call stamp,$< flow/r15/top_change.tcl $(R15_FLOW) $(TOOL_FILES),$(call r15_route_settings,top,puw_top,M7))

$(R15_TILE)/eco2/6_1_fill.odb: $(R15_TILE)/route.stamp
	$(call r15_route,tile,puw_tile,M5)

$(R15_TOP)/eco2/6_1_fill.odb: $(R15_TOP)/route.stamp
	$(call r15_route,top,puw_top,M7)

# Extraction, as sign-off extracts, which the final report, the views and our checks read
# $(call r15_extract,LEVEL,DESIGN,LEFS)
define r15_extract
rm -rf $(R15)/$(1)/eco && mkdir -p $(R15)/$(1)/eco
$(call eco_layout,flow/top/write_def.tcl,$(R15)/$(1)/eco/write_def.log,DEF_DB=$(R15)/$(1)/eco2/6_1_fill.odb DEF_OUT=$(R15)/$(1)/eco/routed.def)
$(call eco_extract,$(R15)/$(1)/eco/routed.def,$(3),$(R15)/$(1)/eco/$(2).spef)
cp $(R15)/$(1)/eco2/6_1_fill.odb $(R15)/$(1)/eco/$(2).odb
endef

$(R15_TILE)/eco/puw_tile.spef: $(R15_TILE)/eco2/6_1_fill.odb
	$(call r15_extract,tile,puw_tile,$(KIT_LEFS))

$(R15_TOP)/eco/puw_top.spef: $(R15_TOP)/eco2/6_1_fill.odb $(R15_TILE_VIEWS)/puw_tile.lef
	$(call r15_extract,top,puw_top,$(KIT_LEFS) $(R15_TILE_VIEWS)/puw_tile.lef)

# Final report and GDS, as the flow makes each level's, from the routed database
R15_TILE_RESULTS := $(R15_TILE)/orfs/results/asap7/puw_tile/base
R15_TOP_RESULTS := $(R15_TOP)/orfs/results/asap7/puw_top/base
$(R15_TILE)/final/puw_tile.def $(R15_TOP)/final/puw_top.def: THREADS = 4

$(R15_TILE)/final/puw_tile.def: export FINAL_TIMING_SPEF = $(abspath $(R15_TILE)/eco/puw_tile.spef)
$(R15_TILE)/final/puw_tile.def: export FINAL_OUTPUT_DELAYS = $(CURDIR)/tools/output_delays.tcl
$(R15_TILE)/final/puw_tile.def: $(R15_TILE)/eco/puw_tile.spef
	rm -rf $(R15_TILE)/orfs && mkdir -p $(R15_TILE_RESULTS)
	cp $(R15_TILE)/eco2/6_1_fill.odb $(R15_TILE_RESULTS)/
	cp $(R15_TILE)/start/puw_tile.sdc $(R15_TILE_RESULTS)/6_1_fill.sdc
	rm -f $(R15_TIMES)/tile_final
	$(call r15_clock,tile_final)
	$(call layout_steps,$(TILE_CONFIG),$(R15_TILE)/orfs,do-6_report do-gds,puw_tile,flow_final)
	$(call r15_clock,tile_final)
	@grep -h -E 'Routed timing|Routed cells|Design area' $(R15_TILE)/orfs/logs/asap7/puw_tile/base/6_report.log
	rm -rf $(@D) && mkdir -p $(@D)
	for kind in odb v gds; do cp $(R15_TILE_RESULTS)/6_final.$$kind $(@D)/puw_tile.$$kind || exit 1; done
	cp $(R15_TILE_RESULTS)/6_1_fill.sdc $(@D)/puw_tile.sdc
	cp $(R15_TILE)/eco/puw_tile.spef $(@D)/puw_tile.spef
	cp $(R15_TILE)/orfs/reports/asap7/puw_tile/base/final_*.rpt $(@D)/
	cp $(R15_TILE_RESULTS)/6_final.def $@

# The tile's views, one session a corner, as the tile's own target makes them
R15_TILE_VIEW_OUTPUTS := $(addprefix $(R15_TILE_VIEWS)/,puw_tile.lef puw_tile_slow.lib puw_tile_typical.lib puw_tile_fast.lib)
R15_TILE_VIEW_SETTINGS = VIEW_DB=$(R15_TILE)/final/puw_tile.odb VIEW_SPEF=$(R15_TILE)/eco/puw_tile.spef \
  VIEW_SDC=$(R15_TILE_VIEWS)/puw_tile_views.sdc VIEW_OUT=$(R15_TILE_VIEWS)
$(R15_TILE_VIEW_OUTPUTS): THREADS = 8

$(R15_TILE_VIEW_OUTPUTS) &: $(R15_TILE)/final/puw_tile.def flow/tile/views.tcl
	rm -rf $(R15_TILE_VIEWS) && mkdir -p $(R15_TILE_VIEWS)
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(R15_TILE_VIEWS)/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(R15_TILE_VIEWS)/environment.sdc|' $(TILE_SDC) > $(R15_TILE_VIEWS)/puw_tile_views.sdc
	$(call layout_run,flow/tile/views.tcl,$(R15_TILE_VIEWS)/slow.log,$(R15_TILE_VIEW_SETTINGS) VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)")
	$(call layout_run,flow/tile/views.tcl,$(R15_TILE_VIEWS)/typical.log,$(R15_TILE_VIEW_SETTINGS) VIEW_CORNER=typical VIEW_LIBS="$(TILE_TYPICAL_LIBS)")
	$(call layout_run,flow/tile/views.tcl,$(R15_TILE_VIEWS)/fast.log,$(R15_TILE_VIEW_SETTINGS) VIEW_CORNER=fast VIEW_LIBS="$(TILE_FAST_LIBS)")
	cp $(R15_TILE)/final/puw_tile.gds $(R15_TILE_VIEWS)/
	@grep -h -E 'Tile view' $(R15_TILE_VIEWS)/*.log
	@cmp -s $(R14)/tile/views/puw_tile.lef $(R15_TILE_VIEWS)/puw_tile.lef \
	  && echo "Tile view: the LEF of 1.5 equals 1.4's" || { echo "Tile view: the LEF of 1.5 differs from 1.4's"; exit 1; }

r15-tile-views: $(R15_TILE_VIEW_OUTPUTS)
r15-tile: $(R15_TILE)/final/puw_tile.def r15-tile-views

# The top, with the 1.5 tile's views and GDS
$(R15_TOP)/final/puw_top.def: export TILE_VIEWS = $(abspath $(R15_TILE_VIEWS))
$(R15_TOP)/final/puw_top.def: $(R15_TOP)/eco/puw_top.spef $(R15_TILE_VIEW_OUTPUTS)
	rm -rf $(R15_TOP)/orfs && mkdir -p $(R15_TOP_RESULTS)
	cp $(R15_TOP)/eco2/6_1_fill.odb $(R15_TOP_RESULTS)/
	cp $(R15_TOP)/start/puw_top.sdc $(R15_TOP_RESULTS)/6_1_fill.sdc
	rm -f $(R15_TIMES)/top_final
	$(call r15_clock,top_final)
	$(call top_steps,$(TOP_CONFIG),$(R15_TOP)/orfs,do-6_report do-gds,puw_top,flow_final)
	$(call r15_clock,top_final)
	grep -q "puw_tile" $(R15_TOP)/orfs/logs/asap7/puw_top/base/6_1_merge.log \
	  && ! grep -q "LEF Cell 'puw_tile' ignored" $(R15_TOP)/orfs/logs/asap7/puw_top/base/6_1_merge.log \
	  || { echo "$(R15_TOP)/orfs/logs/asap7/puw_top/base/6_1_merge.log: the tile's GDS is not merged"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	for kind in odb v gds; do cp $(R15_TOP_RESULTS)/6_final.$$kind $(@D)/puw_top.$$kind || exit 1; done
	cp $(R15_TOP_RESULTS)/6_1_fill.sdc $(@D)/puw_top.sdc
	cp $(R15_TOP)/eco/puw_top.spef $(@D)/puw_top.spef
	$(call pnr_script,flow/top/write_def.tcl,$(@D)/write_def.log,DEF_DB=$(@D)/puw_top.odb DEF_OUT=$@.next)
	mv $@.next $@

r15-top: $(R15_TOP)/final/puw_top.def r15-top-views

# Release record: the ten earlier final DEFs that this commit rebuilds, by their full MD5
.PHONY: r15-check-earlier run-signoff-r15-tile run-signoff-r15-top run-checks-r15-tile run-checks-r15-top \
  check-bumps-r15-top
r15-check-earlier:
	@mkdir -p $(R15)/checks
	@sed 's|  build/|  $(BUILD)/|' eco/r15_earlier.md5 | md5sum -c - > $(R15)/checks/earlier.txt 2>&1; status=$$?; \
	  cat $(R15)/checks/earlier.txt; test $$(grep -c ': OK$$' $(R15)/checks/earlier.txt) -eq 10 || status=1; \
	  test $$status -eq 0 && echo "earlier_layouts PASS" \
	  || { echo "earlier_layouts FAIL: the 1.0 to 1.4 layouts are not the released ones"; exit 1; }

# Sign-off and own checks of 1.5, which build nothing
run-signoff-r15-tile:
	$(SIGNOFF) run signoff/puw_tile_r15.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_tile-r15

run-signoff-r15-top:
	$(SIGNOFF) run signoff/puw_top_r15.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_top-r15

# Our checks read 1.5's layouts with 1.4's settings. The spare step's own checks expect every
# spare tied, so they give way to the 1.5 branch of eco/r15_checks.mk.
R15_CHECK_SETTINGS = $(R14_SETTINGS) BUILD=$(R15) CHECK_SOURCE=$(R15_SRC) BUMP_TOML=signoff/puw_top_r15.toml \
  POST_GLOBAL_PLACE_TCL=
r15_sources = @test -f $(R15_SRC)/applied || { echo "$(1) FAIL: no patched sources in $(R15_SRC) yet"; exit 1; }

run-checks-r15-tile:
	$(call r15_sources,checks puw_tile)
	$(MAKE) --no-print-directory -k run-checks-final-tile $(R15_CHECK_SETTINGS); status=$$?; \
	  $(MAKE) --no-print-directory -k r13-floorplan-selftest check-spares-r15-tile || status=1; exit $$status

run-checks-r15-top:
	$(call r15_sources,checks puw_top)
	$(MAKE) --no-print-directory -k run-checks-top $(R15_CHECK_SETTINGS); status=$$?; \
	  $(MAKE) --no-print-directory -k check-spares-r15-top check-selftest-spares-r15 r15-mask-layers \
	    r15-mask-layers-selftest || status=1; exit $$status

check-bumps-r15-top:
	$(MAKE) --no-print-directory check-bumps-final-top $(R15_CHECK_SETTINGS)

# The top's hand-off views, as the top's own target makes them, with the 1.5 tile's models
R15_TOP_VIEWS := $(R15_TOP)/views
R15_TOP_VIEW_OUTPUTS := $(addprefix $(R15_TOP_VIEWS)/,puw_top.lef puw_top_slow.lib puw_top_fast.lib)
R15_TOP_VIEW_SETTINGS = VIEW_DB=$(R15_TOP)/final/puw_top.odb VIEW_SPEF=$(R15_TOP)/eco/puw_top.spef \
  VIEW_SDC=$(R15_TOP_VIEWS)/puw_top_views.sdc VIEW_OUT=$(R15_TOP_VIEWS)
$(R15_TOP_VIEW_OUTPUTS): THREADS = 8

$(R15_TOP_VIEW_OUTPUTS) &: $(R15_TOP)/final/puw_top.def flow/top/views.tcl
	rm -rf $(R15_TOP_VIEWS) && mkdir -p $(R15_TOP_VIEWS)
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(R15_TOP_VIEWS)/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(R15_TOP_VIEWS)/environment.sdc|' $(TOP_SDC) > $(R15_TOP_VIEWS)/puw_top_views.sdc
	$(call pnr_script,flow/top/views.tcl,$(R15_TOP_VIEWS)/slow.log,$(R15_TOP_VIEW_SETTINGS) VIEW_CORNER=slow \
	  VIEW_LIBS="$(SLOW_LIBS) $(R15_TILE_VIEWS)/puw_tile_slow.lib")
	$(call pnr_script,flow/top/views.tcl,$(R15_TOP_VIEWS)/fast.log,$(R15_TOP_VIEW_SETTINGS) VIEW_CORNER=fast \
	  VIEW_LIBS="$(FAST_LIBS) $(R15_TILE_VIEWS)/puw_tile_fast.lib")
	@grep -h -E 'Top view' $(R15_TOP_VIEWS)/*.log

r15-top-views: $(R15_TOP_VIEW_OUTPUTS)

# Slack of the changed paths in 1.4 and 1.5, one corner a session: the setup figure counts at
# the slow corner and the hold figure at the fast one.
.PHONY: r15-changed-paths
define newline


endef
R15_PATHS := $(R15)/checks/changed_paths
R15_PATHS_PINS_tile := u_cal.cal_rsp_error$$_SDFF_PP0_/D
R15_PATHS_PINS_top := _10686_/Y
# $(call r15_paths,LABEL,LEVEL,DESIGN,FOLDER,CORNER,LIBS)
define r15_paths
$(call pnr_script,flow/r15/changed_paths.tcl,$(R15_PATHS)/$(1)_$(2)_$(5).log,PATHS_LABEL=$(1)_$(2) PATHS_CORNER=$(5) \
  PATHS_DB=$(4)/$(2)/final/$(3).odb PATHS_SPEF=$(4)/$(2)/eco/$(3).spef PATHS_SDC=constraints/$(3)_func.sdc \
  PATHS_OUTPUT_DELAYS=tools/output_delays.tcl PATHS_OUT=$(R15_PATHS) PATHS_LIBS="$(6)" PATHS_PINS='$(R15_PATHS_PINS_$(2))')
endef

r15-changed-paths: THREADS = 4
r15-changed-paths:
	@rm -rf $(R15_PATHS) && mkdir -p $(R15_PATHS)
	$(foreach release,1.4 1.5,$(foreach corner,slow fast,\
	  $(call r15_paths,r$(subst .,,$(release)),tile,puw_tile,$(RELEASE_BUILD_$(release)),$(corner),$(if $(filter slow,$(corner)),$(SLOW_LIBS),$(FAST_LIBS)))$(newline)\
	  $(call r15_paths,r$(subst .,,$(release)),top,puw_top,$(RELEASE_BUILD_$(release)),$(corner),$(if $(filter slow,$(corner)),$(SLOW_LIBS),$(FAST_LIBS)) $(RELEASE_BUILD_$(release))/tile/views/puw_tile_$(corner).lib)$(newline)))
	@grep -h '^Changed path' $(R15_PATHS)/*.log | tee $(R15_PATHS)/summary.txt

# Record of each level: the start's MD5, the change, what the router left and touched, and run times
.PHONY: r15-record
# $(call r15_record,LEVEL,DESIGN)
define r15_record
@status=0; { cat $(R15)/$(1)/start/md5.txt; \
  grep -h -E '^(ECO 2|Metal change)' $(R15)/$(1)/eco2/route.log; \
  $(PYTHON) scripts/check_route.py --drc $(R15)/$(1)/eco2/route_drc.rpt --antennas $(R15)/$(1)/eco2/antennas.log \
    || status=1; \
  $(PYTHON) scripts/metal_change.py --before $(R15)/$(1)/start/$(2).def --after $(R15)/$(1)/final/$(2).def \
    --touched $(R15)/$(1)/eco2/touched_nets.txt --held-out $(R15)/$(1)/held_nets.txt || status=1; \
  echo "Final DEF: $(R15)/$(1)/final/$(2).def, MD5 $$(md5sum < $(R15)/$(1)/final/$(2).def | cut -d' ' -f1)"; \
  for step in start route final; do \
    awk -v step=$(1)_$$step 'NR == 1 {begin = $$1} NR == 2 {printf "Run time of %s: %.1f s\n", step, $$1 - begin; found = 1} \
      END {if (!found) {print "Run time of " step ": not recorded"; exit 1}}' $(R15_TIMES)/$(1)_$$step || status=1; \
  done; } > $(R15)/$(1)/record.txt 2>&1; \
cat $(R15)/$(1)/record.txt; test $$status -eq 0 || { echo "ECO 2 record of $(2): FAIL"; exit 1; }
endef

r15-record: $(R15_TILE)/final/puw_tile.def $(R15_TOP)/final/puw_top.def scripts/metal_change.py scripts/check_route.py
	$(call r15_record,tile,puw_tile)
	$(call r15_record,top,puw_top)

# Pictures of the 1.5 levels, drawn as each level's own target draws them
.PHONY: r15-pictures
$(R15_TILE)/final/puw_tile.png: $(R15_TILE)/final/puw_tile.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS)" \
	  openroad -no_init -exit flow/tile/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

$(R15_TOP)/final/puw_top.png: $(R15_TOP)/final/puw_top.def $(R15_TILE)/final/puw_tile.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_TILE_DEF=$(R15_TILE)/final/puw_tile.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(KIT_LEFS) $(R15_TILE_VIEWS)/puw_tile.lef" PICTURE_FULL=$(@D)/picture_full.png \
	  openroad -no_init -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	magick $(@D)/picture_full.png -resize 1200x $@
	rm $(@D)/picture_full.png

r15-pictures: $(R15_TILE)/final/puw_tile.png $(R15_TOP)/final/puw_top.png
