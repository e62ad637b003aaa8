# ECO 1: a full weight of 256
# The patches of this folder apply to a copy of the frozen sources in $(ECO1)/src, from
# which the ECO's synthesis, bench and sign-off read. The frozen RTL, bench and model stay
# as they are, so the 1.0 databases still build from them.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1_rtl.patch $(wildcard eco/eco1_model.patch eco/eco1_bench.patch)
ECO1_FROZEN := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/cells/*.sv model/*.py tests/cases/*)) \
  designs/puw_tile.json design.json

# Patched copy
$(ECO1)/src.stamp: FORCE
	$(call stamp,$(ECO1_FROZEN) $(ECO1_PATCHES) eco/eco1.mk,)

$(ECO1_SRC)/applied: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/designs
	cp -r rtl tb model tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	for design in designs/puw_tile.json design.json; do \
	  sed -e 's,"\(rtl\|tb\|model\)/,"build/eco1/src/\1/,' $$design > $(ECO1_SRC)/$$design; done
	touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

# Synthesis of the patched RTL, the netlist that equivalence compares the ECO layouts with
ECO1_SOURCES = $(addprefix $(ECO1_SRC)/,$(sort $(wildcard rtl/*.sv)))

$(ECO1)/tile/synth.stamp: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(ECO1_SOURCES) $(TILE_SDC) $(TILE_SDC_PARTS) $(TOOL_FILES),)

$(ECO1)/tile/synth/puw_tile.v: $(ECO1)/tile/synth.stamp
	$(call synthesize,puw_tile,$(ECO1_SOURCES),$(TILE_SDC),,,$(ECO1)/tile/synth)

$(ECO1)/top/synth.stamp: $(ECO1_SRC)/applied FORCE
	$(call stamp,$(ECO1_SOURCES) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOOL_FILES),)

$(ECO1)/top/synth/puw_top.v: $(ECO1)/top/synth.stamp
	$(call synthesize,puw_top,$(ECO1_SOURCES),$(TOP_SDC),,puw_tile,$(ECO1)/top/synth)

.PHONY: eco1-synth
eco1-synth: $(ECO1)/tile/synth/puw_tile.v $(ECO1)/top/synth/puw_top.v

# Tile ECO
# The start is the tile that the 1.0 sign-off judged, build/tile/final/puw_tile.odb. The clamp's
# nets are found on its netlist by simulation; the edit adds the new cells into fill near
# the cells they connect to, routes only the nets whose pins changed, and then passes the
# rounds of the routed ECO stage, the finish and the views as 1.0's tile did.
ECO1_TILE := $(ECO1)/tile
ECO1_TILE_RESULTS := $(ECO1_TILE)/orfs/results/asap7/puw_tile/base
ECO1_TILE_LOGS := $(ECO1_TILE)/orfs/logs/asap7/puw_tile/base
ECO1_TILE_REPORTS := $(ECO1_TILE)/orfs/reports/asap7/puw_tile/base
ECO1_EDIT_SETTINGS = ECO1_DB=$(TILE)/final/puw_tile.odb ECO1_NETS=$(ECO1_TILE)/clamp_nets.txt \
  ECO1_FILL_CELLS="$(LAYOUT_FILL_CELLS)" ECO1_LAYERS=M2-M5 ECO1_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO1_OUT=$(ECO1_TILE)/edit

$(ECO1_TILE)/clamp_nets.txt: $(TILE)/final/puw_tile.v eco/eco1_find_nets.py
	@mkdir -p $(@D)
	$(PYTHON) eco/eco1_find_nets.py $< --libs $(SLOW_LIBS) --output $@ > /dev/null
	@grep -v '^#' $@

$(ECO1_TILE)/edit.stamp: $(TILE)/final/puw_tile.odb $(ECO1_TILE)/clamp_nets.txt FORCE
	$(call stamp,$(TILE)/final/puw_tile.odb $(ECO1_TILE)/clamp_nets.txt eco/tile_eco1.tcl eco/eco1.mk,$(ECO1_EDIT_SETTINGS))

$(ECO1_TILE)/edit/puw_tile.odb: $(ECO1_TILE)/edit.stamp
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call eco_layout,eco/tile_eco1.tcl,$(@D)/edit.log,$(ECO1_EDIT_SETTINGS))
	@grep -h '^ECO 1' $(@D)/edit.log
	@test -f $(@D)/route_drc.rpt && ! grep -q 'violation' $(@D)/route_drc.rpt \
	  || { echo "$(@D)/route_drc.rpt: the router left violations"; exit 1; }

# Rounds of the routed ECO stage, with 1.0's margins
$(ECO1_TILE)/eco.stamp: $(ECO1_TILE)/edit/puw_tile.odb FORCE
	$(call stamp,$< tools/eco.tcl tools/output_delays.tcl tools/eco_extract.tcl tools/eco.mk flow/top/write_def.tcl \
	  $(TILE_SDC) $(TILE_SDC_PARTS) $(TOOL_FILES),$(TILE_ECO_SETTINGS))

$(ECO1_TILE)/eco/puw_tile.odb: $(ECO1_TILE)/eco.stamp
	$(call eco_round,$(ECO1_TILE)/edit/puw_tile.odb,$(KIT_LEFS),$(@D),puw_tile,$(TILE_ECO_SETTINGS))
	@test "$$(cat $(@D)/verdict)" = closed \
	  || { echo "$(@D)/verdict: the ECO tile needed a timing repair, which would replace its fill"; exit 1; }

# Finish, as 1.0's final stage
$(ECO1_TILE)/final.stamp: $(ECO1_TILE)/eco/puw_tile.odb FORCE
	$(call stamp,$< flow/tile/final.tcl tools/output_delays.tcl $(TILE_CONFIG) $(TILE_TOOL_FILES) $(TOOL_FILES),)

$(ECO1_TILE)/final/puw_tile.def: export FINAL_TIMING_SPEF = $(abspath $(ECO1_TILE)/eco/puw_tile.spef)
$(ECO1_TILE)/final/puw_tile.def: export FINAL_OUTPUT_DELAYS = $(CURDIR)/tools/output_delays.tcl
$(ECO1_TILE)/final/puw_tile.def: $(ECO1_TILE)/final.stamp
	rm -rf $(ECO1_TILE)/orfs && mkdir -p $(ECO1_TILE_RESULTS)
	cp $(ECO1_TILE)/eco/puw_tile.odb $(ECO1_TILE_RESULTS)/5_route.odb
	cp $(TILE)/route/5_route.sdc $(ECO1_TILE_RESULTS)/
	$(call layout_steps,$(TILE_CONFIG),$(ECO1_TILE)/orfs,do-finish do-gds,puw_tile,flow_final)
	@grep -h -E 'Routed timing|Routed cells|Design area' $(ECO1_TILE_LOGS)/6_report.log
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(ECO1_TILE_RESULTS)/6_final.gds $(@D)/puw_tile.gds
	cp $(ECO1_TILE_RESULTS)/6_final.v $(@D)/puw_tile.v
	cp $(ECO1_TILE_RESULTS)/6_final.odb $(@D)/puw_tile.odb
	cp $(ECO1_TILE_RESULTS)/6_final.spef $(@D)/puw_tile.spef
	cp $(ECO1_TILE_RESULTS)/6_final.sdc $(@D)/puw_tile.sdc
	cp $(ECO1_TILE_REPORTS)/final_*.rpt $(@D)/
	cp $(ECO1_TILE_RESULTS)/6_final.def $@

# The place stage's files that the own checks read, which the ECO leaves as they are
$(ECO1_TILE)/place/slice_sites.tsv: $(TILE)/place/puw_tile.def
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE)/place/slice_sites.tsv $(TILE)/place/puw_tile.def $(TILE)/place/puw_tile.v $(@D)/

.PHONY: eco1-edit-tile eco1-final-tile
eco1-edit-tile: $(ECO1_TILE)/edit/puw_tile.odb
eco1-final-tile: $(ECO1_TILE)/final/puw_tile.def $(ECO1_TILE)/place/slice_sites.tsv

# Views of the ECO tile for the top, as 1.0's
ECO1_TILE_VIEWS := $(ECO1_TILE)/views
ECO1_TILE_VIEW_OUTPUTS := $(addprefix $(ECO1_TILE_VIEWS)/,puw_tile.lef puw_tile_slow.lib puw_tile_typical.lib puw_tile_fast.lib)
$(ECO1_TILE_VIEW_OUTPUTS): THREADS = 8
ECO1_TILE_VIEW_SETTINGS = VIEW_DB=$(ECO1_TILE)/final/puw_tile.odb VIEW_SPEF=$(ECO1_TILE)/eco/puw_tile.spef \
  VIEW_SDC=$(ECO1_TILE_VIEWS)/puw_tile_views.sdc VIEW_OUT=$(ECO1_TILE_VIEWS)

$(ECO1_TILE)/views.stamp: $(ECO1_TILE)/final/puw_tile.def FORCE
	$(call stamp,$< $(ECO1_TILE)/eco/puw_tile.spef flow/tile/views.tcl $(TILE_SDC) $(TILE_SDC_PARTS) $(TILE_TOOL_FILES),)

$(ECO1_TILE_VIEW_OUTPUTS) &: $(ECO1_TILE)/views.stamp
	rm -rf $(ECO1_TILE_VIEWS) && mkdir -p $(ECO1_TILE_VIEWS)
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(ECO1_TILE_VIEWS)/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(ECO1_TILE_VIEWS)/environment.sdc|' $(TILE_SDC) > $(ECO1_TILE_VIEWS)/puw_tile_views.sdc
	$(call layout_run,flow/tile/views.tcl,$(ECO1_TILE_VIEWS)/slow.log,$(ECO1_TILE_VIEW_SETTINGS) VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)")
	$(call layout_run,flow/tile/views.tcl,$(ECO1_TILE_VIEWS)/typical.log,$(ECO1_TILE_VIEW_SETTINGS) VIEW_CORNER=typical VIEW_LIBS="$(TILE_TYPICAL_LIBS)")
	$(call layout_run,flow/tile/views.tcl,$(ECO1_TILE_VIEWS)/fast.log,$(ECO1_TILE_VIEW_SETTINGS) VIEW_CORNER=fast VIEW_LIBS="$(TILE_FAST_LIBS)")
	cp $(ECO1_TILE)/final/puw_tile.gds $(ECO1_TILE_VIEWS)/
	@grep -h -E 'Tile view' $(ECO1_TILE_VIEWS)/*.log

.PHONY: eco1-views-tile eco1-tile
eco1-views-tile: $(ECO1_TILE_VIEW_OUTPUTS)
eco1-tile: eco1-final-tile eco1-views-tile

# Top with the ECO tile
# The top keeps 1.0's netlist, placement, tree and wires, so its final database, DEF,
# netlist and parasitics are 1.0's, byte for byte. Only the GDS is merged again, with the
# ECO tile's. The frozen check starts from 1.0's final database, so it compares two files.
ECO1_TOP := $(ECO1)/top
ECO1_TOP_RESULTS := $(ECO1_TOP)/orfs/results/asap7/puw_top/base
ECO1_TOP_LOGS := $(ECO1_TOP)/orfs/logs/asap7/puw_top/base

$(ECO1_TOP)/final.stamp: $(TOP)/final/puw_top.gds $(ECO1_TILE_VIEW_OUTPUTS) FORCE
	$(call stamp,$(addprefix $(TOP)/final/puw_top.,def v odb spef sdc) $(TOP_RESULTS)/6_final.odb $(ECO1_TILE)/final/puw_tile.gds \
	  $(ECO1_TILE_VIEW_OUTPUTS) eco/eco1.mk tools/top.mk $(TOOL_FILES),$(shell sha256sum $(TOP_CONFIG)))

$(ECO1_TOP)/final/puw_top.gds: export TILE_VIEWS = $(abspath $(ECO1_TILE_VIEWS))
$(ECO1_TOP)/final/puw_top.gds: $(ECO1_TOP)/final.stamp
	rm -rf $(ECO1_TOP)/orfs && mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_LOGS)
	cp $(addprefix $(TOP_RESULTS)/,6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef 6_1_fill.odb 6_1_fill.sdc) $(ECO1_TOP_RESULTS)/
	$(call top_steps,$(TOP_CONFIG),$(ECO1_TOP)/orfs,do-gds,puw_top,flow_gds)
	grep -q "puw_tile" $(ECO1_TOP_LOGS)/6_1_merge.log && ! grep -q "LEF Cell 'puw_tile' ignored" $(ECO1_TOP_LOGS)/6_1_merge.log \
	  || { echo "$(ECO1_TOP_LOGS)/6_1_merge.log: the tile's GDS is not merged"; exit 1; }
	rm -rf $(@D) $(ECO1_TOP)/eco && mkdir -p $(@D) $(ECO1_TOP)/eco
	cp $(addprefix $(TOP)/final/puw_top.,def v odb spef sdc) $(@D)/
	cp $(TOP)/eco/puw_top.spef $(ECO1_TOP)/eco/
	cp $(ECO1_TOP_RESULTS)/6_final.gds $@

# The frozen check's start: the released top's database, written from its final DEF in the
# schema of sign-off's OpenROAD, which can't read the router's newer one.
$(ECO1_TOP)/start/puw_top.odb: $(TOP)/final/puw_top.gds flow/top/start_db.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	START_LEFS="$(KIT_LEFS) $(TILE_VIEWS)/puw_tile.lef" START_DEF=$(TOP)/final/puw_top.def START_DB=$@ \
	  openroad -no_init -exit flow/top/start_db.tcl > $(@D)/start_db.log 2>&1 || { tail -20 $(@D)/start_db.log; exit 1; }

# Top timing at each corner with the ECO tile's views, one corner a session
ECO1_TOP_TIMING_SETTINGS = TIMING_DB=$(ECO1_TOP)/final/puw_top.odb TIMING_SDC=$(TOP_SDC) TIMING_SPEF=$(ECO1_TOP)/eco/puw_top.spef \
  TIMING_OUTPUT_DELAYS=tools/output_delays.tcl
$(ECO1_TOP)/final/timing.done: $(ECO1_TOP)/final/puw_top.gds flow/top/timing.tcl tools/output_delays.tcl
	$(call pnr_script,flow/top/timing.tcl,$(@D)/timing_slow.log,TIMING_CORNER=slow TIMING_OUT=$(@D) \
	  TIMING_LIBS="$(SLOW_LIBS) $(ECO1_TILE_VIEWS)/puw_tile_slow.lib" $(ECO1_TOP_TIMING_SETTINGS))
	$(call pnr_script,flow/top/timing.tcl,$(@D)/timing_fast.log,TIMING_CORNER=fast TIMING_OUT=$(@D) \
	  TIMING_LIBS="$(FAST_LIBS) $(ECO1_TILE_VIEWS)/puw_tile_fast.lib" $(ECO1_TOP_TIMING_SETTINGS))
	grep -h -E 'Routed timing|Port registers' $(@D)/timing_*.log
	touch $@

# Hand-off views of the top with the ECO tile's
ECO1_TOP_VIEWS := $(ECO1_TOP)/views
ECO1_TOP_VIEW_OUTPUTS := $(addprefix $(ECO1_TOP_VIEWS)/,puw_top.lef puw_top_slow.lib puw_top_fast.lib)
ECO1_TOP_VIEW_SETTINGS = VIEW_DB=$(ECO1_TOP)/final/puw_top.odb VIEW_SPEF=$(ECO1_TOP)/eco/puw_top.spef \
  VIEW_SDC=$(ECO1_TOP_VIEWS)/puw_top_views.sdc VIEW_OUT=$(ECO1_TOP_VIEWS)
$(ECO1_TOP_VIEW_OUTPUTS) &: $(ECO1_TOP)/final/puw_top.gds flow/top/views.tcl
	rm -rf $(ECO1_TOP_VIEWS) && mkdir -p $(ECO1_TOP_VIEWS)
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(ECO1_TOP_VIEWS)/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(ECO1_TOP_VIEWS)/environment.sdc|' $(TOP_SDC) > $(ECO1_TOP_VIEWS)/puw_top_views.sdc
	$(call pnr_script,flow/top/views.tcl,$(ECO1_TOP_VIEWS)/slow.log,$(ECO1_TOP_VIEW_SETTINGS) VIEW_CORNER=slow \
	  VIEW_LIBS="$(SLOW_LIBS) $(ECO1_TILE_VIEWS)/puw_tile_slow.lib")
	$(call pnr_script,flow/top/views.tcl,$(ECO1_TOP_VIEWS)/fast.log,$(ECO1_TOP_VIEW_SETTINGS) VIEW_CORNER=fast \
	  VIEW_LIBS="$(FAST_LIBS) $(ECO1_TILE_VIEWS)/puw_tile_fast.lib")
	@grep -h -E 'Top view' $(ECO1_TOP_VIEWS)/*.log

.PHONY: eco1-final-top eco1-timing-top eco1-views-top eco1-top
eco1-final-top: $(ECO1_TOP)/final/puw_top.gds $(ECO1_TOP)/start/puw_top.odb
eco1-timing-top: $(ECO1_TOP)/final/timing.done
eco1-views-top: $(ECO1_TOP_VIEW_OUTPUTS)
eco1-top: eco1-final-top eco1-views-top

# Paths of the weight unit before and after, in both modes, with the slew of the touched nets
ECO1_PATHS := $(ECO1)/paths
ECO1_PATHS_LIBS = PATHS_SLOW_LIBS="$(SLOW_LIBS)" PATHS_FAST_LIBS="$(FAST_LIBS)"
ECO1_PATHS_BEFORE = PATHS_DB=$(TILE)/final/puw_tile.odb PATHS_SPEF=$(TILE)/eco/puw_tile.spef $(ECO1_PATHS_LIBS) \
  PATHS_NETS=$(ECO1_TILE)/edit/touched_nets.txt
ECO1_PATHS_AFTER = PATHS_DB=$(ECO1_TILE)/final/puw_tile.odb PATHS_SPEF=$(ECO1_TILE)/eco/puw_tile.spef $(ECO1_PATHS_LIBS) \
  PATHS_NETS=$(ECO1_TILE)/edit/touched_nets.txt
$(ECO1_PATHS)/done: THREADS = 4
$(ECO1_PATHS)/done: $(ECO1_TILE)/final/puw_tile.def eco/eco1_paths.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call layout_run,eco/eco1_paths.tcl,$(@D)/before_func.log,$(ECO1_PATHS_BEFORE) PATHS_SDC=$(TILE_SDC) PATHS_MODE=func PATHS_OUT=$(@D)/before_func)
	$(call layout_run,eco/eco1_paths.tcl,$(@D)/before_shift.log,$(ECO1_PATHS_BEFORE) PATHS_SDC=constraints/puw_tile_shift.sdc PATHS_MODE=shift PATHS_OUT=$(@D)/before_shift)
	$(call layout_run,eco/eco1_paths.tcl,$(@D)/after_func.log,$(ECO1_PATHS_AFTER) PATHS_SDC=$(TILE_SDC) PATHS_MODE=func PATHS_OUT=$(@D)/after_func)
	$(call layout_run,eco/eco1_paths.tcl,$(@D)/after_shift.log,$(ECO1_PATHS_AFTER) PATHS_SDC=constraints/puw_tile_shift.sdc PATHS_MODE=shift PATHS_OUT=$(@D)/after_shift)
	@cat $(@D)/before_func.txt $(@D)/before_shift.txt $(@D)/after_func.txt $(@D)/after_shift.txt
	@for mode in func shift; do ! grep -q '^[A-Za-z]' $(@D)/after_$${mode}_electrical.rpt \
	  || { echo "electrical misses on the ECO tile in $$mode mode"; cat $(@D)/after_$${mode}_electrical.rpt; exit 1; }; done
	@touch $@

.PHONY: eco1-paths
eco1-paths: $(ECO1_PATHS)/done

# The 1.0 layouts that the ECO starts from must be the released ones. These are the MD5
# sums of the final DEFs of release 1.0 (tile-signoff-8, top-signoff-4), which a clean build
# of the frozen sources reproduces.
.PHONY: eco1-check-base
eco1-check-base:
	@mkdir -p $(ECO1)/checks
	@sed 's|  build/|  $(BUILD)/|' eco/eco1_base.md5 | md5sum -c - > $(ECO1)/checks/base.txt 2>&1; status=$$?; \
	  cat $(ECO1)/checks/base.txt; test $$status -eq 0 && echo "base_layouts PASS" || { echo "base_layouts FAIL: the 1.0 layouts are not the released ones"; exit 1; }
