# Metal-only trial on release 1.4's tile (not released)
include tools/r14_trial.mk

R14_FINAL := $(R14)/tile/final
R14_TRIAL := $(R14)/trial
R14_TRIAL_START := $(R14_TRIAL)/start
R14_TRIAL_WORK := $(R14_TRIAL)/orfs
R14_TRIAL_VARIANT := metal
R14_TRIAL_RESULTS := $(R14_TRIAL_WORK)/results/asap7/puw_tile/$(R14_TRIAL_VARIANT)
R14_TRIAL_LOGS := $(R14_TRIAL_WORK)/logs/asap7/puw_tile/$(R14_TRIAL_VARIANT)
R14_TRIAL_ROUTE := $(R14_TRIAL)/route
R14_TRIAL_TIMES := $(R14_TRIAL)/times
R14_TRIAL_FLOW := flow/r14/metal_route.tcl flow/r14/trial_change.tcl tools/r14_trial.mk
R14_TRIAL_SIGNOFF := $(BUILD)/signoff/puw_tile-r14-trial
R14_TRIAL_BAD_SIGNOFF := $(BUILD)/signoff/puw_tile-r14-trial-bad
# The first fill cell of the DEF, since fill names follow the layout
R14_TRIAL_BAD_CELL := FILLER_*

$(R14_TRIAL)/route.stamp $(R14_TRIAL_RESULTS)/6_1_fill.odb $(R14_TRIAL)/final/puw_tile.def: THREADS = 4

# Wall time of a step: $(call trial_clock,STEP) ahead of it and again after it
trial_clock = @mkdir -p $(R14_TRIAL_TIMES) && date +%s.%N >> $(R14_TRIAL_TIMES)/$(1)

.PHONY: r14-trial r14-trial-start r14-trial-route r14-trial-final run-signoff-r14-trial r14-trial-frozen-bad

# Copy of the final tile
# The trial works on copies, since the release's final stage may be built again.
$(R14_TRIAL)/start.stamp: FORCE
	$(call stamp,$(addprefix $(R14_FINAL)/puw_tile.,odb def sdc) $(R14)/tile/synth/puw_tile.v,)

$(R14_TRIAL_START)/puw_tile.def: $(R14_TRIAL)/start.stamp
	rm -rf $(R14_TRIAL_START) $(R14_TRIAL_TIMES) && mkdir -p $(R14_TRIAL_START)/synth
	$(call trial_clock,start)
	cp $(R14_FINAL)/puw_tile.odb $(R14_FINAL)/puw_tile.sdc $(R14_TRIAL_START)/
	cp $(R14)/tile/synth/puw_tile.v $(R14_TRIAL_START)/synth/
	cp $(R14_FINAL)/puw_tile.def $@.next
	{ echo "Start: $(R14_FINAL)/puw_tile.def, MD5 $$(md5sum < $(R14_FINAL)/puw_tile.def | cut -d' ' -f1)"; \
	  echo "Start copy: $@, MD5 $$(md5sum < $@.next | cut -d' ' -f1)"; } > $(R14_TRIAL_START)/md5.txt
	@cat $(R14_TRIAL_START)/md5.txt
	mv $@.next $@
	$(call trial_clock,start)

r14-trial-start: $(R14_TRIAL_START)/puw_tile.def

# Connection edits and incremental routing
# The tile routes signals on M2 to M5 (flow/tile/config.mk), clocks from the platform's M4 up.
R14_TRIAL_ROUTE_SETTINGS = METAL_DB=$(R14_TRIAL_START)/puw_tile.odb METAL_CHANGE=flow/r14/trial_change.tcl \
  METAL_OUT=$(R14_TRIAL_ROUTE) FASTROUTE_TCL=$(ASAP7)/fastroute.tcl MIN_ROUTING_LAYER=M2 \
  MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M5 NUM_CORES=$(THREADS) DETAILED_ROUTE_ARGS="$(R14_TRIAL_ROUTE_ARGS)"

$(R14_TRIAL)/route.stamp: $(R14_TRIAL_START)/puw_tile.def FORCE
	$(call stamp,$< $(R14_TRIAL_FLOW) $(TOOL_FILES),$(R14_TRIAL_ROUTE_SETTINGS))

$(R14_TRIAL_RESULTS)/6_1_fill.odb: $(R14_TRIAL)/route.stamp
	rm -rf $(R14_TRIAL_WORK) $(R14_TRIAL_ROUTE) && mkdir -p $(R14_TRIAL_RESULTS) $(R14_TRIAL_ROUTE)
	rm -f $(R14_TRIAL_TIMES)/route $(R14_TRIAL_TIMES)/report $(R14_TRIAL_TIMES)/gds
	$(call trial_clock,route)
	$(call layout_run,flow/r14/metal_route.tcl,$(R14_TRIAL_ROUTE)/route.log,$(R14_TRIAL_ROUTE_SETTINGS))
	$(call trial_clock,route)
	@grep -h -E '^(Trial|Metal) change' $(R14_TRIAL_ROUTE)/route.log
	cp $(R14_TRIAL_START)/puw_tile.sdc $(R14_TRIAL_RESULTS)/6_1_fill.sdc
	mv $(R14_TRIAL_ROUTE)/6_1_fill.odb $@

r14-trial-route: $(R14_TRIAL_RESULTS)/6_1_fill.odb

