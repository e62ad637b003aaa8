# Hand-off views of puw_top for the chip integrator

# The release's levels lie under RELEASE_BUILD as 1.0's lie under build/, and its hand-off
# goes beside them: 1.1 into build/eco1/handoff, 1.0 into build/handoff.
HANDOFF_LEVELS := $(RELEASE_BUILD)
HANDOFF := $(HANDOFF_LEVELS)/handoff
HANDOFF_WORK := $(HANDOFF)/work
.PHONY: handoff handoff-1.0

# The signed-off databases are named by their absolute paths, so that make compares their
# dates but never rebuilds a level from here.
HANDOFF_TOP_FINAL := $(CURDIR)/$(HANDOFF_LEVELS)/top/final
HANDOFF_TOP_VIEWS := $(CURDIR)/$(HANDOFF_LEVELS)/top/views
HANDOFF_TILE_FINAL := $(CURDIR)/$(HANDOFF_LEVELS)/tile/final
HANDOFF_TILE_VIEWS := $(CURDIR)/$(HANDOFF_LEVELS)/tile/views
# The routed ECO stage's OpenRCX extraction of the finished top, which is sign-off's.
HANDOFF_TOP_SPEF := $(CURDIR)/$(HANDOFF_LEVELS)/top/eco/puw_top.spef
HANDOFF_TYPICAL_LIBS = $(subst _SS_,_TT_,$(SLOW_LIBS))
HANDOFF_CORNER_LIBS_slow = $(SLOW_LIBS) $(HANDOFF_TILE_VIEWS)/puw_tile_slow.lib
HANDOFF_CORNER_LIBS_typical = $(HANDOFF_TYPICAL_LIBS) $(HANDOFF_TILE_VIEWS)/puw_tile_typical.lib
HANDOFF_CORNER_LIBS_fast = $(FAST_LIBS) $(HANDOFF_TILE_VIEWS)/puw_tile_fast.lib
HANDOFF_THREADS := 4
OPENROAD ?= openroad

HANDOFF_FILES := $(addprefix $(HANDOFF)/,puw_top.gds puw_top.lef puw_top_slow.lib puw_top_typical.lib \
  puw_top_fast.lib puw_top.v puw_tile.v puw_top_chains.tsv puw_top_slow.spef puw_top_fast.spef \
  puw_top_func.sdc puw_top_shift.sdc puw_top_pins.tsv $(if $(filter 1.3 1.4 1.5 1.6,$(RELEASE)),puw_top_typical.spef))
$(HANDOFF_FILES) $(HANDOFF)/readback.txt: THREADS = $(HANDOFF_THREADS)

# GDS with the tiles merged in
$(HANDOFF)/puw_top.gds: $(HANDOFF_TOP_FINAL)/puw_top.gds $(HANDOFF_TILE_FINAL)/puw_tile.gds scripts/check_gds_merge.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_gds_merge.py $< --top puw_top --block puw_tile --instances 12 --block-gds $(HANDOFF_TILE_FINAL)/puw_tile.gds
	cp $< $@

