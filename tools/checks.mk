# Ergene-PUW checks that sign-off does not make

# The self-test runs these rules again in a child make, which may name this file twice.
ifndef CHECKS_RULES
CHECKS_RULES := 1

CHECKS := $(BUILD)/checks
POPPY := poppy
LAYPNR ?= /usr/local/bin/laypnr
YOSYS ?= yosys
STA ?= sta
CHECK_THREADS ?= 4

.PHONY: check-scan-tile check-scan-top check-reset-rtl check-reset-tile check-reset-top \
  check-slvt-tile check-slvt-top check-power-tile check-power-top check-layout-tile check-flat-top \
  check-selftest check-selftest-power checks-tile

# Inputs
TILE_CHECK_NETLIST ?= $(TILE)/place/puw_tile.v
TILE_CHECK_SPEF ?= none
TILE_FINAL ?= $(TILE)/final
TOP_FINAL ?= $(TOP)/final
TOP_CHECK_NETLIST ?= $(TOP_FINAL)/puw_top.v
TOP_BLOCK_NETLISTS ?= $(TILE_FINAL)/puw_tile.v
TOP_TILE_INSTANCES := $(foreach t,0 1 2 3 4 5 6 7 8 9 10 11,u_tile\[$(t)\].u_core)
POWER_TILE ?= 0
POWER_IDLE_TEST ?= idle