# Final report and GDS, made as the flow makes the tile's
# The final report times the trial on the report step's own extraction, since the ECO
# stage's extraction belongs to the start.
$(R14_TRIAL)/final/puw_tile.def: export FINAL_TIMING_SPEF = $(abspath $(R14_TRIAL_RESULTS)/6_final.spef)
$(R14_TRIAL)/final/puw_tile.def: export FINAL_OUTPUT_DELAYS = $(CURDIR)/tools/output_delays.tcl
$(R14_TRIAL)/final/puw_tile.def: $(R14_TRIAL_RESULTS)/6_1_fill.odb
	rm -f $(R14_TRIAL_TIMES)/report $(R14_TRIAL_TIMES)/gds
	$(call trial_clock,report)
	$(call layout_steps,$(TILE_CONFIG),$(R14_TRIAL_WORK),FLOW_VARIANT=$(R14_TRIAL_VARIANT) do-6_report,puw_tile,report)
	$(call trial_clock,report)
	$(call trial_clock,gds)
	$(call layout_steps,$(TILE_CONFIG),$(R14_TRIAL_WORK),FLOW_VARIANT=$(R14_TRIAL_VARIANT) do-gds,puw_tile,gds)
	$(call trial_clock,gds)
	@grep -h -E 'Routed timing|Routed cells' $(R14_TRIAL_LOGS)/6_report.log
	rm -rf $(@D) && mkdir -p $(@D)
	for kind in odb v gds spef; do cp $(R14_TRIAL_RESULTS)/6_final.$$kind $(@D)/puw_tile.$$kind || exit 1; done
	cp $(R14_TRIAL_RESULTS)/6_1_fill.sdc $(@D)/puw_tile.sdc
	cp $(R14_TRIAL_RESULTS)/6_final.def $@

r14-trial-final: $(R14_TRIAL)/final/puw_tile.def

# Record: the start's MD5, the change, what the router left and touched, and run times
$(R14_TRIAL)/trial.log: $(R14_TRIAL)/final/puw_tile.def scripts/metal_change.py scripts/check_route.py
	@status=0; { cat $(R14_TRIAL_START)/md5.txt; \
	  grep -h -E '^(Trial|Metal) change' $(R14_TRIAL_ROUTE)/route.log; \
	  $(PYTHON) scripts/check_route.py --drc $(R14_TRIAL_ROUTE)/route_drc.rpt --antennas $(R14_TRIAL_ROUTE)/antennas.log \
	    || status=1; \
	  $(PYTHON) scripts/metal_change.py --before $(R14_TRIAL_START)/puw_tile.def --after $< \
	    --touched $(R14_TRIAL_ROUTE)/touched_nets.txt --held-out $(R14_TRIAL)/held_nets.txt || status=1; \
	  grep -h -E 'Routed timing|Routed cells' $(R14_TRIAL_LOGS)/6_report.log || status=1; \
	  for step in start route report gds; do \
	    awk -v step=$$step 'NR == 1 {begin = $$1} NR == 2 {printf "Run time of %s: %.1f s\n", step, $$1 - begin; found = 1} \
	      END {if (!found) {print "Run time of " step ": not recorded"; exit 1}}' $(R14_TRIAL_TIMES)/$$step || status=1; \
	  done; } > $@.next 2>&1; \
	cat $@.next; test $$status -eq 0 || { echo "trial record: FAIL"; exit 1; }; mv $@.next $@

r14-trial: $(R14_TRIAL)/trial.log

# Sign-off of the trial: frozen, drc and lvs alone
run-signoff-r14-trial:
	@mkdir -p $(R14_TRIAL)
	@begin=$$(date +%s); \
	$(SIGNOFF) run signoff/puw_tile_r14_trial.toml --only frozen,drc,lvs -j 4 --out $(R14_TRIAL_SIGNOFF) \
	  > $(R14_TRIAL)/signoff.log 2>&1; status=$$?; cat $(R14_TRIAL)/signoff.log; \
	echo "Run time of sign-off (frozen, drc, lvs): $$(( $$(date +%s) - begin )) s, exit $$status" | tee -a $(R14_TRIAL)/signoff.log; \
	exit $$status

# The frozen check on a bad input: the trial's DEF with one fill cell moved by a placement site
r14-trial-frozen-bad: $(R14_TRIAL)/final/puw_tile.def
	@rm -rf $(R14_TRIAL)/bad && mkdir -p $(R14_TRIAL)/bad
	@$(PYTHON) scripts/bad_inputs.py $< $(R14_TRIAL)/bad/puw_tile.def --move-cell '$(R14_TRIAL_BAD_CELL)' --shift 0.054
	@if $(PYTHON) scripts/metal_change.py --before $(R14_TRIAL_START)/puw_tile.def --after $(R14_TRIAL)/bad/puw_tile.def \
	  --touched $(R14_TRIAL_ROUTE)/touched_nets.txt > $(R14_TRIAL)/bad/metal_change.log 2>&1; then \
	  echo "metal_change: the comparison passed a moved fill cell"; exit 1; \
	else echo "metal_change: failed as it must ($$(tail -1 $(R14_TRIAL)/bad/metal_change.log))"; fi
	@if $(SIGNOFF) run signoff/puw_tile_r14_trial.toml -D layout=$(R14_TRIAL)/bad/puw_tile.def --only frozen -j 4 \
	  --out $(R14_TRIAL_BAD_SIGNOFF) > $(R14_TRIAL)/bad/signoff.log 2>&1; then \
	  cat $(R14_TRIAL)/bad/signoff.log; echo "frozen: sign-off passed a moved fill cell"; exit 1; \
	else cat $(R14_TRIAL)/bad/signoff.log; fi
	@grep -q -E '^FAIL +frozen' $(R14_TRIAL)/bad/signoff.log && echo "frozen: failed as it must" \
	  || { echo "frozen: sign-off failed, but not in the frozen check"; exit 1; }
