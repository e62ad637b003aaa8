# Ergene-PUW build
include tools/tools.mk

BUILD := build
PYTHON ?= python3
.DEFAULT_GOAL := test
.PHONY: FORCE synth-tile place-tile check-tile equivalence-tile picture-tile ci-tile synth-top

# Content stamps
# A stamp is rewritten only when the hash of its inputs or settings changes, so the stage
# behind it runs again on new content and never on a new date alone. Paths in the build
# folder are written as build/, so that a copy of the build under another BUILD keeps its
# stamps.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) | sed 's|^\([0-9a-f]*  \)$(BUILD)/|\1build/|'; printf '%s\n' '$(subst $(BUILD)/,build/,$(2))'; } > $@.next
@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

TILE := $(BUILD)/tile
TILE_SOURCES ?= $(sort $(wildcard rtl/*.sv))
TILE_PARAMETERS ?=
TILE_SDC := constraints/puw_tile_func.sdc
TILE_SDC_PARTS := constraints/puw_environment.sdc constraints/puw_tile_ports.sdc
TILE_RESULTS := $(TILE)/orfs/results/asap7/puw_tile/base
TILE_REPORTS := $(TILE)/orfs/reports/asap7/puw_tile/base

# Tile synthesis
$(TILE)/synth.stamp: FORCE
	$(call stamp,$(TILE_SOURCES) $(TILE_SDC) $(TILE_SDC_PARTS) $(TOOL_FILES),$(TILE_PARAMETERS))

$(TILE)/synth/puw_tile.v: $(TILE)/synth.stamp
	$(call synthesize,puw_tile,$(TILE_SOURCES),$(TILE_SDC),$(TILE_PARAMETERS),,$(TILE)/synth)

synth-tile: $(TILE)/synth/puw_tile.v

# Tile floorplan and placement
# A derivative outline's make passes its own scripts and settings to the layout flows, and
# names them here so that the stages that read them run again when they change. Both are
# empty for the releases that use config.mk alone, whose stamps they leave as they were.
LAYOUT_RELEASE_FILES ?=
LAYOUT_RELEASE_SETTINGS ?=
TOP_GRT_RELEASE_FILES ?=
$(TILE)/place.stamp: $(TILE)/synth/puw_tile.v FORCE
	$(call stamp,$< $(TILE_PLACE_FLOW) $(TILE_SDC) $(TILE_SDC_PARTS) $(TOOL_FILES) $(TILE_KEEP_DEF) $(LAYOUT_RELEASE_FILES),$(call tile_settings,Clock tree)$(LAYOUT_RELEASE_SETTINGS))

$(TILE)/place/puw_tile.def: $(TILE)/place.stamp
	$(call layout,flow/tile/config.mk,$(TILE)/orfs,$(TILE)/synth/puw_tile.v,$(TILE_SDC),place,puw_tile)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_RESULTS)/3_5_place_dp.def $@
	cp $(TILE_RESULTS)/3_5_place_dp.v $(@D)/puw_tile.v
	cp $(TILE_RESULTS)/slice_sites.tsv $(TILE_REPORTS)/placed_*.rpt $(@D)/
	@grep -h -E 'Tile outline|Scan swap|Scan chain|Slices:|Placed timing' $(TILE)/orfs/logs/asap7/puw_tile/base/*.log

place-tile: $(TILE)/place/puw_tile.def

# Placement checks
$(TILE)/check.stamp: $(TILE)/place/puw_tile.def FORCE
	$(call stamp,$< $(TILE)/place/slice_sites.tsv scripts/check_floorplan.py flow/tile/config.mk,)

$(TILE)/check/passed: $(TILE)/check.stamp
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/place/puw_tile.def --config flow/tile/config.mk \
	  --lef $(KIT_LEFS) --slices $(TILE)/place/slice_sites.tsv --chains 4 --slvt-share 28 \
	  $(if $(TILE_KEEP_DEF),--kept-die $(TILE_KEEP_DEF))
	touch $@

check-tile: $(TILE)/check/passed

# The same checks on the routed tile, after the tree and timing repair: slice registers
# must still sit within 1 um of their sites. A release may hold the routed tile to a band
# of its own around the target utilization (TILE_ROUTED_UTILIZATION_BAND, points below and
# above it).
.PHONY: check-routed-tile
check-routed-tile:
	@mkdir -p $(BUILD)/checks
	@test -s $(TILE)/final/puw_tile.def || { echo "floorplan puw_tile FAIL: no routed tile" | tee $(BUILD)/checks/floorplan_routed_tile.txt; exit 1; }
	$(PYTHON) scripts/check_floorplan.py --def $(TILE)/final/puw_tile.def --config flow/tile/config.mk \
	  --lef $(KIT_LEFS) --slices $(TILE)/place/slice_sites.tsv --chains 4 --slvt-share 28 \
	  $(if $(TILE_KEEP_DEF),--kept-die $(TILE_KEEP_DEF)) $(if $(TILE_ROUTED_UTILIZATION_BAND),--utilization-band $(TILE_ROUTED_UTILIZATION_BAND)) \
	  > $(BUILD)/checks/floorplan_routed_tile.txt; status=$$?; cat $(BUILD)/checks/floorplan_routed_tile.txt; exit $$status

# Equivalence of the placed netlist with the RTL
$(TILE)/equivalence.stamp: $(TILE)/place/puw_tile.def FORCE
	$(call stamp,$(TILE)/place/puw_tile.v $(TILE_SOURCES) $(TOOL_FILES),$(TILE_PARAMETERS))

$(TILE)/equivalence/passed: $(TILE)/equivalence.stamp
	$(call equivalence,puw_tile,$(TILE_SOURCES),$(TILE_PARAMETERS),$(TILE)/place/puw_tile.v,$(TILE)/synth/stages,$(TILE)/equivalence)
	touch $@

equivalence-tile: $(TILE)/equivalence/passed

# Layout picture
$(TILE)/place/puw_tile.png: $(TILE)/place/puw_tile.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS)" \
	  openroad -no_init -exit flow/tile/picture.tcl > $(TILE)/place/picture.log 2>&1

picture-tile: $(TILE)/place/puw_tile.png

ci-tile: synth-tile place-tile check-tile equivalence-tile

# Tile clock tree, routing, finish and views
# Each stage restores the database that the stage before it saved into the flow's folder,
# runs its steps there and saves its own, so a change reruns the stages from its own on.
include tools/tile.mk
.PHONY: cts-tile grt-tile route-tile final-tile views-tile

TILE_CONFIG := flow/tile/config.mk
TILE_TOOL_FILES := tools/tile.mk tools/global_route_check.py
TILE_LOGS := $(TILE)/orfs/logs/asap7/puw_tile/base
TILE_PLACE_FLOW := $(addprefix flow/tile/,outline.tcl pins.tcl keep_pins.tcl scan_swap.tcl taps.tcl pdn.tcl slices.tcl scan_stitch.tcl placed.tcl)
TILE_STAGES := $(addprefix $(TILE)/,cts/puw_tile.odb grt/puw_tile.odb route/puw_tile.odb final/puw_tile.def)
$(TILE_STAGES): THREADS = 8

# The settings of config.mk ahead of a section, so that a stage sees only its own and earlier
# ones: $(call tile_settings,SECTION)
tile_settings = $(shell sed '/^# $(1)$$/,$$d' $(TILE_CONFIG) | sha256sum | cut -c1-16)

# Clock tree
$(TILE)/cts.stamp: $(TILE)/place/puw_tile.def FORCE
	$(call stamp,$< flow/tile/clock.tcl flow/tile/clock_repair.tcl $(TILE_SDC) $(TILE_SDC_PARTS) $(TILE_TOOL_FILES) $(TOOL_FILES),$(call tile_settings,Routing))

$(TILE)/cts/puw_tile.odb: $(TILE)/cts.stamp
	$(call layout_steps,$(TILE_CONFIG),$(TILE)/orfs,do-cts,puw_tile,flow_cts)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_RESULTS)/4_cts.sdc $(TILE_REPORTS)/cts_*.rpt $(@D)/
	cp $(TILE_RESULTS)/4_cts.odb $@
	@grep -h -E 'Root clock gate|Unit clock gates|CTS-0901|Clock tree timing' $(TILE_LOGS)/4_1_cts.log
	@grep -h -E 'latency$$|skew$$' $(@D)/cts_latency.rpt

cts-tile: $(TILE)/cts/puw_tile.odb

# Global route
# The router must leave no gcell edge short of tracks on any layer; we read its congestion
# here, before detailed routing.
$(TILE)/grt.stamp: $(TILE)/cts/puw_tile.odb FORCE
	$(call stamp,$< flow/tile/global_routed.tcl $(TILE_TOOL_FILES) $(TOOL_FILES),$(call tile_settings,Finish))

$(TILE)/grt/puw_tile.odb: $(TILE)/grt.stamp
	cp $(TILE)/cts/puw_tile.odb $(TILE_RESULTS)/4_cts.odb
	cp $(TILE)/cts/4_cts.sdc $(TILE_RESULTS)/
	$(call layout_steps,$(TILE_CONFIG),$(TILE)/orfs,do-5_1_grt,puw_tile,flow_grt)
	$(call global_route_check,$(TILE_LOGS)/5_1_grt.log)
	@grep -h -E 'Global route timing' $(TILE_LOGS)/5_1_grt.log
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_RESULTS)/5_1_grt.sdc $(TILE_LOGS)/5_1_grt.log $(@D)/
	cp $(TILE_RESULTS)/5_1_grt.odb $@

grt-tile: $(TILE)/grt/puw_tile.odb

# Detailed route and fill cells
$(TILE)/route.stamp: $(TILE)/grt/puw_tile.odb FORCE
	$(call stamp,$< $(TILE_TOOL_FILES) $(TOOL_FILES),$(call tile_settings,Finish))

$(TILE)/route/puw_tile.odb: $(TILE)/route.stamp
	cp $(TILE)/grt/puw_tile.odb $(TILE_RESULTS)/5_1_grt.odb
	cp $(TILE)/grt/5_1_grt.sdc $(TILE_RESULTS)/
	$(call layout_steps,$(TILE_CONFIG),$(TILE)/orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,puw_tile,flow_route)
	$(PYTHON) scripts/check_route.py --drc $(TILE_REPORTS)/5_route_drc.rpt --antennas $(TILE_REPORTS)/drt_antennas.log
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_RESULTS)/5_route.sdc $(TILE_REPORTS)/5_route_drc.rpt $(TILE_REPORTS)/drt_antennas.log $(@D)/
	cp $(TILE_RESULTS)/5_route.odb $@

route-tile: $(TILE)/route/puw_tile.odb

# Timing ECO on the routed database
# The routed tile is timed as sign-off times it. A tile that meets the margins passes on as
# a copy of the routed database; otherwise what remains is repaired, and only the nets that
# the repair touched are routed again.
include tools/eco.mk
.PHONY: eco-tile
TILE_ECO_SETUP_MARGIN ?= 0
TILE_ECO_HOLD_MARGIN ?= 5
TILE_ECO_SETTINGS = ECO_SDC=$(TILE_SDC) ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" \
  ECO_SETUP_MARGIN=$(TILE_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TILE_ECO_HOLD_MARGIN) ECO_LAYERS=M2-M5 \
  ECO_DONT_USE="$(LAYOUT_DONT_USE)" ECO_FILL_CELLS="$(LAYOUT_FILL_CELLS)"

$(TILE)/eco.stamp: $(TILE)/route/puw_tile.odb FORCE
	$(call stamp,$< tools/eco.tcl tools/output_delays.tcl tools/eco_extract.tcl tools/eco.mk flow/top/write_def.tcl \
	  scripts/check_held_wires.py $(TILE_SDC) $(TILE_SDC_PARTS) $(TOOL_FILES),$(TILE_ECO_SETTINGS))

$(TILE)/eco/puw_tile.odb: $(TILE)/eco.stamp
	$(call eco_round,$(TILE)/route/puw_tile.odb,$(KIT_LEFS),$(@D),puw_tile,$(TILE_ECO_SETTINGS))

eco-tile: $(TILE)/eco/puw_tile.odb

# Finish: final database, DEF, netlist, parasitics and GDS
$(TILE)/final.stamp: $(TILE)/eco/puw_tile.odb FORCE
	$(call stamp,$< flow/tile/final.tcl tools/output_delays.tcl $(TILE_CONFIG) $(TILE_TOOL_FILES) $(TOOL_FILES),)

# The final report times the tile on the ECO stage's extraction of the same database.
$(TILE)/final/puw_tile.def: export FINAL_TIMING_SPEF = $(abspath $(TILE)/eco/puw_tile.spef)
$(TILE)/final/puw_tile.def: export FINAL_OUTPUT_DELAYS = $(CURDIR)/tools/output_delays.tcl
$(TILE)/final/puw_tile.def: $(TILE)/final.stamp
	cp $(TILE)/eco/puw_tile.odb $(TILE_RESULTS)/5_route.odb
	cp $(TILE)/route/5_route.sdc $(TILE_RESULTS)/
	$(call layout_steps,$(TILE_CONFIG),$(TILE)/orfs,do-finish do-gds,puw_tile,flow_final)
	@grep -h -E 'Routed timing|Routed cells|Design area' $(TILE_LOGS)/6_report.log
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TILE_RESULTS)/6_final.gds $(@D)/puw_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(@D)/puw_tile.v
	cp $(TILE_RESULTS)/6_final.odb $(@D)/puw_tile.odb
	cp $(TILE_RESULTS)/6_final.spef $(@D)/puw_tile.spef
	cp $(TILE_RESULTS)/6_final.sdc $(@D)/puw_tile.sdc
	cp $(TILE_REPORTS)/final_*.rpt $(@D)/
	cp $(TILE_RESULTS)/6_final.def $@

$(TILE)/final/puw_tile.png: $(TILE)/final/puw_tile.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS)" \
	  openroad -no_init -exit flow/tile/picture.tcl > $(TILE)/final/picture.log 2>&1

final-tile: $(TILE)/final/puw_tile.def $(TILE)/final/puw_tile.png

# Views for the top
# One session a corner, as the top reads them, from the routed database and the ECO stage's
# extraction, which is sign-off's (the router's own read 12% more capacitance). The SDC loses its set_driving_cell lines, since the timing model would add the
# clock port's driver into every arc.
TILE_VIEW_FOLDER := $(TILE)/views
TILE_VIEW_OUTPUTS := $(addprefix $(TILE_VIEW_FOLDER)/,puw_tile.lef puw_tile_slow.lib puw_tile_typical.lib puw_tile_fast.lib)
$(TILE_VIEW_OUTPUTS): THREADS = 8
TILE_VIEW_SDC := $(TILE_VIEW_FOLDER)/puw_tile_views.sdc
TILE_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
TILE_FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TILE_VIEW_SETTINGS = VIEW_DB=$(TILE)/final/puw_tile.odb VIEW_SPEF=$(TILE)/eco/puw_tile.spef \
  VIEW_SDC=$(TILE_VIEW_SDC) VIEW_OUT=$(TILE_VIEW_FOLDER)

$(TILE)/views.stamp: $(TILE)/final/puw_tile.def FORCE
	$(call stamp,$< $(TILE)/eco/puw_tile.spef flow/tile/views.tcl $(TILE_SDC) $(TILE_SDC_PARTS) $(TILE_TOOL_FILES),)

$(TILE_VIEW_OUTPUTS) &: $(TILE)/views.stamp
	rm -rf $(TILE_VIEW_FOLDER) && mkdir -p $(TILE_VIEW_FOLDER)
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(TILE_VIEW_FOLDER)/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(TILE_VIEW_FOLDER)/environment.sdc|' $(TILE_SDC) > $(TILE_VIEW_SDC)
	$(call layout_run,flow/tile/views.tcl,$(TILE_VIEW_FOLDER)/slow.log,$(TILE_VIEW_SETTINGS) VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)")
	$(call layout_run,flow/tile/views.tcl,$(TILE_VIEW_FOLDER)/typical.log,$(TILE_VIEW_SETTINGS) VIEW_CORNER=typical VIEW_LIBS="$(TILE_TYPICAL_LIBS)")
	$(call layout_run,flow/tile/views.tcl,$(TILE_VIEW_FOLDER)/fast.log,$(TILE_VIEW_SETTINGS) VIEW_CORNER=fast VIEW_LIBS="$(TILE_FAST_LIBS)")
	cp $(TILE)/final/puw_tile.gds $(TILE_VIEW_FOLDER)/
	@grep -h -E 'Tile view' $(TILE_VIEW_FOLDER)/*.log

views-tile: $(TILE_VIEW_OUTPUTS)

TOP := $(BUILD)/top
TOP_SOURCES ?= $(sort $(wildcard rtl/*.sv))
TOP_PARAMETERS ?=
TOP_SDC := constraints/puw_top_func.sdc
TOP_SDC_PARTS := constraints/puw_environment.sdc constraints/puw_top_ports.sdc constraints/puw_top_crossings.sdc

# Top synthesis, with the tile as a black box
$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_SOURCES) $(TOP_SDC) $(TOP_SDC_PARTS) $(TOOL_FILES),$(TOP_PARAMETERS))

$(TOP)/synth/puw_top.v: $(TOP)/synth.stamp
	$(call synthesize,puw_top,$(TOP_SOURCES),$(TOP_SDC),$(TOP_PARAMETERS),puw_tile,$(TOP)/synth)

synth-top: $(TOP)/synth/puw_top.v

# Top level
include tools/top.mk
.PHONY: tile-views place-top picture-top cts-top grt-top route-top final-top timing-top

TOP_CONFIG := flow/top/config.mk
TOP_RESULTS := $(TOP)/orfs/results/asap7/puw_top/base
TOP_REPORTS := $(TOP)/orfs/reports/asap7/puw_top/base
TOP_LOGS := $(TOP)/orfs/logs/asap7/puw_top/base
TOP_STAGES := $(addprefix $(TOP)/,place/puw_top.def cts/puw_top.odb grt/puw_top.odb route/puw_top.odb \
  final/puw_top.gds final/puw_top.png final/timing.done)
$(TOP_STAGES): THREADS = 8

# The settings of config.mk ahead of a section, so that a stage sees only its own and earlier
# ones: $(call top_settings,SECTION)
top_settings = $(shell sed '/^# $(1)$$/,$$d' $(TOP_CONFIG) | sha256sum | cut -c1-16)

# Tile views
# The routed tile's views, made by the tile's own targets from its final database.
TILE_FINAL_VIEWS ?= $(TILE)/views
TILE_VIEWS := $(TILE_FINAL_VIEWS)
export TILE_VIEWS
TILE_VIEW_FILES = $(TILE_VIEW_OUTPUTS)
TILE_VIEW_GDS = $(TILE_VIEWS)/puw_tile.gds

tile-views: $(TILE_VIEW_FILES)

# Top floorplan, power grid and placement
TOP_PLACE_FLOW := $(addprefix flow/top/,outline.tcl floorplan.tcl tiles.tcl pins.tcl pdn.tcl fences.tcl \
  scan_stitch.tcl placed.tcl) flow/tile/scan_swap.tcl flow/tile/keep_pins.tcl tools/top_scan_routing.tcl $(TOP_KEEP_DEF)

$(TOP)/place.stamp: $(TOP)/synth/puw_top.v $(TILE_VIEW_FILES) FORCE
	$(call stamp,$< $(TILE_VIEW_FILES) $(TOP_PLACE_FLOW) $(TOP_SDC) $(TOP_SDC_PARTS) tools/top.mk $(TOOL_FILES) $(LAYOUT_RELEASE_FILES),$(call top_settings,Clock tree)$(LAYOUT_RELEASE_SETTINGS))

$(TOP)/place/puw_top.def: $(TOP)/place.stamp
	$(call layout,$(TOP_CONFIG),$(TOP)/orfs,$(TOP)/synth/puw_top.v,$(TOP_SDC),place,puw_top)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_RESULTS)/3_5_place_dp.def $@
	cp $(TOP_RESULTS)/3_5_place_dp.v $(@D)/puw_top.v
	cp $(TOP_RESULTS)/3_place.odb $(@D)/puw_top.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_REPORTS)/placed_*.rpt $(@D)/
	grep -h -E 'Top outline|Tile u_tile|Fences:|Scan chain|Placed timing' $(TOP_LOGS)/*.log

place-top: $(TOP)/place/puw_top.def

$(TOP)/place/puw_top.png: $(TOP)/place/puw_top.def flow/tile/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(KIT_LEFS) $(TILE_VIEWS)/puw_tile.lef" \
	  openroad -no_init -exit flow/tile/picture.tcl > $(TOP)/place/picture.log 2>&1

picture-top: $(TOP)/place/puw_top.png

# Top clock tree
# Each stage from here restores the database that the stage before it saved into the flow's
# folder, so a change reruns the stages from its own on.
$(TOP)/cts.stamp: $(TOP)/place/puw_top.def FORCE
	$(call stamp,$(TOP)/place/puw_top.odb $(TOP)/place/3_place.sdc flow/top/clock.tcl flow/top/clock_repair.tcl \
	  flow/top/port_registers.tcl tools/top_scan_routing.tcl $(TOP_SDC) $(TOP_SDC_PARTS) constraints/puw_top_shift.sdc tools/top.mk $(TOOL_FILES),$(call top_settings,Routing))

$(TOP)/cts/puw_top.odb: $(TOP)/cts.stamp
	cp $(TOP)/place/puw_top.odb $(TOP_RESULTS)/3_place.odb
	cp $(TOP)/place/3_place.sdc $(TOP_RESULTS)/
	$(call top_steps,$(TOP_CONFIG),$(TOP)/orfs,do-cts,puw_top,flow_cts)
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP_REPORTS)/cts_*.rpt $(@D)/
	cp $(TOP_RESULTS)/4_cts.odb $@
	@grep -h -E 'CTS-0901|RSZ-0032|Clock tree timing|Port registers' $(TOP_LOGS)/4_1_cts.log

cts-top: $(TOP)/cts/puw_top.odb

# Top global route
# No gcell edge may be short of tracks; we read the congestion here, before detailed routing.
$(TOP)/grt.stamp: $(TOP)/cts/puw_top.odb FORCE
	$(call stamp,$< flow/top/global_routed.tcl flow/top/port_registers.tcl tools/top_scan_routing.tcl tools/top.mk tools/global_route_check.py $(TOOL_FILES) $(TOP_GRT_RELEASE_FILES),$(call top_settings,Sign-off views))

$(TOP)/grt/puw_top.odb: $(TOP)/grt.stamp
	cp $(TOP)/cts/puw_top.odb $(TOP_RESULTS)/4_cts.odb
	cp $(TOP)/cts/4_cts.sdc $(TOP_RESULTS)/
	$(call top_steps,$(TOP_CONFIG),$(TOP)/orfs,do-5_1_grt,puw_top,flow_grt)
	$(call global_route_check,$(TOP_LOGS)/5_1_grt.log)
	@grep -h -E 'Global route timing' $(TOP_LOGS)/5_1_grt.log
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_LOGS)/5_1_grt.log $(@D)/
	cp $(TOP_RESULTS)/5_1_grt.odb $@

grt-top: $(TOP)/grt/puw_top.odb

# Top detailed route and fill cells
$(TOP)/route.stamp: $(TOP)/grt/puw_top.odb FORCE
	$(call stamp,$< tools/top_scan_routing.tcl tools/top.mk $(TOOL_FILES),$(call top_settings,Sign-off views))

$(TOP)/route/puw_top.odb: $(TOP)/route.stamp
	cp $(TOP)/grt/puw_top.odb $(TOP_RESULTS)/5_1_grt.odb
	cp $(TOP)/grt/5_1_grt.sdc $(TOP_RESULTS)/
	$(call top_steps,$(TOP_CONFIG),$(TOP)/orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,puw_top,flow_route)
	$(PYTHON) scripts/check_route.py --drc $(TOP_REPORTS)/5_route_drc.rpt --antennas $(TOP_REPORTS)/drt_antennas.log
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_REPORTS)/5_route_drc.rpt $(@D)/
	cp $(TOP_RESULTS)/5_route.odb $@
	$(call pnr_script,flow/top/write_def.tcl,$(@D)/write_def.log,DEF_DB=$@ DEF_OUT=$(@D)/puw_top.def)

route-top: $(TOP)/route/puw_top.odb

# Top timing ECO on the routed database
# As the tile's. The scan nets of the tiles' chains get no new cells and keep their
# places and layers; a resized buffer on them is routed again on M6 and M7.
.PHONY: eco-top
# The far tiles' scan ports end within a few ps of their budget, and a repair on the routes'
# estimates gave back up to 6 ps once routed (top-route-13), so the top repairs setup to 3 ps.
TOP_ECO_SETUP_MARGIN ?= 3
# Hold into the tiles reads up to 13 ps worse in flat timing than with the tile's views
# (top-route-11), so the top's ECO repairs hold to this margin.
TOP_ECO_HOLD_MARGIN ?= 15
TOP_ECO_SETTINGS = ECO_SDC=$(TOP_SDC) \
  ECO_SLOW_LIBS="$(SLOW_LIBS) $(TILE_VIEWS)/puw_tile_slow.lib" ECO_FAST_LIBS="$(FAST_LIBS) $(TILE_VIEWS)/puw_tile_fast.lib" \
  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_LAYERS=M2-M7 \
  ECO_DONT_USE="$(LAYOUT_DONT_USE)" ECO_FILL_CELLS="$(LAYOUT_FILL_CELLS)" ECO_SCAN_ROUTING=$(CURDIR)/tools/top_scan_routing.tcl
LAYOUT_FILL_CELLS := $(foreach vt,L R SL,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
  DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

$(TOP)/eco.stamp: $(TOP)/route/puw_top.odb $(TILE_VIEW_FILES) FORCE
	$(call stamp,$< tools/eco.tcl tools/output_delays.tcl tools/eco_extract.tcl tools/eco.mk flow/top/write_def.tcl \
	  tools/top_scan_routing.tcl scripts/check_held_wires.py $(TOP_SDC) $(TOP_SDC_PARTS) $(TILE_VIEW_FILES) $(TOOL_FILES),$(TOP_ECO_SETTINGS))

$(TOP)/eco/puw_top.odb: $(TOP)/eco.stamp
	$(call eco_round,$(TOP)/route/puw_top.odb,$(KIT_LEFS) $(TILE_VIEWS)/puw_tile.lef,$(@D),puw_top,$(TOP_ECO_SETTINGS))

eco-top: $(TOP)/eco/puw_top.odb

# Top finish and GDS, with the tile's GDS merged into each tile instance
$(TOP)/final.stamp: $(TOP)/eco/puw_top.odb $(TILE_VIEW_FILES) FORCE
	$(call stamp,$< $(TILE_VIEW_GDS) flow/top/final.tcl tools/top.mk $(TOOL_FILES),$(shell sha256sum $(TOP_CONFIG)))

$(TOP)/final/puw_top.gds: $(TOP)/final.stamp
	cp $(TOP)/eco/puw_top.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/route/5_route.sdc $(TOP_RESULTS)/
	$(call top_steps,$(TOP_CONFIG),$(TOP)/orfs,do-finish do-gds,puw_top,flow_final)
	grep -q "puw_tile" $(TOP_LOGS)/6_1_merge.log && ! grep -q "LEF Cell 'puw_tile' ignored" $(TOP_LOGS)/6_1_merge.log \
	  || { echo "$(TOP_LOGS)/6_1_merge.log: the tile's GDS is not merged"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.v $(@D)/puw_top.v
	cp $(TOP_RESULTS)/6_final.sdc $(@D)/puw_top.sdc
	cp $(TOP_RESULTS)/6_final.spef $(@D)/puw_top.spef
	cp $(TOP_RESULTS)/6_final.odb $(@D)/puw_top.odb
	$(call pnr_script,flow/top/write_def.tcl,$(@D)/write_def.log,DEF_DB=$(@D)/puw_top.odb DEF_OUT=$(@D)/puw_top.def)
	cp $(TOP_RESULTS)/6_final.gds $@

# Picture of the routed top, with the tile's placed cells drawn into each tile
$(TOP)/final/puw_top.png: $(TOP)/final/puw_top.gds $(TILE)/final/puw_tile.def flow/top/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(@D)/puw_top.def PICTURE_TILE_DEF=$(TILE)/final/puw_tile.def PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(KIT_LEFS) $(TILE_VIEWS)/puw_tile.lef" PICTURE_FULL=$(@D)/picture_full.png \
	  openroad -no_init -exit flow/top/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }
	magick $(@D)/picture_full.png -resize 1200x $@
	rm $(@D)/picture_full.png

final-top: $(TOP)/final/puw_top.gds $(TOP)/final/puw_top.png

# Top timing at each corner on the routed and extracted layout, one corner a session
$(TOP)/final/timing.done: $(TOP)/final/puw_top.gds flow/top/timing.tcl tools/output_delays.tcl
	$(call pnr_script,flow/top/timing.tcl,$(@D)/timing_slow.log,TIMING_CORNER=slow TIMING_OUT=$(@D) \
	  TIMING_LIBS="$(SLOW_LIBS) $(TILE_VIEWS)/puw_tile_slow.lib" $(TOP_TIMING_SETTINGS))
	$(call pnr_script,flow/top/timing.tcl,$(@D)/timing_fast.log,TIMING_CORNER=fast TIMING_OUT=$(@D) \
	  TIMING_LIBS="$(FAST_LIBS) $(TILE_VIEWS)/puw_tile_fast.lib" $(TOP_TIMING_SETTINGS))
	grep -h -E 'Routed timing|Port registers' $(@D)/timing_*.log
	touch $@

FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TOP_TIMING_SETTINGS = TIMING_DB=$(TOP)/final/puw_top.odb TIMING_SDC=$(TOP_SDC) TIMING_SPEF=$(TOP)/eco/puw_top.spef \
  TIMING_OUTPUT_DELAYS=tools/output_delays.tcl

timing-top: $(TOP)/final/timing.done

# Hand-off views of the top
# The integrator's LEF and the timing models at the slow and fast corners, one session a
# corner, from the functional constraints without their set_driving_cell lines.
TOP_VIEW_FOLDER := $(TOP)/views
TOP_VIEW_OUTPUTS := $(addprefix $(TOP_VIEW_FOLDER)/,puw_top.lef puw_top_slow.lib puw_top_fast.lib)
TOP_VIEW_SETTINGS = VIEW_DB=$(TOP)/final/puw_top.odb VIEW_SPEF=$(TOP)/eco/puw_top.spef \
  VIEW_SDC=$(TOP_VIEW_FOLDER)/puw_top_views.sdc VIEW_OUT=$(TOP_VIEW_FOLDER)
.PHONY: views-top
$(TOP_VIEW_OUTPUTS) &: $(TOP)/final/puw_top.gds flow/top/views.tcl
	rm -rf $(TOP_VIEW_FOLDER) && mkdir -p $(TOP_VIEW_FOLDER)
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(TOP_VIEW_FOLDER)/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(TOP_VIEW_FOLDER)/environment.sdc|' $(TOP_SDC) > $(TOP_VIEW_FOLDER)/puw_top_views.sdc
	$(call pnr_script,flow/top/views.tcl,$(TOP_VIEW_FOLDER)/slow.log,$(TOP_VIEW_SETTINGS) VIEW_CORNER=slow \
	  VIEW_LIBS="$(SLOW_LIBS) $(TILE_VIEWS)/puw_tile_slow.lib")
	$(call pnr_script,flow/top/views.tcl,$(TOP_VIEW_FOLDER)/fast.log,$(TOP_VIEW_SETTINGS) VIEW_CORNER=fast \
	  VIEW_LIBS="$(FAST_LIBS) $(TILE_VIEWS)/puw_tile_fast.lib")
	@grep -h -E 'Top view' $(TOP_VIEW_FOLDER)/*.log

views-top: $(TOP_VIEW_OUTPUTS)

# Bump feed points
# The top's power sources in its sign-off configuration follow the M9 straps of the placed top.
# bumps-top writes them after a change of outline; check-bumps-top holds the routed top to them.
.PHONY: bumps-top check-bumps-top
bumps-top: $(TOP)/place/puw_top.def
	$(PYTHON) scripts/bump_sources.py --def $< --toml signoff/puw_top.toml

check-bumps-top: $(TOP)/final/puw_top.gds
	$(PYTHON) scripts/bump_sources.py --def $(TOP)/final/puw_top.def --toml signoff/puw_top.toml --check

# Project targets
# test is what CI runs: the model's tests on model/ and on 1.5's copy, the directed bench of
# the store's clear on 1.2's sources with its self-test, sign-off's function checks on both
# levels of 1.0, of the ECO, of 1.2, of 1.3, of 1.4 and, in full since its bench differs, of
# 1.5, the tile's flow through placement with its floorplan checks and equivalence, and the
# early constraint checks of both levels. signoff rebuilds both levels to GDS and runs the
# sign-off command and our own checks on each level of the release, and fails at the end if
# any of them failed.
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: test signoff signoff-1.0 signoff-1.1 function-top function-tile early-tile early-top signoff-tile signoff-top \
  checks-final-tile checks-top

# Release
# RELEASE picks the levels that signoff and handoff judge: 1.6, the default since its release
# run passed (rel-r16-2), is ECO 3 in metal on 1.5's top with 1.5's tile; 1.5 is ECO 2 in metal
# on 1.4's layouts, 1.4 lays out 1.3's netlist again in 1.3's outline and pins with spare cells,
# 1.3 is 1.2's netlist in a smaller outline, 1.2 has the unit clock gates and is laid out
# again, 1.1 is ECO 1 on the released layouts, and 1.0 the release as signed off. Each later
# release's build folder holds its levels as build/ holds 1.0's.
RELEASE ?= 1.6
RELEASE_BUILD_1.0 := $(BUILD)
RELEASE_BUILD_1.1 := $(BUILD)/eco1
RELEASE_BUILD_1.2 := $(BUILD)/r12
RELEASE_BUILD_1.3 := $(BUILD)/r13
RELEASE_BUILD_1.4 := $(BUILD)/r14
RELEASE_BUILD_1.5 := $(BUILD)/r15
RELEASE_BUILD_1.6 := $(BUILD)/r16
RELEASE_BUILD := $(RELEASE_BUILD_$(RELEASE))
ifeq ($(RELEASE_BUILD),)
$(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 1.5 or 1.6, not $(RELEASE))
endif

test: function-r16-top function-top function-r15-top function-r14-top model-test r15-model-test store-clear-test \
  store-clear-selftest reset-edge-test function-r16-tile function-tile function-r15-tile function-r14-tile \
  function-eco1-tile function-eco1-top function-r12-tile function-r12-top function-r13-tile function-r13-top ci-tile \
  early-tile early-top

function-top:
	$(SIGNOFF) run signoff/puw_top.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_top

function-tile:
	$(SIGNOFF) run signoff/puw_tile.toml --only $(FUNCTION_CHECKS) -j 4 --out $(BUILD)/signoff/function_tile

early-tile: $(TILE)/place/puw_tile.def
	$(SIGNOFF) run signoff/puw_tile.toml --early $< --out $(BUILD)/signoff/early_tile

early-top: $(TOP)/synth/puw_top.v
	$(SIGNOFF) run signoff/puw_top.toml --early $< --out $(BUILD)/signoff/early_top

# SIGNOFF_FLAGS takes --release for the release bars, or --record to renew runs/signoff.csv;
# the command refuses the two together, so a release compares with a record made before it.
SIGNOFF_FLAGS ?=
signoff-tile: final-tile views-tile
	$(MAKE) --no-print-directory run-signoff-tile

signoff-top: final-top views-top check-bumps-top
	$(MAKE) --no-print-directory run-signoff-top

checks-final-tile: final-tile
	$(MAKE) --no-print-directory run-checks-final-tile

checks-top: final-top check-bumps-top
	$(MAKE) --no-print-directory run-checks-top

# The run- targets judge what is built and build nothing, so that they can run beside a
# flow without two makes walking the same stages.
.PHONY: run-signoff-tile run-signoff-top run-checks-final-tile run-checks-top
run-signoff-tile:
	$(SIGNOFF) run signoff/puw_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_tile

run-signoff-top:
	$(SIGNOFF) run signoff/puw_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/puw_top

run-checks-final-tile:
	$(MAKE) --no-print-directory -k checks-tile check-layout-tile check-routed-tile TILE_CHECK_NETLIST=$(TILE)/final/puw_tile.v

run-checks-top:
	$(MAKE) --no-print-directory -k check-scan-top check-reset-top check-slvt-top check-flat-top check-power-top check-selftest-top

# The tile's flow comes first. Its sign-off and own checks then run beside the top's flow,
# and the top's sign-off beside the top's own checks. Every part runs even after another
# has failed, each into its log in build/parts, and the target fails at the end. Release 1.1
# rebuilds 1.0 in the same flows, ahead of the ECO stage of each level, and judges the ECO.
SIGNOFF_TILE_FLOW_1.0 := views-tile final-tile
SIGNOFF_TILE_JUDGES_1.0 := run-signoff-tile run-checks-final-tile
SIGNOFF_TOP_FLOW_1.0 := views-top final-top check-bumps-top
SIGNOFF_TOP_JUDGES_1.0 := run-signoff-top run-checks-top
SIGNOFF_TILE_FLOW_1.1 := $(SIGNOFF_TILE_FLOW_1.0) eco1-synth eco1-tile eco1-paths
SIGNOFF_TILE_JUDGES_1.1 := run-signoff-eco1-tile run-checks-eco1-tile
SIGNOFF_TOP_FLOW_1.1 := views-top final-top eco1-check-base eco1-top check-bumps-eco1-top
SIGNOFF_TOP_JUDGES_1.1 := run-signoff-eco1-top run-checks-eco1-top
# Release 1.2 rebuilds 1.0 and 1.1 in the same flows, checks their final DEFs against the
# released ones, and judges 1.2 with its equivalence to 1.1 among the tile's own checks.
SIGNOFF_TILE_FLOW_1.2 := $(SIGNOFF_TILE_FLOW_1.1) r12-tile
SIGNOFF_TILE_JUDGES_1.2 := run-signoff-r12-tile run-checks-r12-tile r12-equivalence-all
SIGNOFF_TOP_FLOW_1.2 := $(SIGNOFF_TOP_FLOW_1.1) r12-check-earlier r12-top check-bumps-r12-top
SIGNOFF_TOP_JUDGES_1.2 := run-signoff-r12-top run-checks-r12-top
# Release 1.3 rebuilds 1.0, 1.1 and 1.2 in the same flows, checks the six earlier final DEFs
# against their released sums, and lays out 1.3 from 1.2's netlists and pins' order.
SIGNOFF_TILE_FLOW_1.3 := $(SIGNOFF_TILE_FLOW_1.2) r13-tile
SIGNOFF_TILE_JUDGES_1.3 := run-signoff-r13-tile run-checks-r13-tile r12-equivalence-all
SIGNOFF_TOP_FLOW_1.3 := $(SIGNOFF_TOP_FLOW_1.1) r12-top r13-check-earlier r13-top check-bumps-r13-top
SIGNOFF_TOP_JUDGES_1.3 := run-signoff-r13-top run-checks-r13-top
# Release 1.4 rebuilds 1.0 to 1.3 in the same flows, checks the eight earlier final DEFs
# against their released sums, and lays out 1.3's netlist again with the spare cells.
SIGNOFF_TILE_FLOW_1.4 := $(SIGNOFF_TILE_FLOW_1.2) r13-tile r14-tile
SIGNOFF_TILE_JUDGES_1.4 := run-signoff-r14-tile run-checks-r14-tile r12-equivalence-all
SIGNOFF_TOP_FLOW_1.4 := $(SIGNOFF_TOP_FLOW_1.1) r12-top r13-top r14-check-earlier r14-top check-bumps-r14-top
SIGNOFF_TOP_JUDGES_1.4 := run-signoff-r14-top run-checks-r14-top
# Release 1.5 rebuilds 1.0 to 1.4 in the same flows, checks the ten earlier final DEFs against
# their released sums, and makes ECO 2 in metal on 1.4's final layouts. The model's tests and
# the 1.5 bench's runs on 1.4's sources with one RTL patch each are among the tile's judges.
# The proofs of 1.2 run in turn after the tile's flow, not beside the sign-off: there the
# checker's search for the self-test's bad netlist ran out of time and gave no answer,
# where alone it finds the difference in 47 s (rel-r15-2).
SIGNOFF_TILE_FLOW_1.5 := $(SIGNOFF_TILE_FLOW_1.4) r15-src r15-synth r15-tile r12-equivalence-all
SIGNOFF_TILE_JUDGES_1.5 := run-signoff-r15-tile run-checks-r15-tile run-r15-model-test run-r15-bench-one-patch
SIGNOFF_TOP_FLOW_1.5 := $(SIGNOFF_TOP_FLOW_1.4) r15-check-earlier r15-top check-bumps-r15-top
SIGNOFF_TOP_JUDGES_1.5 := run-signoff-r15-top run-checks-r15-top
# Release 1.6 rebuilds 1.0 to 1.5 in the same flows, checks the twelve earlier final DEFs
# against their released sums, copies 1.5's tile and makes ECO 3 in metal on 1.5's final top.
# The four-state bench of resets at a clock edge runs on 1.5's and 1.6's sources among the
# tile's judges, and must fail on 1.5's.
SIGNOFF_TILE_FLOW_1.6 := $(SIGNOFF_TILE_FLOW_1.4) r15-src r15-tile r16-src r16-synth r16-tile r12-equivalence-all
SIGNOFF_TILE_JUDGES_1.6 := run-signoff-r16-tile run-checks-r16-tile run-reset-edge
SIGNOFF_TOP_FLOW_1.6 := $(SIGNOFF_TOP_FLOW_1.4) r15-check-earlier r15-top r16-check-earlier r16-top check-bumps-r16-top
SIGNOFF_TOP_JUDGES_1.6 := run-signoff-r16-top run-checks-r16-top

PARTS := $(BUILD)/parts
part = { $(MAKE) --no-print-directory $(1) > $(PARTS)/$(1).log 2>&1 && echo "passed $(1)" || echo "FAILED $(1)"; } | tee -a $(PARTS)/result.txt
in_turn = $(foreach target,$(1),$(call part,$(target)) ;)
side_by_side = $(foreach target,$(1),$(call part,$(target)) &)
signoff:
	@rm -rf $(PARTS) && mkdir -p $(PARTS)
	@echo "release $(RELEASE)" > $(PARTS)/release.txt
	@$(call in_turn,$(SIGNOFF_TILE_FLOW_$(RELEASE)))
	@$(call side_by_side,$(SIGNOFF_TILE_JUDGES_$(RELEASE))) { $(call in_turn,$(SIGNOFF_TOP_FLOW_$(RELEASE))) } & wait
	@$(call side_by_side,$(SIGNOFF_TOP_JUDGES_$(RELEASE))) wait
	@grep -h -E '^(SIGNOFF|FAIL|.* (PASS|FAIL)$$)' $(PARTS)/*.log | grep -v '^ *pass' | tail -40
	@! grep -q '^FAILED' $(PARTS)/result.txt && echo "all parts passed" || { grep '^FAILED' $(PARTS)/result.txt; exit 1; }

signoff-1.0:
	$(MAKE) --no-print-directory signoff RELEASE=1.0

signoff-1.1:
	$(MAKE) --no-print-directory signoff RELEASE=1.1

# Bench, model and own checks
include tools/sim.mk
include tools/checks.mk
include tools/handoff.mk
include eco/eco1.mk
include eco/eco1_checks.mk
include eco/r12.mk
include tools/r12_equivalence.mk
include eco/r13.mk
include eco/r14.mk
include eco/r14_trial.mk
include eco/r15.mk
include eco/r15_bench.mk
include tools/spares.mk
include eco/r15_checks.mk
include eco/r16.mk
include tools/reset_edge.mk
