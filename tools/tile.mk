# Layout commands of the tile's later stages

# laypnr under ORFS, one or more steps on from a database the stage restored into WORK:
# $(call layout_steps,CONFIG,WORK,STEPS,DESIGN,LOG)
# The do- targets of ORFS run their step whatever the dates, so no -o is needed.
# -j1: the flow's own steps run one after another, whatever -j the project's make has.
define layout_steps
@$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(LAYOUT_DONT_USE)" $(3) > $(2)/$(5).log 2>&1 \
  || { grep -h -E 'ERROR|Error' $(2)/$(5).log $(2)/logs/asap7/$(4)/base/*.log | tail -20; exit 1; }
endef

# laypnr on a script, with settings in the environment: $(call layout_run,SCRIPT,LOG,SETTINGS)
define layout_run
@mkdir -p $(dir $(2))
@$(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# laypnr's own count of gcell edges short of tracks after global routing: $(call global_route_check,LOG)
define global_route_check
$(PYTHON) tools/global_route_check.py $(1)
endef
