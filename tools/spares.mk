# Slack and reach of the spare clusters of release 1.4, measured on 1.3's routed levels

SPARE_REACH := $(BUILD)/r14/checks
SPARE_REACH_TILE := $(BUILD)/r13/tile
SPARE_REACH_TOP := $(BUILD)/r13/top
OPENROAD ?= openroad
.PHONY: spare-reach

# Each level is timed as the ECO stage times it, on its own extraction, both corners in one
# session: $(call spare_reach_run,LEVEL,SETTINGS)
define spare_reach_run
@SPARE_PLAN=flow/r14/spares.tsv SPARE_LAYER_RC=$(ASAP7)/setRC.tcl SPARE_THREADS=2 \
  SPARE_RESULT=$(SPARE_REACH)/spare_reach_$(1).txt $(2) \
  $(OPENROAD) -no_splash -no_init -threads 2 -exit scripts/spare_reach.tcl > $(SPARE_REACH)/spare_reach_$(1).log 2>&1 \
  || { tail -5 $(SPARE_REACH)/spare_reach_$(1).log; echo "spare_reach $(1) FAIL"; exit 1; }
endef

spare-reach:
	@mkdir -p $(SPARE_REACH)
	@rm -f $(SPARE_REACH)/spare_reach*.txt
	$(call spare_reach_run,tile,SPARE_LEVEL=puw_tile SPARE_DEF=$(SPARE_REACH_TILE)/final/puw_tile.def \
	  SPARE_SPEF=$(SPARE_REACH_TILE)/eco/puw_tile.spef SPARE_SDC=$(TILE_SDC) \
	  SPARE_SLOW_LIBS="$(SLOW_LIBS)" SPARE_FAST_LIBS="$(FAST_LIBS)" SPARE_LEFS="$(KIT_LEFS)")
	$(call spare_reach_run,top,SPARE_LEVEL=puw_top SPARE_DEF=$(SPARE_REACH_TOP)/final/puw_top.def \
	  SPARE_SPEF=$(SPARE_REACH_TOP)/eco/puw_top.spef SPARE_SDC=$(TOP_SDC) \
	  SPARE_SLOW_LIBS="$(SLOW_LIBS) $(SPARE_REACH_TILE)/views/puw_tile_slow.lib" \
	  SPARE_FAST_LIBS="$(FAST_LIBS) $(SPARE_REACH_TILE)/views/puw_tile_fast.lib" \
	  SPARE_LEFS="$(KIT_LEFS) $(SPARE_REACH_TILE)/views/puw_tile.lef")
	@cat $(SPARE_REACH)/spare_reach_tile.txt $(SPARE_REACH)/spare_reach_top.txt > $(SPARE_REACH)/spare_reach.txt
	@grep -h '^spare reach' $(SPARE_REACH)/spare_reach_*.log