# Abstract and timing models
# The slow and fast models and the abstract are the signed-off views; the typical model is made
# here by the same script, one session for the corner.
$(HANDOFF)/puw_top.lef: $(HANDOFF_TOP_VIEWS)/puw_top.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/puw_top_slow.lib $(HANDOFF)/puw_top_fast.lib: $(HANDOFF)/%: $(HANDOFF_TOP_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/puw_top_typical.lib: $(HANDOFF_TOP_FINAL)/puw_top.odb $(HANDOFF_TOP_SPEF) \
  $(HANDOFF_TILE_VIEWS)/puw_tile_typical.lib flow/top/views.tcl $(TOP_SDC) $(TOP_SDC_PARTS)
	@mkdir -p $(HANDOFF_WORK)/typical
	sed '/set_driving_cell/d' constraints/puw_environment.sdc > $(HANDOFF_WORK)/typical/environment.sdc
	sed 's|constraints/puw_environment.sdc|$(HANDOFF_WORK)/typical/environment.sdc|' $(TOP_SDC) > $(HANDOFF_WORK)/typical/puw_top_views.sdc
	$(call pnr_script,flow/top/views.tcl,$(HANDOFF_WORK)/typical/typical.log,VIEW_DB=$(HANDOFF_TOP_FINAL)/puw_top.odb \
	  VIEW_SPEF=$(HANDOFF_TOP_SPEF) VIEW_SDC=$(HANDOFF_WORK)/typical/puw_top_views.sdc \
	  VIEW_OUT=$(HANDOFF_WORK)/typical VIEW_CORNER=typical VIEW_LIBS="$(HANDOFF_CORNER_LIBS_typical)")
	@grep -h -E 'Top view' $(HANDOFF_WORK)/typical/typical.log
	cp $(HANDOFF_WORK)/typical/puw_top_typical.lib $@

# Netlists and scan chains
$(HANDOFF)/puw_top.v: $(HANDOFF_TOP_FINAL)/puw_top.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/puw_tile.v: $(HANDOFF_TILE_FINAL)/puw_tile.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/puw_top_chains.tsv: $(HANDOFF)/puw_top.v $(HANDOFF)/puw_tile.v scripts/scan_chains.py scripts/scan_shift.py
	$(PYTHON) scripts/scan_chains.py $(HANDOFF)/puw_top.v $(HANDOFF)/puw_tile.v --top puw_top --chains 52 \
	  --clocks clk ring_clk --output $@

# Parasitics
# The kit has one set of extraction rules, so every corner file is the one OpenRCX extraction
# of the routed top; they differ from each other in name only. From release 1.3 the hand-off
# also holds the typical corner's copy, which its read-back at TT uses.
$(HANDOFF)/puw_top_slow.spef $(HANDOFF)/puw_top_typical.spef $(HANDOFF)/puw_top_fast.spef: $(HANDOFF_TOP_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Constraints, one stand-alone file a mode
$(HANDOFF)/puw_top_%.sdc: $(HANDOFF_TOP_FINAL)/puw_top.v $(HANDOFF_TOP_SPEF) flow/top/handoff_sdc.tcl \
  constraints/puw_top_%.sdc $(TOP_SDC_PARTS) $(HANDOFF_TILE_VIEWS)/puw_tile.lef \
  $(HANDOFF_TILE_VIEWS)/puw_tile_slow.lib $(HANDOFF_TILE_VIEWS)/puw_tile_typical.lib $(HANDOFF_TILE_VIEWS)/puw_tile_fast.lib
	@mkdir -p $(HANDOFF_WORK)
	SDC_PROJECT=constraints/puw_top_$*.sdc SDC_MODE=$* SDC_NETLIST=$(HANDOFF_TOP_FINAL)/puw_top.v \
	  SDC_SPEF=$(HANDOFF_TOP_SPEF) SDC_OUT=$@.next SDC_CLOCKS=$(HANDOFF_WORK)/clocks_$*.tsv \
	  SDC_LIBS_slow="$(HANDOFF_CORNER_LIBS_slow)" SDC_LIBS_typical="$(HANDOFF_CORNER_LIBS_typical)" \
	  SDC_LIBS_fast="$(HANDOFF_CORNER_LIBS_fast)" SDC_LEFS="$(KIT_LEFS) $(HANDOFF_TILE_VIEWS)/puw_tile.lef" \
	  $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit flow/top/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@.next; exit 1; }
	@grep -h 'Hand-off SDC' $(HANDOFF_WORK)/sdc_$*.log
	mv $@.next $@

# Pins
$(HANDOFF)/puw_top_pins.tsv: $(HANDOFF_TOP_FINAL)/puw_top.def scripts/pin_table.py
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/pin_table.py $< --pins $@ --summary $(HANDOFF_WORK)/pins_summary.tsv

# Read-back of each mode's SDC at the slow and fast corners in a plain timing session
# Any error, any warning while the SDC is read, a name that matches nothing (STA-036x), an
# unconstrained endpoint or a register clock pin that misses an edge fails the read-back.
# $(call handoff_readback,MODE,CORNER,SDC,FOLDER)
define handoff_readback
READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_LIBS="$(HANDOFF_CORNER_LIBS_$(2))" \
  READBACK_NETLIST=$(HANDOFF)/puw_top.v READBACK_SDC=$(3) \
  READBACK_SPEF=$(HANDOFF)/puw_top_$(2).spef READBACK_ASYNC_INPUTS="rst_n ring_rst_n" \
  $(STA) -threads $(THREADS) -no_init -exit flow/top/handoff_readback.tcl > $(4)/$(1)_$(2).log 2>&1; \
  status=$$?; \
  sed -n '/SDC start/,/SDC end/p' $(4)/$(1)_$(2).log | grep -E '^(Warning|Error)' && status=1; \
  grep -E 'STA-036[0-9]|Warning 36[0-9]:' $(4)/$(1)_$(2).log && status=1; \
  grep -q 'Read-back $(1) $(2): check_setup clean' $(4)/$(1)_$(2).log || status=1; \
  line=$$(grep -h 'Read-back $(1) $(2): check_setup' $(4)/$(1)_$(2).log); \
  if [ $$status -eq 0 ]; then echo "$$line PASS"; else echo "$${line:-Read-back $(1) $(2):} FAIL (see $(4)/$(1)_$(2).log)"; fi \
    >> $(4)/summary.txt; \
  test $$status -eq 0 || failed=1
endef

$(HANDOFF)/readback.txt: $(HANDOFF)/puw_top_func.sdc $(HANDOFF)/puw_top_shift.sdc $(HANDOFF)/puw_top.v \
  $(HANDOFF)/puw_top_slow.spef $(HANDOFF)/puw_top_fast.spef $(HANDOFF_TILE_VIEWS)/puw_tile_slow.lib \
  $(if $(filter 1.3 1.4 1.5 1.6,$(RELEASE)),$(HANDOFF)/puw_top_typical.spef $(HANDOFF_TILE_VIEWS)/puw_tile_typical.lib) \
  $(HANDOFF_TILE_VIEWS)/puw_tile_fast.lib flow/top/handoff_readback.tcl
	@rm -rf $(HANDOFF)/readback $(HANDOFF)/readback.txt && mkdir -p $(HANDOFF)/readback
	@failed=0; \
	$(call handoff_readback,func,slow,$(HANDOFF)/puw_top_func.sdc,$(HANDOFF)/readback); \
	$(call handoff_readback,func,fast,$(HANDOFF)/puw_top_func.sdc,$(HANDOFF)/readback); \
	$(call handoff_readback,shift,slow,$(HANDOFF)/puw_top_shift.sdc,$(HANDOFF)/readback); \
	$(call handoff_readback,shift,fast,$(HANDOFF)/puw_top_shift.sdc,$(HANDOFF)/readback); \
	$(if $(filter 1.3 1.4 1.5 1.6,$(RELEASE)),$(call handoff_readback,func,typical,$(HANDOFF)/puw_top_func.sdc,$(HANDOFF)/readback); \
	$(call handoff_readback,shift,typical,$(HANDOFF)/puw_top_shift.sdc,$(HANDOFF)/readback);) \
	cat $(HANDOFF)/readback/summary.txt; \
	test $$failed -eq 0 && cp $(HANDOFF)/readback/summary.txt $@

handoff: $(HANDOFF_FILES) $(HANDOFF)/readback.txt $(if $(filter 1.0,$(RELEASE)),,handoff-compare)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@ls -l $(HANDOFF_FILES) $(HANDOFF)/readback.txt

handoff-1.0:
	$(MAKE) --no-print-directory handoff RELEASE=1.0

# Pins of a later release against 1.0's
# An ECO must leave the top's abstract and pins as released, so a later release's LEF and pin
# table must equal, line for line, those of the 1.0 hand-off, whose two files are made here
# from the 1.0 layouts if they are missing or older.
HANDOFF_BASE := $(BUILD)/handoff
HANDOFF_COMPARED := puw_top.lef puw_top_pins.tsv
.PHONY: handoff-compare

ifeq ($(RELEASE),1.0)
handoff-compare:
	@echo "handoff-compare: release 1.0 is the reference, so RELEASE=1.0 has nothing to compare FAIL"; exit 1
else ifeq ($(RELEASE),1.3)
# Release 1.3 replaces 1.2's footprint: its abstract and pins may differ from 1.2's only in
# the outline and the pins' positions; every signal pin keeps its name, direction, layer,
# shape, edge and order along the edge, and the supply pins keep their nets, layers and
# direction. The compare's self-test runs on 1.2's files beside it.
HANDOFF_BASE_1.2 := $(BUILD)/r12/handoff
handoff-compare: $(addprefix $(HANDOFF)/,$(HANDOFF_COMPARED)) scripts/compare_handoff.py scripts/compare_handoff_selftest.py
	$(MAKE) --no-print-directory RELEASE=1.2 $(addprefix $(HANDOFF_BASE_1.2)/,$(HANDOFF_COMPARED))
	@rm -rf $(HANDOFF)/compare && mkdir -p $(HANDOFF)/compare
	@status=0; $(PYTHON) scripts/compare_handoff.py --base-lef $(HANDOFF_BASE_1.2)/puw_top.lef --lef $(HANDOFF)/puw_top.lef \
	  --base-pins $(HANDOFF_BASE_1.2)/puw_top_pins.tsv --pins $(HANDOFF)/puw_top_pins.tsv --base-name 1.2 --name 1.3 \
	  --result $(HANDOFF)/compare/summary.txt > $(HANDOFF)/compare/compare.log 2>&1 || status=1; \
	$(PYTHON) scripts/compare_handoff_selftest.py --base-lef $(HANDOFF_BASE_1.2)/puw_top.lef \
	  --base-pins $(HANDOFF_BASE_1.2)/puw_top_pins.tsv --base-name 1.2 --scratch $(HANDOFF)/compare/selftest \
	  > $(HANDOFF)/compare/selftest.txt 2>&1 || status=1; \
	grep -E 'FAIL|SIZE|supply|positions|against=' $(HANDOFF)/compare/compare.log; tail -1 $(HANDOFF)/compare/selftest.txt; \
	grep -h 'FAIL' $(HANDOFF)/compare/selftest.txt | grep -v 'as it must' ; exit $$status
else ifneq ($(filter 1.4 1.5 1.6,$(RELEASE)),)
# Release 1.4 adds spare cells to 1.3's layouts in 1.3's outline with 1.3's pins, and 1.5 and 1.6
# change their base's metal alone, so the abstract and pin table of each must repeat its base's
# line for line: 1.3's for 1.4, 1.4's for 1.5, 1.5's for 1.6. The self-test moves one pin by
# one track of its layer, on the tracks of the base's routed top, and must see the compare
# fail on it.
HANDOFF_PREVIOUS_1.4 := 1.3
HANDOFF_PREVIOUS_1.5 := 1.4
HANDOFF_PREVIOUS_1.6 := 1.5
HANDOFF_PREVIOUS := $(HANDOFF_PREVIOUS_$(RELEASE))
HANDOFF_BASE_PREVIOUS = $(RELEASE_BUILD_$(HANDOFF_PREVIOUS))/handoff
HANDOFF_BASE_DEF_PREVIOUS = $(CURDIR)/$(RELEASE_BUILD_$(HANDOFF_PREVIOUS))/top/final/puw_top.def
handoff-compare: $(addprefix $(HANDOFF)/,$(HANDOFF_COMPARED)) scripts/compare_handoff.py scripts/compare_handoff_selftest.py
	$(MAKE) --no-print-directory RELEASE=$(HANDOFF_PREVIOUS) RELEASE_BUILD=$(RELEASE_BUILD_$(HANDOFF_PREVIOUS)) \
	  $(addprefix $(HANDOFF_BASE_PREVIOUS)/,$(HANDOFF_COMPARED))
	@rm -rf $(HANDOFF)/compare && mkdir -p $(HANDOFF)/compare
	@status=0; $(PYTHON) scripts/compare_handoff.py --exact --base-lef $(HANDOFF_BASE_PREVIOUS)/puw_top.lef --lef $(HANDOFF)/puw_top.lef \
	  --base-pins $(HANDOFF_BASE_PREVIOUS)/puw_top_pins.tsv --pins $(HANDOFF)/puw_top_pins.tsv --base-name $(HANDOFF_PREVIOUS) \
	  --name $(RELEASE) --result $(HANDOFF)/compare/summary.txt > $(HANDOFF)/compare/compare.log 2>&1 || status=1; \
	$(PYTHON) scripts/compare_handoff_selftest.py --exact --def $(HANDOFF_BASE_DEF_PREVIOUS) --base-lef $(HANDOFF_BASE_PREVIOUS)/puw_top.lef \
	  --base-pins $(HANDOFF_BASE_PREVIOUS)/puw_top_pins.tsv --base-name $(HANDOFF_PREVIOUS) --scratch $(HANDOFF)/compare/selftest \
	  > $(HANDOFF)/compare/selftest.txt 2>&1 || status=1; \
	cat $(HANDOFF)/compare/compare.log; tail -1 $(HANDOFF)/compare/selftest.txt; \
	grep -h 'FAIL' $(HANDOFF)/compare/selftest.txt | grep -v 'as it must' ; exit $$status
else
handoff-compare: $(addprefix $(HANDOFF)/,$(HANDOFF_COMPARED))
	$(MAKE) --no-print-directory RELEASE=1.0 $(addprefix $(HANDOFF_BASE)/,$(HANDOFF_COMPARED))
	@rm -rf $(HANDOFF)/compare && mkdir -p $(HANDOFF)/compare
	@failed=0; for file in $(HANDOFF_COMPARED); do \
	  if diff $(HANDOFF_BASE)/$$file $(HANDOFF)/$$file > $(HANDOFF)/compare/$$file.diff; then \
	    echo "compare $$file release=$(RELEASE) against=1.0 lines=$$(wc -l < $(HANDOFF)/$$file) equal PASS"; \
	  else \
	    echo "compare $$file release=$(RELEASE) against=1.0 lines_differing=$$(grep -c '^[<>]' $(HANDOFF)/compare/$$file.diff) FAIL (see $(HANDOFF)/compare/$$file.diff)"; \
	    failed=1; \
	  fi >> $(HANDOFF)/compare/summary.txt; \
	done; cat $(HANDOFF)/compare/summary.txt; \
	for diff in $(HANDOFF)/compare/*.diff; do test ! -s $$diff || head -20 $$diff; done; test $$failed -eq 0
endif

# The hand-off's checks on faulty inputs: each must fail, or the self-test does
HANDOFF_SELFTEST := $(HANDOFF)/selftest
.PHONY: handoff-selftest
handoff-selftest: THREADS = $(HANDOFF_THREADS)

# $(call handoff_must_fail,NAME,COMMAND)
define handoff_must_fail
@if $(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; then \
  echo "$(1): the check passed a faulty input" | tee -a $(HANDOFF_SELFTEST)/result.txt; exit 1; \
else echo "$(1): failed as it must ($$(grep -h -m1 -E 'FAIL|scan chains:|pin table:' $(HANDOFF_SELFTEST)/$(1).log))" \
  | tee -a $(HANDOFF_SELFTEST)/result.txt; fi
endef

handoff-selftest: $(HANDOFF)/puw_top.v $(HANDOFF)/puw_tile.v $(HANDOFF)/puw_top_func.sdc $(HANDOFF)/puw_top_shift.sdc \
  $(HANDOFF)/puw_top_slow.spef
	@rm -rf $(HANDOFF_SELFTEST) && mkdir -p $(HANDOFF_SELFTEST)/readback $(HANDOFF_SELFTEST)/readback_shift
	grep -v '^set_output_delay .*out_data' $(HANDOFF)/puw_top_func.sdc > $(HANDOFF_SELFTEST)/func.sdc
	echo 'set_false_path -from [get_ports cand_missing]' >> $(HANDOFF_SELFTEST)/func.sdc
	grep -v '^set_case_analysis 1 \[get_pins' $(HANDOFF)/puw_top_shift.sdc > $(HANDOFF_SELFTEST)/shift.sdc
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(HANDOFF_SELFTEST)/shift.sdc
	sed -E '0,/\+ (PLACED|FIXED) \( ([0-9]*) 42 \) N/s//+ \1 ( \2 100000 ) N/' $(HANDOFF_TOP_FINAL)/puw_top.def > $(HANDOFF_SELFTEST)/pin_inside.def
	$(call handoff_must_fail,gds_instances,$(PYTHON) scripts/check_gds_merge.py $(HANDOFF_TOP_FINAL)/puw_top.gds --top puw_top \
	  --block puw_tile --instances 11 --block-gds $(HANDOFF_TILE_FINAL)/puw_tile.gds)
	$(call handoff_must_fail,chains_clock,$(PYTHON) scripts/scan_chains.py $(HANDOFF)/puw_top.v $(HANDOFF)/puw_tile.v \
	  --top puw_top --chains 52 --clocks clk --output $(HANDOFF_SELFTEST)/chains.tsv)
	$(call handoff_must_fail,pins_inside,$(PYTHON) scripts/pin_table.py $(HANDOFF_SELFTEST)/pin_inside.def \
	  --pins $(HANDOFF_SELFTEST)/pins.tsv --summary $(HANDOFF_SELFTEST)/pins_summary.tsv)
	@failed=0; \
	$(call handoff_readback,func,slow,$(HANDOFF_SELFTEST)/func.sdc,$(HANDOFF_SELFTEST)/readback); \
	if [ $$failed -eq 0 ]; then echo "readback_func: the check passed a faulty input" | tee -a $(HANDOFF_SELFTEST)/result.txt; exit 1; \
	else echo "readback_func: failed as it must ($$(cat $(HANDOFF_SELFTEST)/readback/summary.txt))" | tee -a $(HANDOFF_SELFTEST)/result.txt; fi
	@failed=0; \
	$(call handoff_readback,shift,slow,$(HANDOFF_SELFTEST)/shift.sdc,$(HANDOFF_SELFTEST)/readback_shift); \
	if [ $$failed -eq 0 ] || ! grep -q 'Register clock pins without both edges' $(HANDOFF_SELFTEST)/readback_shift/shift_slow.log; then \
	  echo "readback_shift: the clock edge check passed a faulty input" | tee -a $(HANDOFF_SELFTEST)/result.txt; exit 1; \
	else echo "readback_shift: failed as it must ($$(cat $(HANDOFF_SELFTEST)/readback_shift/summary.txt))" | tee -a $(HANDOFF_SELFTEST)/result.txt; fi
	@echo "handoff selftest: 5 faulty inputs, 5 failures PASS" | tee -a $(HANDOFF_SELFTEST)/result.txt
