# Layout commands of the top level

# laypnr on one of the top's scripts, with settings in the environment: $(call pnr_script,SCRIPT,LOG,SETTINGS)
define pnr_script
@mkdir -p $(dir $(2))
@$(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# The top's clock tree: the stock options with our buffers, and a bound on skew, without
# which laypnr's tree builder spends skew on the data paths and the port registers spread.
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -max_skew 40

# laypnr under ORFS, on from the stages already in WORK: $(call layout_stage,CONFIG,WORK,TARGET,DESIGN)
define layout_stage
@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CTS_ARGS='$(TOP_CTS_ARGS)' \
  -o $(abspath $(2))/results/asap7/$(4)/base/1_2_yosys.v \
  -o $(abspath $(2))/results/asap7/$(4)/base/1_2_yosys.sdc $(3) > $(2)/flow_$(3).log 2>&1 \
  || { grep -h -E 'ERROR|Error' $(2)/flow_$(3).log $(2)/logs/asap7/$(4)/base/*.log | tail -20; exit 1; }
endef
