# eqcheck of release 1.2 against release 1.1, at the tile and at the top

R12_EQUIVALENCE := $(R12)/equivalence
R12_EQUIVALENCE_TOOLS := tools/r12_equivalence.mk tools/eqcheck_result.py $(TOOL_FILES)
R12_EQUIVALENCE_TILE := $(R12_EQUIVALENCE)/tile
R12_EQUIVALENCE_TOP := $(R12_EQUIVALENCE)/top
R12_SELFTEST := $(R12_EQUIVALENCE)/selftest

$(R12_EQUIVALENCE)/%: THREADS = 4

# Sources are listed as a recipe runs, once the patched copy exists
r12_sources = $(sort $(wildcard $(1)/rtl/*.sv))
r12_clocks = [$(subst $(eval) ,$(comma) ,$(foreach clock,$(1),'$(clock)'))]
r12_libraries = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]

# Reference: $(call r12_reference,TOP,SOURCES,BLACKBOXES,FOLDER)
define r12_reference
@rm -rf $(4) && mkdir -p $(4)
@$(GATESYN) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(3)) \
  -o $(4)/$(1).ref.v --findings $(4)/$(1).found $(2) > $(4)/ref.log 2>&1 || { cat $(4)/ref.log; exit 1; }
endef

# A netlist against its own RTL: $(call r12_synthesis_job,TOP,REFERENCE,SYNTHESIS,CLOCKS,KEYS,FOLDER)
# KEYS are further job lines, one word each, with the colon standing for ': '.
define r12_synthesis_job
@rm -rf $(6) && mkdir -p $(6)/in
@cp $(2)/$(1).ref.v $(6)/in/ref.v
@cp $(2)/$(1).ref.v.boxes $(6)/in/ref.v.boxes
@cp $(3)/$(1).v $(6)/in/net.v
@cp -r $(3)/stages $(6)/in/stages
@{ echo "input_paths:"; \
   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
   echo "verilog_design1_top: '$(1)'"; \
   echo "verilog_design2_top: '$(1)'"; \
   echo "liberty_files: $(r12_libraries)"; \
   echo "mode: replace"; \
   echo "golden_x: free"; \
   echo "coarse_cells: true"; \
   echo "clock: $(call r12_clocks,$(4))"; \
   echo "constants: {scan_en: 0}"; \
   echo "hints: ['in/stages']"; \
   $(foreach key,$(5),echo "$(subst :,: ,$(key))";) \
   echo "report_json: report.json"; \
   echo "threads: $(THREADS)"; \
   echo "budget_wall_s: $(EQCHECK_WALL_S)"; } > $(6)/job.yaml
endef

# 1.1 netlist against 1.2 netlist: $(call r12_release_job,TOP,GOLDEN,CANDIDATE,CLOCKS,KEYS,FOLDER)
# GOLDEN and CANDIDATE are pairs of folders, synthesis and reference, whose boxes file gives
# the tile's ports at the top.
define r12_release_job
@rm -rf $(6) && mkdir -p $(6)/in
@cp $(word 1,$(2))/$(1).v $(6)/in/golden.v
@cp $(word 2,$(2))/$(1).ref.v.boxes $(6)/in/golden.boxes
@cp $(word 1,$(3))/$(1).v $(6)/in/candidate.v
@cp $(word 2,$(3))/$(1).ref.v.boxes $(6)/in/candidate.boxes
@{ echo "input_paths:"; \
   echo "  - ['in/golden.v', 'in/golden.boxes']"; \
   echo "  - ['in/candidate.v', 'in/candidate.boxes']"; \
   echo "verilog_design1_top: '$(1)'"; \
   echo "verilog_design2_top: '$(1)'"; \
   echo "liberty_files: $(r12_libraries)"; \
   echo "registers: paired"; \
   echo "clock: $(call r12_clocks,$(4))"; \
   echo "constants: {scan_en: 0}"; \
   echo "clock_gates: as_enables"; \
   $(foreach key,$(5),echo "$(subst :,: ,$(key))";) \
   echo "report_json: report.json"; \
   echo "threads: $(THREADS)"; \
   echo "budget_wall_s: $(EQCHECK_WALL_S)"; } > $(6)/job.yaml
endef

# Run: $(call r12_eqcheck,FOLDER,NAME,EXPECTED)
# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. The result line is judged on the exit status and the
# report together, so an undecided point (exit 2) or a missing report fails.
define r12_eqcheck
@rm -f $(1)/passed
@cd -P $(1) || exit 1; $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; cd $(CURDIR); \
  sed -n 's/^.*\(Verdict: \)/\1/p' $(1)/eqcheck.log; \
  $(PYTHON) tools/eqcheck_result.py $(1)/report.json --name "$(2)" --status $$status --expect $(3) > $(1)/result.txt; \
  judged=$$?; cat $(1)/result.txt; test $$judged -eq 0
@touch $(1)/passed
endef

# Tile
# eqcheck reads no word-level cells in a candidate, so the 1.2 RTL can't face the 1.1 RTL
# directly. We link them through the netlists instead: each release's netlist against its own
# RTL, and the 1.1 netlist against the 1.2 netlist with every register paired and every clock
# gate taken as the enable of its registers.
R12_TILE_GOLDEN := $(addprefix $(R12_EQUIVALENCE_TILE)/,synthesis11 reference11)
R12_TILE_CANDIDATE := $(addprefix $(R12_EQUIVALENCE_TILE)/,synthesis12 reference12)

$(R12_EQUIVALENCE_TILE)/reference11/puw_tile.ref.v: $(ECO1_SRC)/applied $(R12_EQUIVALENCE_TOOLS)
	$(call r12_reference,puw_tile,$(call r12_sources,$(ECO1_SRC)),,$(@D))

$(R12_EQUIVALENCE_TILE)/reference12/puw_tile.ref.v: $(R12_SRC)/applied $(R12_EQUIVALENCE_TOOLS)
	$(call r12_reference,puw_tile,$(call r12_sources,$(R12_SRC)),,$(@D))

$(R12_EQUIVALENCE_TILE)/synthesis11/puw_tile.v: $(ECO1_SRC)/applied $(TILE_SDC) $(TILE_SDC_PARTS) $(R12_EQUIVALENCE_TOOLS)
	$(call synthesize,puw_tile,$(call r12_sources,$(ECO1_SRC)),$(TILE_SDC),,,$(@D))

$(R12_EQUIVALENCE_TILE)/synthesis12/puw_tile.v: $(R12_SRC)/applied $(TILE_SDC) $(TILE_SDC_PARTS) $(R12_EQUIVALENCE_TOOLS)
	$(call synthesize,puw_tile,$(call r12_sources,$(R12_SRC)),$(TILE_SDC),,,$(@D))

$(R12_EQUIVALENCE_TILE)/rtl11/passed: $(R12_EQUIVALENCE_TILE)/reference11/puw_tile.ref.v $(R12_EQUIVALENCE_TILE)/synthesis11/puw_tile.v
	$(call r12_synthesis_job,puw_tile,$(R12_EQUIVALENCE_TILE)/reference11,$(R12_EQUIVALENCE_TILE)/synthesis11,clk,,$(@D))
	$(call r12_eqcheck,$(@D),tile 1.1 RTL = 1.1 netlist,equivalent)

$(R12_EQUIVALENCE_TILE)/rtl12/passed: $(R12_EQUIVALENCE_TILE)/reference12/puw_tile.ref.v $(R12_EQUIVALENCE_TILE)/synthesis12/puw_tile.v
	$(call r12_synthesis_job,puw_tile,$(R12_EQUIVALENCE_TILE)/reference12,$(R12_EQUIVALENCE_TILE)/synthesis12,clk,,$(@D))
	$(call r12_eqcheck,$(@D),tile 1.2 RTL = 1.2 netlist,equivalent)

$(R12_EQUIVALENCE_TILE)/release/passed: $(addprefix $(R12_EQUIVALENCE_TILE)/,reference11/puw_tile.ref.v synthesis11/puw_tile.v \
  reference12/puw_tile.ref.v synthesis12/puw_tile.v)
	$(call r12_release_job,puw_tile,$(R12_TILE_GOLDEN),$(R12_TILE_CANDIDATE),clk,,$(@D))
	$(call r12_eqcheck,$(@D),tile 1.1 netlist = 1.2 netlist$(comma) paired,equivalent)

# Top
# The RTL jobs of the top run with the control rule off. With free registers and two clocks
# (clk, ring_clk) eqcheck can't apply it, so pulses on clocks and resets go unseen in those two
# jobs. The paired job keeps the rule. There the bridge's answer gate reads the ring half's
# request address, so we name those flops quasi-static: the toggle handshake holds them still
# while the compute half reads them.
R12_TOP_CLOCKS := clk ring_clk
R12_TOP_QUASI_STATIC := quasi_static:['u_bridge_ring.request_addr_q']
R12_TOP_GOLDEN := $(addprefix $(R12_EQUIVALENCE_TOP)/,synthesis11 reference11)
R12_TOP_CANDIDATE := $(addprefix $(R12_EQUIVALENCE_TOP)/,synthesis12 reference12)

$(R12_EQUIVALENCE_TOP)/reference11/puw_top.ref.v: $(ECO1_SRC)/applied $(R12_EQUIVALENCE_TOOLS)
	$(call r12_reference,puw_top,$(call r12_sources,$(ECO1_SRC)),puw_tile,$(@D))

$(R12_EQUIVALENCE_TOP)/reference12/puw_top.ref.v: $(R12_SRC)/applied $(R12_EQUIVALENCE_TOOLS)
	$(call r12_reference,puw_top,$(call r12_sources,$(R12_SRC)),puw_tile,$(@D))

$(R12_EQUIVALENCE_TOP)/synthesis11/puw_top.v: $(ECO1_SRC)/applied $(TOP_SDC) $(TOP_SDC_PARTS) $(R12_EQUIVALENCE_TOOLS)
	$(call synthesize,puw_top,$(call r12_sources,$(ECO1_SRC)),$(TOP_SDC),,puw_tile,$(@D))

$(R12_EQUIVALENCE_TOP)/synthesis12/puw_top.v: $(R12_SRC)/applied $(TOP_SDC) $(TOP_SDC_PARTS) $(R12_EQUIVALENCE_TOOLS)
	$(call synthesize,puw_top,$(call r12_sources,$(R12_SRC)),$(TOP_SDC),,puw_tile,$(@D))

$(R12_EQUIVALENCE_TOP)/rtl11/passed: $(R12_EQUIVALENCE_TOP)/reference11/puw_top.ref.v $(R12_EQUIVALENCE_TOP)/synthesis11/puw_top.v
	$(call r12_synthesis_job,puw_top,$(R12_EQUIVALENCE_TOP)/reference11,$(R12_EQUIVALENCE_TOP)/synthesis11,$(R12_TOP_CLOCKS),control_rule:off,$(@D))
	$(call r12_eqcheck,$(@D),top 1.1 RTL = 1.1 netlist,equivalent)

$(R12_EQUIVALENCE_TOP)/rtl12/passed: $(R12_EQUIVALENCE_TOP)/reference12/puw_top.ref.v $(R12_EQUIVALENCE_TOP)/synthesis12/puw_top.v
	$(call r12_synthesis_job,puw_top,$(R12_EQUIVALENCE_TOP)/reference12,$(R12_EQUIVALENCE_TOP)/synthesis12,$(R12_TOP_CLOCKS),control_rule:off,$(@D))
	$(call r12_eqcheck,$(@D),top 1.2 RTL = 1.2 netlist,equivalent)

$(R12_EQUIVALENCE_TOP)/release/passed: $(addprefix $(R12_EQUIVALENCE_TOP)/,reference11/puw_top.ref.v synthesis11/puw_top.v \
  reference12/puw_top.ref.v synthesis12/puw_top.v)
	$(call r12_release_job,puw_top,$(R12_TOP_GOLDEN),$(R12_TOP_CANDIDATE),$(R12_TOP_CLOCKS),$(R12_TOP_QUASI_STATIC),$(@D))
	$(call r12_eqcheck,$(@D),top 1.1 netlist = 1.2 netlist$(comma) paired,equivalent)

R12_EQUIVALENCE_JOBS := $(foreach level,$(R12_EQUIVALENCE_TILE) $(R12_EQUIVALENCE_TOP),$(addprefix $(level)/,rtl11 release rtl12))

.PHONY: r12-equivalence
r12-equivalence: $(addsuffix /passed,$(R12_EQUIVALENCE_JOBS))
	@cat $(addsuffix /result.txt,$(R12_EQUIVALENCE_JOBS))

# Self-test on a bad variant
# A copy of the 1.2 sources in which the gate of annulus_min leaves the reset out of its enable,
# so the register keeps its value through a reset. The paired job must find the difference.
$(R12_SELFTEST)/src/applied: $(R12_SRC)/applied tools/r12_equivalence.mk
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r $(R12_SRC)/rtl $(@D)/
	sed -i 's/\(assign annulus_min_enable = \)!rst_n || /\1/' $(@D)/rtl/puw_tile_cal.sv
	@test "$$(diff $(R12_SRC)/rtl/puw_tile_cal.sv $(@D)/rtl/puw_tile_cal.sv | grep -c '^>')" -eq 1 \
	  || { echo "$(@D)/rtl/puw_tile_cal.sv: the bad variant's edit did not change exactly one line"; exit 1; }
	touch $@

$(R12_SELFTEST)/synthesis/puw_tile.v: $(R12_SELFTEST)/src/applied $(TILE_SDC) $(TILE_SDC_PARTS) $(R12_EQUIVALENCE_TOOLS)
	$(call synthesize,puw_tile,$(call r12_sources,$(R12_SELFTEST)/src),$(TILE_SDC),,,$(@D))

$(R12_SELFTEST)/release/passed: $(addprefix $(R12_EQUIVALENCE_TILE)/,reference11/puw_tile.ref.v synthesis11/puw_tile.v \
  reference12/puw_tile.ref.v) $(R12_SELFTEST)/synthesis/puw_tile.v
	$(call r12_release_job,puw_tile,$(R12_TILE_GOLDEN),$(R12_SELFTEST)/synthesis $(R12_EQUIVALENCE_TILE)/reference12,clk,,$(@D))
	$(call r12_eqcheck,$(@D),selftest tile 1.1 netlist = bad 1.2 netlist$(comma) paired,different)

.PHONY: r12-equivalence-selftest
r12-equivalence-selftest: $(R12_SELFTEST)/release/passed
	@cat $(R12_SELFTEST)/release/result.txt
