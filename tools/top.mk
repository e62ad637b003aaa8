# Layout commands of the top level

# laypnr on one of the top's scripts, with settings in the environment: $(call pnr_script,SCRIPT,LOG,SETTINGS)
define pnr_script
@mkdir -p $(dir $(2))
@$(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# The top's clock tree: our buffers and a bound on skew, without which laypnr's tree builder
# spends skew on the data paths and the port registers spread.
TOP_CTS_ARGS := -sink_clustering_enable -repair_clock_nets -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -max_skew 40

# laypnr under ORFS, one or more steps on from a database the stage restored into WORK:
# $(call top_steps,CONFIG,WORK,STEPS,DESIGN,LOG)
# The do- targets of ORFS run their step whatever the dates; -j1 keeps them in order.
define top_steps
@$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" CTS_ARGS='$(TOP_CTS_ARGS)' $(3) > $(2)/$(5).log 2>&1 \
  || { grep -h -E 'ERROR|Error' $(2)/$(5).log $(2)/logs/asap7/$(4)/base/*.log | tail -20; exit 1; }
endef
