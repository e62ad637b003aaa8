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