# RTL and benches
# CHECK_SOURCE is a folder, relative to the project, that holds rtl/ and tb/ as the project
# does, such as a patched copy of them (CHECK_SOURCE=build/eco1/src).
CHECK_SOURCE ?= .
in_source = $(patsubst ./%,%,$(addprefix $(CHECK_SOURCE)/,$(1)))
CHECK_RTL := $(sort $(wildcard $(call in_source,rtl/*.sv)))
TILE_RTL_FILE := $(call in_source,rtl/puw_tile.sv)
BENCH_FILES = $(call in_source,$(shell cat $(call in_source,tb/bench.f)))

# Kit views
KIT_MODEL_DIR := $(ASAP7)/verilog/stdcell
KIT_MODELS := $(foreach family,AO INVBUF OA SIMPLE,$(KIT_MODEL_DIR)/asap7sc7p5t_$(family)_RVT_TT_201020.v) \
  $(KIT_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
corner_libs = $(foreach vt,$(VT_TAGS),\
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
TT_LIBS := $(call corner_libs,TT)
ICG_MODEL := $(call in_source,tb/cells/ICGx1_ASAP7_75t_R.sv)

# $(call verdict,RESULT,LINE): record a failure that happened before the check could judge
verdict = { echo "$(2) FAIL: $$reason" | tee $(1); exit 1; }

# $(call source_note,SOURCE,RESULT): name the netlist or RTL that a result was measured on
source_note = sed -i 's; \(PASS\|FAIL\)$$; source=$(1) \1;' $(2)

# $(call need,RESULT,NAME,FILES): fail clearly while an input is missing
define need
@for file in $(3); do \
  test -s $$file || { echo "$(2) FAIL: no $$file yet" | tee $(1); exit 1; }; \
done
endef

# Cells from Liberty
# These models update their flops with nonblocking assignments, so a zero-delay clock tree
# cannot race the data behind it, as the kit's table-based models can.
$(CHECKS)/cells/liberty_cells.v: tools/checks.mk
	@mkdir -p $(@D)
	@$(YOSYS) -q -p "read_liberty -ignore_miss_func $(TT_LIBS); write_verilog -noattr $@" > $(@D)/yosys.log 2>&1 \
	  || { tail -5 $(@D)/yosys.log; rm -f $@; exit 1; }

# Scan shift: $(call scan_shift,TAG,TOP,NETLISTS,CHAINS,CLOCKS,RESETS)
# Both clocks run in phase at 100 MHz. The chains are traced from the snapshot that is simulated.
define scan_shift
$(call need,$(CHECKS)/scan_shift_$(1).txt,scan_shift $(2),$(3))
@rm -rf $(CHECKS)/scan_$(1) && mkdir -p $(CHECKS)/scan_$(1)
@cp $(3) $(CHECKS)/scan_$(1)/
@cd $(CHECKS)/scan_$(1) && $(PYTHON) $(CURDIR)/scripts/scan_shift.py $(notdir $(3)) --top $(2) --chains $(4) --clocks $(5) --resets $(6) \
    --include scan_dut.svh --list chains.tsv > trace.log 2>&1 \
  || { reason="chains not traced: $$(tail -1 trace.log)"; $(call verdict,../scan_shift_$(1).txt,scan_shift $(2)); }
@cd $(CHECKS)/scan_$(1) && $(PYTHON) $(CURDIR)/scripts/cell_aliases.py $(notdir $(3)) --top $(2) \
    --models ../cells/liberty_cells.v $(CURDIR)/$(ICG_MODEL) --output extra_cells.v > cells.log 2>&1 \
  || { reason="$$(tail -1 cells.log)"; $(call verdict,../scan_shift_$(1).txt,scan_shift $(2)); }
@cd $(CHECKS)/scan_$(1) && $(POPPY) sim -I. $(CURDIR)/$(call in_source,tb/scan_shift_tb.sv) $(notdir $(3)) ../cells/liberty_cells.v \
    $(CURDIR)/$(ICG_MODEL) extra_cells.v --top scan_shift_tb --seed 1 --threads $(CHECK_THREADS) > sim.log 2>&1; \
  status=$$?; grep '^scan_shift ' sim.log | tail -1 > ../scan_shift_$(1).txt; \
  $(call source_note,$(firstword $(3)),../scan_shift_$(1).txt); \
  grep -h -v '^scan_shift ' sim.log | grep -v warning | tail -12; cat ../scan_shift_$(1).txt; \
  test $$status -eq 0 && grep -q ' PASS$$' ../scan_shift_$(1).txt \
  || { reason="simulation ended with status $$status"; grep -q ' FAIL$$' ../scan_shift_$(1).txt \
       || $(call verdict,../scan_shift_$(1).txt,scan_shift $(2)); exit 1; }
endef

check-scan-tile: $(CHECKS)/cells/liberty_cells.v
	$(call scan_shift,tile,puw_tile,$(TILE_CHECK_NETLIST),4,clk,rst_n)

check-scan-top: $(CHECKS)/cells/liberty_cells.v
	$(call scan_shift,top,puw_top,$(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS),52,clk ring_clk,rst_n ring_rst_n)

# Four-state reset: $(call reset_run,TAG,LEVEL,BENCH,FILES,SOURCE)
# Netlists run from X on the kit's cell models, with their timing checks off.
define reset_run
@cd $(CHECKS)/reset_$(1) && $(POPPY) sim $(4) --top $(3) --seed 1 --threads $(CHECK_THREADS) > sim.log 2>&1; \
  status=$$?; grep '^reset ' sim.log | tail -1 | sed 's/^reset /reset_$(1) /' > ../reset_$(1).txt; \
  $(call source_note,$(5),../reset_$(1).txt); \
  grep -h -v '^reset ' sim.log | grep -v warning | tail -12; cat ../reset_$(1).txt; \
  test $$status -eq 0 && grep -q ' PASS$$' ../reset_$(1).txt \
  || { reason="simulation ended with status $$status"; grep -q ' FAIL$$' ../reset_$(1).txt \
       || $(call verdict,../reset_$(1).txt,reset_$(1) $(2)); exit 1; }
endef

# $(call kit_cells,TAG,LEVEL,TOP,NETLISTS,RTL_MASTERS)
define kit_cells
@cd $(CHECKS)/reset_$(1) && $(PYTHON) $(CURDIR)/scripts/cell_aliases.py $(4) --top $(3) --models $(KIT_MODELS) \
    --rtl-masters $(5) --output extra_cells.v > cells.log 2>&1 \
  || { reason="$$(tail -1 cells.log)"; $(call verdict,../reset_$(1).txt,reset_$(1) $(2)); }
endef

check-reset-rtl:
	@rm -rf $(CHECKS)/reset_rtl && mkdir -p $(CHECKS)/reset_rtl
	$(call reset_run,rtl,puw_top,reset_top_tb,$(addprefix $(CURDIR)/,$(call in_source,tb/reset_top_tb.sv) $(CHECK_RTL) $(ICG_MODEL)),$(call in_source,rtl))

check-reset-tile:
	$(call need,$(CHECKS)/reset_tile.txt,reset_tile puw_tile,$(TILE_CHECK_NETLIST))
	@rm -rf $(CHECKS)/reset_tile && mkdir -p $(CHECKS)/reset_tile
	@cp $(TILE_CHECK_NETLIST) $(CHECKS)/reset_tile/puw_tile.v
	$(call kit_cells,tile,puw_tile,puw_tile,puw_tile.v,)
	$(call reset_run,tile,puw_tile,reset_tile_tb,$(CURDIR)/$(call in_source,tb/reset_tile_tb.sv) puw_tile.v extra_cells.v $(KIT_MODELS) -nospecify,$(TILE_CHECK_NETLIST))

check-reset-top:
	$(call need,$(CHECKS)/reset_top.txt,reset_top puw_top,$(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS))
	@rm -rf $(CHECKS)/reset_top && mkdir -p $(CHECKS)/reset_top
	@cp $(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS) $(CHECKS)/reset_top/
	$(call kit_cells,top,puw_top,puw_top,$(notdir $(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS)),)
	$(call reset_run,top,puw_top,reset_top_tb,$(CURDIR)/$(call in_source,tb/reset_top_tb.sv) $(notdir $(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS)) extra_cells.v $(KIT_MODELS) -nospecify,$(TOP_CHECK_NETLIST))

# SLVT share
check-slvt-tile:
	$(call need,$(CHECKS)/slvt_tile.txt,slvt_share puw_tile,$(TILE_CHECK_NETLIST))
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/slvt_tile.txt
	@$(PYTHON) scripts/slvt_share.py $(TILE_CHECK_NETLIST) --top puw_tile --limit 28 --result $(CHECKS)/slvt_tile.txt; \
	  status=$$?; $(call source_note,$(TILE_CHECK_NETLIST),$(CHECKS)/slvt_tile.txt) 2>/dev/null; \
	  test $$status -eq 0 || { test -s $(CHECKS)/slvt_tile.txt || echo "slvt_share puw_tile FAIL: not counted" | tee $(CHECKS)/slvt_tile.txt; exit 1; }

check-slvt-top:
	$(call need,$(CHECKS)/slvt_top.txt,slvt_share puw_top,$(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS))
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/slvt_top.txt
	@$(PYTHON) scripts/slvt_share.py $(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS) --top puw_top --limit 28 --result $(CHECKS)/slvt_top.txt; \
	  status=$$?; $(call source_note,$(TOP_CHECK_NETLIST),$(CHECKS)/slvt_top.txt) 2>/dev/null; \
	  test $$status -eq 0 || { test -s $(CHECKS)/slvt_top.txt || echo "slvt_share puw_top FAIL: not counted" | tee $(CHECKS)/slvt_top.txt; exit 1; }

# Idle power of the tile against full load: $(call idle_power,TAG,NETLIST)
# The top's bench runs with every tile as the netlist. Registers start at zero, as in a
# two-state run, because the power analysis counts a change to or from X as half a
# transition and an X level as low.
POWER_SCOPE = power_dump_tb/bench/dut/u_tile[$(POWER_TILE)]/u_core

# $(call power_run,TAG,LEVEL,BENCH,TEST,WINDOW,OPTIONS)
# The VCD is cut to the bench's FIGUREs WINDOW_start_ns and WINDOW_end_ns.
define power_run
@cd $(CHECKS)/power_$(1) && $(POPPY) sim -f files.f --top $(3) --seed 1 --threads $(CHECK_THREADS) --x-initial 0 \
    $(6) +test=$(4) +vcd=$(4).vcd > $(4).log 2>&1 \
  || { reason="the $(4) run failed: $$(grep -m1 -E 'MISMATCH|ERROR|error' $(4).log)"; $(call verdict,../power_$(1).txt,idle_power $(2)); }
@cd $(CHECKS)/power_$(1) && $(PYTHON) $(CURDIR)/scripts/vcd_window.py $(4).vcd $(4)_window.vcd --log $(4).log \
    --start $(5)_start_ns --end $(5)_end_ns > $(4)_window.log 2>&1 \
  || { reason="$$(tail -1 $(4)_window.log)"; $(call verdict,../power_$(1).txt,idle_power $(2)); }
@cat $(CHECKS)/power_$(1)/$(4)_window.log
@rm -f $(CHECKS)/power_$(1)/$(4).vcd
endef

define idle_power
$(call need,$(CHECKS)/power_$(1).txt,idle_power puw_tile,$(2))
@rm -rf $(CHECKS)/power_$(1) && mkdir -p $(CHECKS)/power_$(1)
@cp $(2) $(CHECKS)/power_$(1)/netlist.v
@$(PYTHON) scripts/netlist_parameters.py $(CHECKS)/power_$(1)/netlist.v $(CHECKS)/power_$(1)/puw_tile.v \
  --module puw_tile --parameter COLUMNS=3
@cd $(CHECKS)/power_$(1) && $(PYTHON) $(CURDIR)/scripts/cell_aliases.py puw_tile.v --top puw_tile \
    --models ../cells/liberty_cells.v $(CURDIR)/$(ICG_MODEL) --output extra_cells.v > cells.log 2>&1 \
  || { reason="$$(tail -1 cells.log)"; $(call verdict,../power_$(1).txt,idle_power puw_tile); }
@printf '%s\n' $(addprefix $(CURDIR)/,$(filter-out $(TILE_RTL_FILE),$(CHECK_RTL)) $(ICG_MODEL)) \
  puw_tile.v ../cells/liberty_cells.v extra_cells.v \
  $(addprefix $(CURDIR)/,$(BENCH_FILES) $(call in_source,tb/power_dump_tb.sv)) > $(CHECKS)/power_$(1)/files.f
$(call power_run,$(1),puw_tile,power_dump_tb,workload,workload,+define+POWER_TILE=$(POWER_TILE))
$(call power_run,$(1),puw_tile,power_dump_tb,$(POWER_IDLE_TEST),$(POWER_IDLE_TEST),+define+POWER_TILE=$(POWER_TILE))
@POWER_TOP=puw_tile POWER_SCOPE='$(POWER_SCOPE)' POWER_LIBS="$(TT_LIBS)" POWER_NETLIST=$(CHECKS)/power_$(1)/netlist.v \
  POWER_SDC=constraints/puw_tile_func.sdc POWER_SPEF=$(TILE_CHECK_SPEF) POWER_FULL_VCD=$(CHECKS)/power_$(1)/workload_window.vcd \
  POWER_IDLE_VCD=$(CHECKS)/power_$(1)/$(POWER_IDLE_TEST)_window.vcd POWER_LIMIT_PCT=15 POWER_THREADS=$(CHECK_THREADS) \
  POWER_RESULT=$(CHECKS)/power_$(1).txt $(STA) -no_init -exit scripts/idle_power.tcl > $(CHECKS)/power_$(1)/sta.log 2>&1; \
  status=$$?; $(call source_note,$(2),$(CHECKS)/power_$(1).txt) 2>/dev/null; cat $(CHECKS)/power_$(1).txt; \
  test $$status -eq 0 && grep -q ' PASS$$' $(CHECKS)/power_$(1).txt \
  || { reason="$$(grep -h -m1 'idle power:' $(CHECKS)/power_$(1)/sta.log || echo power analysis ended with status $$status)"; \
       grep -q ' FAIL$$' $(CHECKS)/power_$(1).txt 2>/dev/null || $(call verdict,$(CHECKS)/power_$(1).txt,idle_power puw_tile); exit 1; }
endef

check-power-tile: $(CHECKS)/cells/liberty_cells.v
	$(call idle_power,tile,$(TILE_CHECK_NETLIST))

# Idle power of the whole block: the top's routed netlist with every tile as its routed
# netlist, simulated and analysed flat at the typical corner
# Both windows are the bench's own. The workload's VCD takes about 3 GB twice over, and the
# check about half an hour. For a quicker look, POWER_TOP_SKIP=64 POWER_TOP_CYCLES=384 takes
# 32 regions of the steady state after the pipeline has filled, which gave about 2% more
# power at full load.
POWER_TOP_SKIP ?= 0
POWER_TOP_CYCLES ?= 0
# Every pin of a cell with a model is dumped, so a part whose coverage falls below this
# lacks models or is dumped under the wrong scope, and its figure is not to be trusted.
POWER_MIN_COVERAGE_PCT ?= 95
POWER_TOP_SPEF ?= $(call top_spef,typical)
POWER_TILE_SPEF ?= $(call tile_spef,typical)
power_top_files = $(notdir $(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS))
power_window = $$(sed -n 's/^.*: \([0-9.]*\) to \([0-9.]*\) ns,.*/\1-\2ns/p' $(CHECKS)/power_top/$(1)_window.log)

check-power-top: $(CHECKS)/cells/liberty_cells.v
	$(call need,$(CHECKS)/power_top.txt,idle_power puw_top,$(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS) $(POWER_TOP_SPEF) $(POWER_TILE_SPEF))
	@rm -rf $(CHECKS)/power_top $(CHECKS)/power_top.txt && mkdir -p $(CHECKS)/power_top
	@cp $(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS) $(CHECKS)/power_top/
	@cd $(CHECKS)/power_top && $(PYTHON) $(CURDIR)/scripts/cell_aliases.py $(power_top_files) --top puw_top \
	    --models ../cells/liberty_cells.v $(CURDIR)/$(ICG_MODEL) --output extra_cells.v > cells.log 2>&1 \
	  || { reason="$$(tail -1 cells.log)"; $(call verdict,../power_top.txt,idle_power puw_top); }
	@printf '%s\n' $(CURDIR)/$(ICG_MODEL) $(power_top_files) ../cells/liberty_cells.v extra_cells.v \
	  $(addprefix $(CURDIR)/,$(BENCH_FILES) $(call in_source,tb/power_dump_top_tb.sv)) > $(CHECKS)/power_top/files.f
	$(call power_run,top,puw_top,power_dump_top_tb,workload,power,+power_skip=$(POWER_TOP_SKIP) +power_cycles=$(POWER_TOP_CYCLES))
	$(call power_run,top,puw_top,power_dump_top_tb,$(POWER_IDLE_TEST),power,)
	@POWER_TOP=puw_top POWER_SCOPE=power_dump_top_tb/bench/dut POWER_LIBS="$(TT_LIBS)" \
	  POWER_NETLISTS="$(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS)" POWER_BLOCK_INSTANCES='$(TOP_TILE_INSTANCES)' \
	  POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_BLOCK_SPEF=$(POWER_TILE_SPEF) POWER_SDC=constraints/puw_top_func.sdc \
	  POWER_FULL_VCD=$(CHECKS)/power_top/workload_window.vcd POWER_IDLE_VCD=$(CHECKS)/power_top/$(POWER_IDLE_TEST)_window.vcd \
	  POWER_WINDOWS="full:$(call power_window,workload),idle:$(call power_window,$(POWER_IDLE_TEST))$(if $(filter-out 0,$(POWER_TOP_SKIP) $(POWER_TOP_CYCLES)), full_skip_cycles=$(POWER_TOP_SKIP) full_cycles=$(POWER_TOP_CYCLES))" \
	  POWER_LIMIT_PCT=15 POWER_MIN_COVERAGE_PCT=$(POWER_MIN_COVERAGE_PCT) POWER_THREADS=$(CHECK_THREADS) \
	  POWER_REPORT_DIR=$(CHECKS)/power_top POWER_RESULT=$(CHECKS)/power_top.txt \
	  $(LAYPNR) -threads $(CHECK_THREADS) -no_init -exit scripts/idle_power_top.tcl > $(CHECKS)/power_top/sta.log 2>&1; \
	  status=$$?; $(call source_note,$(TOP_CHECK_NETLIST),$(CHECKS)/power_top.txt) 2>/dev/null; cat $(CHECKS)/power_top.txt 2>/dev/null; \
	  test $$status -eq 0 && grep -q ' PASS$$' $(CHECKS)/power_top.txt \
	  || { reason="$$(grep -h -m1 'idle power:' $(CHECKS)/power_top/sta.log || echo power analysis ended with status $$status)"; \
	       grep -q ' FAIL$$' $(CHECKS)/power_top.txt 2>/dev/null || $(call verdict,$(CHECKS)/power_top.txt,idle_power puw_top); exit 1; }

# Tile layout figures, once the routed tile exists
# Utilization counts logic cells over the core rows. The clock tree is timed at each corner
# on the routed netlist and its parasitics.
TILE_FINAL_DEF ?= $(TILE_FINAL)/puw_tile.def
TILE_FINAL_NETLIST ?= $(TILE_FINAL)/puw_tile.v
# One extraction serves every corner unless TILE_SPEF_slow and the like name others.
tile_spef = $(or $(TILE_SPEF_$(1)),$(TILE_FINAL)/puw_tile.spef)
top_spef = $(or $(TOP_SPEF_$(1)),$(TOP_FINAL)/puw_top.spef)
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# $(call clock_corner,CORNER)
define clock_corner
@CLOCK_TOP=puw_tile CLOCK_CORNER=$(1) CLOCK_LIBS="$(call corner_libs,$(call corner_tag,$(1)))" \
  CLOCK_NETLIST=$(TILE_FINAL_NETLIST) CLOCK_SDC=constraints/puw_tile_func.sdc CLOCK_SPEF=$(call tile_spef,$(1)) \
  CLOCK_THREADS=$(CHECK_THREADS) CLOCK_RESULT=$(CHECKS)/clock_tile_$(1).txt \
  $(STA) -no_init -exit scripts/tile_clock.tcl > $(CHECKS)/layout_tile/clock_$(1).log 2>&1; \
  status=$$?; grep -h '^clock_tree\|clock tree:' $(CHECKS)/layout_tile/clock_$(1).log; \
  test $$status -eq 0 || { reason="$$(grep -h -m1 -E 'clock tree:|Error' $(CHECKS)/layout_tile/clock_$(1).log)"; \
    grep -q ' FAIL$$' $(CHECKS)/clock_tile_$(1).txt 2>/dev/null || $(call verdict,$(CHECKS)/clock_tile_$(1).txt,clock_tree puw_tile $(1)); exit 1; }
endef

check-layout-tile:
	$(call need,$(CHECKS)/utilization_tile.txt,utilization puw_tile,$(TILE_FINAL_DEF) $(TILE_FINAL_NETLIST) \
	  $(foreach corner,slow typical fast,$(call tile_spef,$(corner))))
	@rm -rf $(CHECKS)/layout_tile && mkdir -p $(CHECKS)/layout_tile
	@$(PYTHON) scripts/utilization.py $(TILE_FINAL_DEF) --name puw_tile --lef $(KIT_LEFS) --result $(CHECKS)/utilization_tile.txt \
	  || { echo "utilization puw_tile FAIL: not measured" | tee $(CHECKS)/utilization_tile.txt; exit 1; }
	$(call clock_corner,slow)
	$(call clock_corner,typical)
	$(call clock_corner,fast)

# Flat timing of the top with the tiles' netlists and parasitics
# Each mode is timed for setup at the slow corner and for hold at the fast one, one session
# a run. Every run goes ahead after another has failed, and the target fails at the end.
FLAT_RUNS ?= func:slow:setup func:fast:hold shift:slow:setup shift:fast:hold
flat_field = $(word $(2),$(subst :, ,$(1)))
flat_result = $(CHECKS)/flat_top_$(call flat_field,$(1),1)_$(call flat_field,$(1),2).txt

# Both levels are timed on the ECO stage's OpenRCX extraction, which sign-off's equals net
# for net, rather than on the router's own, which reads about 12% more capacitance. The
# stage extracts the database that final is made from, whether it repaired it or passed it
# on. One extraction serves every corner on this kit.
TOP_ECO ?= $(dir $(patsubst %/,%,$(TOP_FINAL)))eco
TILE_ECO ?= $(dir $(patsubst %/,%,$(TILE_FINAL)))eco
FLAT_TOP_PARASITICS ?= $(TOP_ECO)/puw_top.spef
FLAT_TILE_PARASITICS ?= $(TILE_ECO)/puw_tile.spef

# laypnr takes a port delay's reference pin at the other arrival from sign-off's timer (early
# for an output's setup check), so the session restates those delays as the ECO stage does.
# FLAT_TIMER=sta runs the same case in OpenSTA, which needs no restatement, in about 20
# minutes a run against 1 for laypnr.
FLAT_TIMER ?= router
flat_session = $(if $(filter sta,$(FLAT_TIMER)),$(STA) -threads $(CHECK_THREADS),$(LAYPNR) -threads $(CHECK_THREADS))
flat_port_delays = $(if $(filter sta,$(FLAT_TIMER)),none,tools/output_delays.tcl)

define flat_newline


endef

# $(call flat_run,MODE,CORNER,CHECKS)
define flat_run
@FLAT_TOP=puw_top FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CHECKS=$(3) FLAT_LIBS="$(call corner_libs,$(call corner_tag,$(2)))" \
  FLAT_NETLISTS="$(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS)" FLAT_SDC=constraints/puw_top_$(1).sdc \
  FLAT_PORT_SDC=constraints/puw_top_ports.sdc FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS) FLAT_BLOCK_SPEF=$(FLAT_TILE_PARASITICS) \
  FLAT_BLOCK_INSTANCES='$(TOP_TILE_INSTANCES)' FLAT_THREADS=$(CHECK_THREADS) FLAT_FOLDER=$(CHECKS)/flat_top \
  FLAT_TIMER=$(FLAT_TIMER) FLAT_PORT_DELAYS=$(flat_port_delays) \
  FLAT_REPORT=$(CHECKS)/flat_top/paths_$(1)_$(2).rpt FLAT_RESULT=$(CHECKS)/flat_top_$(1)_$(2).txt \
  $(flat_session) -no_init -exit scripts/flat_timing.tcl > $(CHECKS)/flat_top/$(1)_$(2).log 2>&1; \
  status=$$?; grep -h '^flat_timing\|^flat timing' $(CHECKS)/flat_top/$(1)_$(2).log; \
  test $$status -eq 0 || grep -q ' FAIL$$' $(CHECKS)/flat_top_$(1)_$(2).txt 2>/dev/null \
  || echo "flat_timing puw_top mode=$(1) corner=$(2) FAIL: $$(grep -h -m1 -E 'flat timing:|Error' $(CHECKS)/flat_top/$(1)_$(2).log)" \
    | tee $(CHECKS)/flat_top_$(1)_$(2).txt
endef

check-flat-top:
	$(call need,$(call flat_result,$(firstword $(FLAT_RUNS))),flat_timing puw_top,$(TOP_CHECK_NETLIST) $(TOP_BLOCK_NETLISTS) \
	  $(filter-out none,$(FLAT_TOP_PARASITICS) $(FLAT_TILE_PARASITICS) $(flat_port_delays)))
	@rm -rf $(CHECKS)/flat_top $(CHECKS)/flat_top_*.txt && mkdir -p $(CHECKS)/flat_top
	$(foreach run,$(FLAT_RUNS),$(call flat_run,$(call flat_field,$(run),1),$(call flat_field,$(run),2),$(call flat_field,$(run),3))$(flat_newline))
	@failed=""; for result in $(foreach run,$(FLAT_RUNS),$(call flat_result,$(run))); do \
	  grep -q ' PASS$$' $$result 2>/dev/null || failed="$$failed $$(basename $$result .txt)"; \
	done; test -z "$$failed" || { echo "flat_timing puw_top FAIL:$$failed"; exit 1; }

# Bump sources of a built top against its sign-off configuration
# The same comparison as check-bumps-top, without its prerequisite, which would walk the
# top's flow, and with BUMP_DEF and BUMP_TOML naming the layout and the configuration.
.PHONY: check-bumps-final-top
check-bumps-final-top:
	@mkdir -p $(CHECKS)
	$(call need,$(CHECKS)/bumps_top.txt,bump sources puw_top,$(BUMP_DEF) $(BUMP_TOML))
	@$(call bump_check,$(BUMP_TOML)) > $(CHECKS)/bumps_top.txt 2>&1; status=$$?; cat $(CHECKS)/bumps_top.txt; exit $$status

# Spare cells of the final DEFs against their plan
# Only a layout whose step after global placement is spares.tcl holds spares, so the tile's
# checks and both self-tests take these checks where POST_GLOBAL_PLACE_TCL names it.
.PHONY: check-spares-tile check-spares-top check-selftest-spares-tile check-selftest-spares-top
SPARE_STEP := $(filter %/spares.tcl,$(POST_GLOBAL_PLACE_TCL))
SPARE_PLAN ?= flow/r14/spares.tsv
TOP_FINAL_DEF ?= $(TOP_FINAL)/puw_top.def
TOP_SPARE_LEFS = $(KIT_LEFS) $(TILE_VIEWS)/puw_tile.lef

# $(call spares,TAG,LEVEL,DEF,LEFS)
define spares
$(call need,$(CHECKS)/spares_$(1).txt,spares $(2),$(3) $(SPARE_PLAN) $(4))
@mkdir -p $(CHECKS)
@$(PYTHON) scripts/check_spares.py $(3) --plan $(SPARE_PLAN) --level $(2) --lef $(4) \
    > $(CHECKS)/spares_$(1).txt 2> $(CHECKS)/spares_$(1).log; \
  status=$$?; $(call source_note,$(3),$(CHECKS)/spares_$(1).txt); cat $(CHECKS)/spares_$(1).txt; \
  test $$status -eq 0 && tail -1 $(CHECKS)/spares_$(1).txt | grep -q ' PASS$$' \
  || { reason="$$(tail -1 $(CHECKS)/spares_$(1).log)"; tail -1 $(CHECKS)/spares_$(1).txt | grep -q ' FAIL$$' \
       || $(call verdict,$(CHECKS)/spares_$(1).txt,spares $(2)); exit 1; }
endef

check-spares-tile:
	$(call spares,tile,puw_tile,$(TILE_FINAL_DEF),$(KIT_LEFS))

check-spares-top:
	$(call spares,top,puw_top,$(TOP_FINAL_DEF),$(TOP_SPARE_LEFS))

# Faulty copies of a final DEF: one spare removed, one spare's input moved onto another
# cluster's tie net and one spare cell copied under a cluster name that the plan lacks. Each
# must fail on its own item, since a level with a spare fault of its own fails every copy.
# SPARE_REMOVED: cluster and cell, SPARE_MOVED: cluster, cell, pin and the cluster whose tie
# net takes it, SPARE_COPIED: cluster, cell and the unplanned cluster name.
SPARE_REMOVED_tile := weight_out ao22x1_3
SPARE_MOVED_tile := control nand2x1_1 B weight_out
SPARE_COPIED_tile := input invx1_0 unplanned
SPARE_REMOVED_top := south3 ao22x1_1
SPARE_MOVED_top := ring nand2x1_1 B bridge
SPARE_COPIED_top := north0 invx1_0 north9
spare_cell = spare_$(word 1,$(1))_$(word 2,$(1))

# $(call spares_selftest,TAG,DEF)
define spares_selftest
@sed -e '/^ *- $(call spare_cell,$(SPARE_REMOVED_$(1))) /d' -e 's/ ( $(call spare_cell,$(SPARE_REMOVED_$(1))) [A-Za-z0-9]* )//g' \
  $(2) > $(SELFTEST)/spare_removed_$(1).def
@sed -e 's/ ( $(call spare_cell,$(SPARE_MOVED_$(1))) $(word 3,$(SPARE_MOVED_$(1))) )//' \
  -e 's/^\( *- spare_$(word 4,$(SPARE_MOVED_$(1)))_low \)/\1( $(call spare_cell,$(SPARE_MOVED_$(1))) $(word 3,$(SPARE_MOVED_$(1))) ) /' \
  $(2) > $(SELFTEST)/spare_moved_$(1).def
@sed -e '/^ *- $(call spare_cell,$(SPARE_COPIED_$(1))) /{p;s/spare_$(word 1,$(SPARE_COPIED_$(1)))_/spare_$(word 3,$(SPARE_COPIED_$(1)))_/}' \
  $(2) > $(SELFTEST)/spare_copied_$(1).def
$(call must_fail,spares_removed_$(1),check-spares-$(1) CHECKS=$(SELFTEST) $(spare_def_$(1))=$(SELFTEST)/spare_removed_$(1).def)
$(call spares_item,spares_removed_$(1),$(word 1,$(SPARE_REMOVED_$(1))): [0-9]+ cells)
$(call must_fail,spares_moved_$(1),check-spares-$(1) CHECKS=$(SELFTEST) $(spare_def_$(1))=$(SELFTEST)/spare_moved_$(1).def)
$(call spares_item,spares_moved_$(1),$(word 1,$(SPARE_MOVED_$(1))): .* gate inputs on)
$(call must_fail,spares_copied_$(1),check-spares-$(1) CHECKS=$(SELFTEST) $(spare_def_$(1))=$(SELFTEST)/spare_copied_$(1).def)
$(call spares_item,spares_copied_$(1),no spare cell outside the plan)
endef
spare_def_tile := TILE_FINAL_DEF
spare_def_top := TOP_FINAL_DEF

# $(call spares_item,NAME,ITEM): the failure must be on that item
define spares_item
@grep -q -E '^  FAIL  $(2)' $(SELFTEST)/$(1).log \
  && echo "$(1): $$(grep -h -m1 -E '^  FAIL  $(2)' $(SELFTEST)/$(1).log | sed 's/^ *//')" | tee -a $(SELFTEST)/result.txt \
  || { echo "$(1): the check failed, but not on '$(2)'" | tee -a $(SELFTEST)/result.txt; exit 1; }
endef

check-selftest-spares-tile: SELFTEST := $(CHECKS)/selftest_spares_tile
check-selftest-spares-tile:
	$(call need,$(CHECKS)/selftest_spares_tile.txt,selftest_spares_tile,$(TILE_FINAL_DEF))
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(call spares_selftest,tile,$(TILE_FINAL_DEF))
	@echo "selftest_spares_tile: 3 faulty inputs, 3 failures PASS" | tee $(CHECKS)/selftest_spares_tile.txt

check-selftest-spares-top: SELFTEST := $(CHECKS)/selftest_spares_top
check-selftest-spares-top:
	$(call need,$(CHECKS)/selftest_spares_top.txt,selftest_spares_top,$(TOP_FINAL_DEF))
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	$(call spares_selftest,top,$(TOP_FINAL_DEF))
	@echo "selftest_spares_top: 3 faulty inputs, 3 failures PASS" | tee $(CHECKS)/selftest_spares_top.txt

# The checks on faulty inputs: each must fail, or the self-test does
SELFTEST := $(CHECKS)/selftest

# $(call must_fail,NAME,TARGET VARIABLES)
define must_fail
@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f tools/checks.mk $(2) > $(SELFTEST)/$(1).log 2>&1; then \
  echo "$(1): the check passed a faulty input" | tee -a $(SELFTEST)/result.txt; exit 1; \
else echo "$(1): failed as it must ($$(grep -h -m1 -E 'FAIL|broken|forks' $(SELFTEST)/$(1).log))" | tee -a $(SELFTEST)/result.txt; fi
endef

selftest_cases = $(if $(SPARE_STEP),8,5)

check-selftest: $(CHECKS)/cells/liberty_cells.v
	$(call need,$(CHECKS)/selftest.txt,selftest,$(TILE_CHECK_NETLIST)$(if $(SPARE_STEP), $(TILE_FINAL_DEF)))
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)/rtl
	@cp $(TILE_CHECK_NETLIST) $(SELFTEST)/good.v
	@$(PYTHON) scripts/bad_inputs.py $(SELFTEST)/good.v $(SELFTEST)/cut_chain.v --cut-chain 700
	@$(PYTHON) scripts/bad_inputs.py $(SELFTEST)/good.v $(SELFTEST)/stuck_capture.v --stuck-capture 700
	@$(PYTHON) scripts/bad_inputs.py $(SELFTEST)/good.v $(SELFTEST)/lost_reset.v --lost-reset u_cal.cal_rsp_valid
	@$(PYTHON) scripts/bad_inputs.py $(SELFTEST)/good.v $(SELFTEST)/all_slvt.v --all-slvt
	@sed 's/if (!rst_n)/if (1'"'"'b0)/' $(call in_source,rtl/puw_ring_node.sv) > $(SELFTEST)/rtl/puw_ring_node.sv
	$(call must_fail,scan_cut_chain,check-scan-tile CHECKS=$(SELFTEST) TILE_CHECK_NETLIST=$(SELFTEST)/cut_chain.v)
	$(call must_fail,scan_stuck_capture,check-scan-tile CHECKS=$(SELFTEST) TILE_CHECK_NETLIST=$(SELFTEST)/stuck_capture.v)
	$(call must_fail,reset_lost_reset,check-reset-tile CHECKS=$(SELFTEST) TILE_CHECK_NETLIST=$(SELFTEST)/lost_reset.v)
	$(call must_fail,reset_rtl_ring_node,check-reset-rtl CHECKS=$(SELFTEST) \
	  CHECK_RTL="$(filter-out $(call in_source,rtl/puw_ring_node.sv),$(CHECK_RTL)) $(SELFTEST)/rtl/puw_ring_node.sv")
	$(call must_fail,slvt_all_slvt,check-slvt-tile CHECKS=$(SELFTEST) TILE_CHECK_NETLIST=$(SELFTEST)/all_slvt.v)
	$(if $(SPARE_STEP),$(call spares_selftest,tile,$(TILE_FINAL_DEF)))
	@echo "selftest: $(selftest_cases) faulty inputs, $(selftest_cases) failures PASS" | tee $(CHECKS)/selftest.txt

# The top's own checks on faulty inputs
# The flat check gets a register path slowed by an inverter chain and runs at the slow
# corner alone. It must fail on that path, since the unchanged top may fail elsewhere. The
# bump check runs as check-bumps-top does, whose prerequisite would walk the top's flow, on a
# configuration written from the routed DEF and then one with a feed point moved.
.PHONY: check-selftest-top
SELFTEST_TOP := $(CHECKS)/selftest_top
SELFTEST_FLOP := u_lane[0].u_strip.chg_data_q[0]$$_DFF_P_
BUMP_DEF ?= $(TOP_FINAL)/puw_top.def
BUMP_TOML ?= signoff/puw_top.toml
bump_check = $(PYTHON) scripts/bump_sources.py --def $(BUMP_DEF) --toml $(1) --check

# $(call must_fail_command,NAME,COMMAND)
define must_fail_command
@if $(2) > $(SELFTEST)/$(1).log 2>&1; then \
  echo "$(1): the check passed a faulty input" | tee -a $(SELFTEST)/result.txt; exit 1; \
else echo "$(1): failed as it must ($$(grep -h -m1 'FAIL' $(SELFTEST)/$(1).log))" | tee -a $(SELFTEST)/result.txt; fi
endef

selftest_top_cases = $(if $(SPARE_STEP),5,2)

check-selftest-top: SELFTEST := $(SELFTEST_TOP)
check-selftest-top:
	$(call need,$(CHECKS)/selftest_top.txt,selftest_top,$(TOP_CHECK_NETLIST) $(BUMP_DEF) $(BUMP_TOML)$(if $(SPARE_STEP), $(TOP_FINAL_DEF)))
	@rm -rf $(SELFTEST_TOP) && mkdir -p $(SELFTEST_TOP)
	@$(PYTHON) scripts/bad_inputs.py $(TOP_CHECK_NETLIST) $(SELFTEST_TOP)/delay_chain.v --delay-chain '$(SELFTEST_FLOP)'
	$(call must_fail,flat_delay_chain,check-flat-top CHECKS=$(SELFTEST_TOP) TOP_CHECK_NETLIST=$(SELFTEST_TOP)/delay_chain.v \
	  FLAT_RUNS=func:slow:setup)
	@grep -q -F '>$(SELFTEST_FLOP)/D)' $(SELFTEST_TOP)/flat_top_func_slow.txt \
	  && grep -q 'port_setup_wns_ps=-' $(SELFTEST_TOP)/flat_top_func_slow.txt \
	  || { echo "flat_delay_chain: the check failed, but not on $(SELFTEST_FLOP)" | tee -a $(SELFTEST_TOP)/result.txt; exit 1; }
	@cp $(BUMP_TOML) $(SELFTEST_TOP)/bumps_good.toml
	@$(PYTHON) scripts/bump_sources.py --def $(BUMP_DEF) --toml $(SELFTEST_TOP)/bumps_good.toml > $(SELFTEST_TOP)/bumps_good.log 2>&1 \
	  && $(call bump_check,$(SELFTEST_TOP)/bumps_good.toml) >> $(SELFTEST_TOP)/bumps_good.log 2>&1 \
	  || { echo "bumps_moved_feed_point: the check fails the DEF's own bumps ($$(tail -1 $(SELFTEST_TOP)/bumps_good.log))" \
	       | tee -a $(SELFTEST_TOP)/result.txt; exit 1; }
	@$(PYTHON) scripts/bad_inputs.py $(SELFTEST_TOP)/bumps_good.toml $(SELFTEST_TOP)/bumps_moved.toml --move-feed-point VDD
	$(call must_fail_command,bumps_moved_feed_point,$(call bump_check,$(SELFTEST_TOP)/bumps_moved.toml))
	$(if $(SPARE_STEP),$(call spares_selftest,top,$(TOP_FINAL_DEF)))
	@echo "selftest_top: $(selftest_top_cases) faulty inputs, $(selftest_top_cases) failures PASS" | tee $(CHECKS)/selftest_top.txt

# The busy tile's activity stands in for the idle window. Slow: the gate-level runs take minutes.
check-selftest-power: $(CHECKS)/cells/liberty_cells.v
	$(call need,$(CHECKS)/selftest_power.txt,selftest_power,$(TILE_CHECK_NETLIST))
	@mkdir -p $(SELFTEST)
	$(call must_fail,power_busy_idle,check-power-tile CHECKS=$(SELFTEST) POWER_IDLE_TEST=workload)
	@echo "selftest_power: 1 faulty input, 1 failure PASS" | tee $(CHECKS)/selftest_power.txt

checks-tile: check-scan-tile check-reset-rtl check-reset-tile check-slvt-tile check-power-tile check-selftest \
  $(if $(SPARE_STEP),check-spares-tile)

endif
