# Synthesis, layout and equivalence commands of the Ergene-PUW flow

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
ASAP7 := $(FLOW_HOME)/platforms/asap7
VT_TAGS := L R SL

# Slow corner views of the three Vt flavours, LVT first
SLOW_LIBS := $(foreach vt,$(VT_TAGS),\
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells that synthesis leaves alone: the platform's weak cells, scan flops (swapped in
# after the floorplan), clock gates (instantiated only) and the x4 flops without a scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

TOOL_FILES := tools/tools.mk tools/synth.tcl tools/eqcheck_netlist.py

# gatesyn: $(call synthesize,TOP,SOURCES,SDC,PARAMETERS,BLACKBOXES,FOLDER)
define synthesize
@rm -rf $(6) && mkdir -p $(6)
@SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_PARAMETERS="$(4)" \
SYNTH_BLACKBOXES="$(5)" SYNTH_OUT=$(6) SYNTH_THREADS=$(THREADS) \
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
$(GATESYN) tools/synth.tcl > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }
@grep -E 'FLOW-04[0-2]|^cells|^area|worst slack' $(6)/synth.log
endef

# laypnr under ORFS: $(call layout,CONFIG,WORK,NETLIST,SDC,TARGET,DESIGN)
# The netlist comes from gatesyn, so ORFS starts at 1_synth: -o keeps its own synthesis from
# running. The first read of the SDC must match every name it gives: laypnr only warns of a
# name that matches nothing (STA-0363 to STA-0368) or of an exception left empty (STA-0471).
# -j1: the flow's own steps run one after another, whatever -j the project's make has.
define layout
@rm -rf $(2) && mkdir -p $(2)/results/asap7/$(6)/base
@cp $(3) $(2)/results/asap7/$(6)/base/1_2_yosys.v
@cp $(4) $(2)/results/asap7/$(6)/base/1_2_yosys.sdc
@$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" \
  -o $(abspath $(2))/results/asap7/$(6)/base/1_2_yosys.v \
  -o $(abspath $(2))/results/asap7/$(6)/base/1_2_yosys.sdc $(5) > $(2)/flow.log 2>&1 \
  || { grep -h -E 'ERROR|Error|Placed check' $(2)/flow.log $(2)/logs/asap7/$(6)/base/*.log | tail -20; exit 1; }
@! grep -E 'STA-036[3-8]|STA-0471' $(2)/logs/asap7/$(6)/base/1_*.log \
  || { echo "$(4): names that match nothing"; exit 1; }
endef

# eqcheck of a placed netlist against the RTL: $(call equivalence,TOP,SOURCES,PARAMETERS,NETLIST,STAGES,FOLDER)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Scan is off: scan_en is held at 0, and scan_out, which the
# RTL ties low, leaves both designs. Tap cells have no function. Only exit 0 is a pass.
EQCHECK_WALL_S ?= 900
define equivalence
@rm -rf $(6) && mkdir -p $(6)/in
@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -G ,$(3)) --remove-port scan_out \
  -o $(6)/in/ref.v --findings $(6)/in/ref.found $(2) > $(6)/ref.log 2>&1 || { cat $(6)/ref.log; exit 1; }
@$(PYTHON) tools/eqcheck_netlist.py $(4) $(6)/in/net.v --top $(1) --drop-port scan_out
@cp -r $(5) $(6)/in/stages
@{ echo "input_paths:"; \
   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
   echo "verilog_design1_top: '$(1)'"; \
   echo "verilog_design2_top: '$(1)'"; \
   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
   echo "mode: replace"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: ['clk']"; \
   echo "constants: {scan_en: 0}"; \
   echo "ignored_cells: ['TAPCELL*']"; \
   echo "hints: ['in/stages']"; \
   echo "threads: $(THREADS)"; \
   echo "budget_wall_s: $(EQCHECK_WALL_S)"; } > $(6)/job.yaml
@cd -P $(6) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  grep -h 'Verdict' eqcheck.log; test $$status -eq 0
endef
comma := ,
