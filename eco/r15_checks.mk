# Own checks of release 1.5: spares after ECO 2 and the mask layers that it changes

# The self-tests run these rules again in a child make, which may name this file twice.
ifndef R15_CHECKS_RULES
R15_CHECKS_RULES := 1

R15_CHECKS := $(BUILD)/r15/checks
R15_SPARE_PLAN := flow/r14/spares.tsv
R14_TILE_DEF := $(BUILD)/r14/tile/final/puw_tile.def
R14_TOP_DEF := $(BUILD)/r14/top/final/puw_top.def
R15_TILE_DEF ?= $(BUILD)/r15/tile/final/puw_tile.def
R15_TOP_DEF ?= $(BUILD)/r15/top/final/puw_top.def
R15_TILE_USED ?= $(BUILD)/r15/tile/eco2/used_spares.txt
R15_TOP_USED ?= $(BUILD)/r15/top/eco2/used_spares.txt
R15_SPARE_RESULTS ?= $(R15_CHECKS)

# The top's spare check reads only the tile's pin directions, and 1.5 keeps 1.4's tile LEF.
R15_TOP_SPARE_LEFS = $(KIT_LEFS) $(BUILD)/r14/tile/views/puw_tile.lef

.PHONY: check-spares-r15-tile check-spares-r15-top check-selftest-spares-r15 check-selftest-spares-r15-tile \
  check-selftest-spares-r15-top r15-mask-layers r15-mask-layers-tile r15-mask-layers-top r15-mask-layers-selftest

# Spares of the 1.5 layouts
# Every spare keeps its 1.4 cell, place and orientation. The used ones are named with their
# new drivers and loads, and every other one is still tied and open as 1.4 left it.
# $(call r15_spares,TAG,LEVEL,DEF,USED,REFERENCE,LEFS)
define r15_spares
$(call need,$(R15_SPARE_RESULTS)/spares_r15_$(1).txt,spares $(2) 1.5,$(3) $(4) $(5) $(R15_SPARE_PLAN) $(6))
@$(PYTHON) scripts/check_spares.py $(3) --plan $(R15_SPARE_PLAN) --level $(2) --lef $(6) --used $(4) \
    --reference $(5) > $(R15_SPARE_RESULTS)/spares_r15_$(1).txt 2> $(R15_SPARE_RESULTS)/spares_r15_$(1).log; \
  status=$$?; $(call source_note,$(3),$(R15_SPARE_RESULTS)/spares_r15_$(1).txt); cat $(R15_SPARE_RESULTS)/spares_r15_$(1).txt; \
  test $$status -eq 0 && tail -1 $(R15_SPARE_RESULTS)/spares_r15_$(1).txt | grep -q ' PASS$$' \
  || { reason="$$(tail -1 $(R15_SPARE_RESULTS)/spares_r15_$(1).log)"; \
       tail -1 $(R15_SPARE_RESULTS)/spares_r15_$(1).txt | grep -q ' FAIL$$' \
       || $(call verdict,$(R15_SPARE_RESULTS)/spares_r15_$(1).txt,spares $(2) 1.5); exit 1; }
endef

check-spares-r15-tile:
	@mkdir -p $(R15_SPARE_RESULTS)
	$(call r15_spares,tile,puw_tile,$(R15_TILE_DEF),$(R15_TILE_USED),$(R14_TILE_DEF),$(KIT_LEFS))

check-spares-r15-top:
	@mkdir -p $(R15_SPARE_RESULTS)
	$(call r15_spares,top,puw_top,$(R15_TOP_DEF),$(R15_TOP_USED),$(R14_TOP_DEF),$(R15_TOP_SPARE_LEFS))

# Faulty copies of a 1.5 layout
# 1.4's three faults (SPARE_REMOVED, SPARE_MOVED and SPARE_COPIED of the checks), then two of
# the used list: a spare listed as used but still tied (R15_SPARE_TIED, cluster and cell,
# which the ECO must not use) and the first used spare with its output taken off its net.
R15_SPARE_TIED_tile := cal_read ao22x1_7
R15_SPARE_TIED_top := ring nor2x1_1
R15_OPEN_PIN := Y
R15_SELFTEST := $(R15_CHECKS)/selftest_spares_r15

# $(call r15_must_fail,FOLDER,NAME,TARGET VARIABLES,ITEM): the check must fail, and on that item
define r15_must_fail
@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/r15_checks.mk $(3) \
    > $(1)/$(2).log 2>&1; then \
  echo "$(2): the check passed a faulty input" | tee -a $(1)/result.txt; exit 1; fi
@grep -q -E '^  FAIL  $(4)' $(1)/$(2).log \
  && echo "$(2): failed as it must ($$(grep -h -m1 -E '^  FAIL  $(4)' $(1)/$(2).log | sed 's/^ *//'))" \
     | tee -a $(1)/result.txt \
  || { echo "$(2): the check failed, but not on '$(4)'" | tee -a $(1)/result.txt; exit 1; }
endef

# $(call r15_spares_selftest,TAG,DEF,USED,FOLDER)
# The layout itself must pass first, or a fault of its own would fail every copy.
define r15_spares_selftest
@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/r15_checks.mk check-spares-r15-$(1) \
    R15_SPARE_RESULTS=$(4) > $(4)/layout.log 2>&1 \
  && echo "layout: passes as it is ($$(tail -1 $(4)/spares_r15_$(1).txt))" | tee -a $(4)/result.txt \
  || { echo "layout: fails as it is, so no faulty copy can show anything ($$(tail -1 $(4)/spares_r15_$(1).txt))" \
       | tee -a $(4)/result.txt; exit 1; }
@sed -e '/^ *- $(call spare_cell,$(SPARE_REMOVED_$(1))) /d' -e 's/ ( $(call spare_cell,$(SPARE_REMOVED_$(1))) [A-Za-z0-9]* )//g' \
  $(2) > $(4)/removed.def
@sed -e 's/ ( $(call spare_cell,$(SPARE_MOVED_$(1))) $(word 3,$(SPARE_MOVED_$(1))) )//' \
  -e 's/^\( *- spare_$(word 4,$(SPARE_MOVED_$(1)))_low \)/\1( $(call spare_cell,$(SPARE_MOVED_$(1))) $(word 3,$(SPARE_MOVED_$(1))) ) /' \
  $(2) > $(4)/moved.def
@sed -e '/^ *- $(call spare_cell,$(SPARE_COPIED_$(1))) /{p;s/spare_$(word 1,$(SPARE_COPIED_$(1)))_/spare_$(word 3,$(SPARE_COPIED_$(1)))_/}' \
  $(2) > $(4)/copied.def
@! grep -q -x '$(call spare_cell,$(R15_SPARE_TIED_$(1)))' $(3) \
  || { echo "selftest_spares_r15_$(1): $(call spare_cell,$(R15_SPARE_TIED_$(1))) is used, choose another R15_SPARE_TIED_$(1)" \
       | tee -a $(4)/result.txt; exit 1; }
@{ cat $(3); echo; echo $(call spare_cell,$(R15_SPARE_TIED_$(1))); } > $(4)/tied.txt
@opened=$$(grep -v -e '^#' -e '^ *$$' $(3) | head -1); test -n "$$opened" \
  || { echo "selftest_spares_r15_$(1): $(3) lists no spare" | tee -a $(4)/result.txt; exit 1; }; \
  sed -e "s/ ( $$opened $(R15_OPEN_PIN) )//" $(2) > $(4)/opened.def
$(call r15_must_fail,$(4),removed,check-spares-r15-$(1) R15_SPARE_RESULTS=$(4) \
  $(r15_def_$(1))=$(4)/removed.def,$(word 1,$(SPARE_REMOVED_$(1))): [0-9]+ cells)
$(call r15_must_fail,$(4),moved,check-spares-r15-$(1) R15_SPARE_RESULTS=$(4) \
  $(r15_def_$(1))=$(4)/moved.def,$(word 1,$(SPARE_MOVED_$(1))): .* gate inputs on)
$(call r15_must_fail,$(4),copied,check-spares-r15-$(1) R15_SPARE_RESULTS=$(4) \
  $(r15_def_$(1))=$(4)/copied.def,no spare cell outside the plan)
$(call r15_must_fail,$(4),tied,check-spares-r15-$(1) R15_SPARE_RESULTS=$(4) \
  $(r15_used_$(1))=$(4)/tied.txt,$(word 1,$(R15_SPARE_TIED_$(1))): $(call spare_cell,$(R15_SPARE_TIED_$(1))) inputs: .*every input still tied)
$(call r15_must_fail,$(4),opened,check-spares-r15-$(1) R15_SPARE_RESULTS=$(4) \
  $(r15_def_$(1))=$(4)/opened.def,[a-z0-9_]+: spare_[a-z0-9_]+ output: .*drives nothing)
endef
r15_def_tile := R15_TILE_DEF
r15_def_top := R15_TOP_DEF
r15_used_tile := R15_TILE_USED
r15_used_top := R15_TOP_USED

check-selftest-spares-r15-tile check-selftest-spares-r15-top: check-selftest-spares-r15-%:
	$(call need,$(R15_CHECKS)/selftest_spares_r15_$*.txt,selftest_spares_r15_$*,$($(r15_def_$*)) $($(r15_used_$*)))
	@rm -rf $(R15_SELFTEST)/$* && mkdir -p $(R15_SELFTEST)/$*
	$(call r15_spares_selftest,$*,$($(r15_def_$*)),$($(r15_used_$*)),$(R15_SELFTEST)/$*)
	@echo "selftest_spares_r15_$*: 5 faulty inputs, 5 failures PASS" | tee $(R15_CHECKS)/selftest_spares_r15_$*.txt

check-selftest-spares-r15:
	@mkdir -p $(R15_CHECKS)
	@status=0; for level in tile top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/r15_checks.mk check-selftest-spares-r15-$$level \
	    || status=1; \
	done; test $$status -eq 0 && echo "selftest_spares_r15: 10 faulty inputs, 10 failures PASS" \
	  | tee $(R15_CHECKS)/selftest_spares_r15.txt \
	  || { echo "selftest_spares_r15 FAIL: see selftest_spares_r15_tile.txt and selftest_spares_r15_top.txt" \
	       | tee $(R15_CHECKS)/selftest_spares_r15.txt; exit 1; }

# Mask layers of 1.4 and 1.5
# Each layer of the top cell is compared as flattened geometry, by an XOR made through the
# hierarchy, since a flat XOR of the top takes far longer. A layer other than a metal or via
# that differs fails the check, because 1.5 must reuse 1.4's base masks.
LAYER_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
LAYER_NAMES := --layer-properties $(ASAP7)/KLayout/asap7.lyp --technology $(ASAP7)/KLayout/asap7.lyt
R15_MASK_RESULTS ?= $(R15_CHECKS)
R15_MASK_LABELS ?= 1.4 1.5

# $(call mask_layers,TAG,EARLIER,LATER,RESULT)
define mask_layers
$(call need,$(4),mask_layers $(1),$(2) $(3))
@$(LAYER_PYTHON) scripts/compare_gds_layers.py $(2) $(3) --labels $(R15_MASK_LABELS) $(LAYER_NAMES) --base-fixed \
    > $(4) 2> $(4:.txt=.log); status=$$?; tail -1 $(4); \
  test $$status -eq 0 && tail -1 $(4) | grep -q ' PASS$$' \
  || { reason="$$(tail -1 $(4:.txt=.log))"; tail -1 $(4) | grep -q ' FAIL$$' || $(call verdict,$(4),mask_layers $(1)); exit 1; }
endef

R15_MASK_EARLIER_tile ?= $(BUILD)/r14/tile/final/puw_tile.gds
R15_MASK_LATER_tile ?= $(BUILD)/r15/tile/final/puw_tile.gds
R15_MASK_EARLIER_top ?= $(BUILD)/r14/top/final/puw_top.gds
R15_MASK_LATER_top ?= $(BUILD)/r15/top/final/puw_top.gds

r15-mask-layers:
	@mkdir -p $(R15_MASK_RESULTS)
	@status=0; for level in tile top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/r15_checks.mk r15-mask-layers-$$level || status=1; \
	done; exit $$status

r15-mask-layers-tile r15-mask-layers-top: r15-mask-layers-%:
	@mkdir -p $(R15_MASK_RESULTS)
	$(call mask_layers,$*,$(R15_MASK_EARLIER_$*),$(R15_MASK_LATER_$*),$(R15_MASK_RESULTS)/mask_layers_$*.txt)

# Faulty copies of 1.4's tile: one diffusion shape moved must fail, one metal shape moved
# must pass with that layer alone changed
R15_MASK_SELFTEST := $(R15_CHECKS)/selftest_mask_layers

r15-mask-layers-selftest:
	$(call need,$(R15_CHECKS)/selftest_mask_layers.txt,selftest_mask_layers,$(R15_MASK_EARLIER_tile))
	@rm -rf $(R15_MASK_SELFTEST) && mkdir -p $(R15_MASK_SELFTEST)
	@$(LAYER_PYTHON) scripts/compare_gds_layers.py $(R15_MASK_EARLIER_tile) --move-layer 11/0 \
	  --write-moved $(R15_MASK_SELFTEST)/diffusion_moved.gds
	@$(LAYER_PYTHON) scripts/compare_gds_layers.py $(R15_MASK_EARLIER_tile) --move-layer 30/0 \
	  --write-moved $(R15_MASK_SELFTEST)/metal_moved.gds
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/r15_checks.mk r15-mask-layers-tile \
	    R15_MASK_RESULTS=$(R15_MASK_SELFTEST)/diffusion R15_MASK_LABELS="1.4 faulty" R15_MASK_LATER_tile=$(R15_MASK_SELFTEST)/diffusion_moved.gds \
	    > $(R15_MASK_SELFTEST)/diffusion.log 2>&1; then \
	  echo "mask_layers_diffusion: the check passed a faulty input" | tee -a $(R15_MASK_SELFTEST)/result.txt; exit 1; fi
	@grep -q ' 1 base: 11/0 .* FAIL$$' $(R15_MASK_SELFTEST)/diffusion/mask_layers_tile.txt \
	  && echo "mask_layers_diffusion: failed as it must ($$(tail -1 $(R15_MASK_SELFTEST)/diffusion/mask_layers_tile.txt))" \
	     | tee -a $(R15_MASK_SELFTEST)/result.txt \
	  || { echo "mask_layers_diffusion: the check failed, but not on 11/0 alone" | tee -a $(R15_MASK_SELFTEST)/result.txt; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -f eco/r15_checks.mk r15-mask-layers-tile \
	    R15_MASK_RESULTS=$(R15_MASK_SELFTEST)/metal R15_MASK_LABELS="1.4 faulty" R15_MASK_LATER_tile=$(R15_MASK_SELFTEST)/metal_moved.gds \
	    > $(R15_MASK_SELFTEST)/metal.log 2>&1 \
	  && grep -q '^changed layers: 30/0 M3 drawing$$' $(R15_MASK_SELFTEST)/metal/mask_layers_tile.txt \
	  && echo "mask_layers_metal: passed with M3 alone changed" | tee -a $(R15_MASK_SELFTEST)/result.txt \
	  || { echo "mask_layers_metal: a moved M3 shape was not reported as M3 alone" | tee -a $(R15_MASK_SELFTEST)/result.txt; exit 1; }
	@echo "selftest_mask_layers: 2 faulty inputs, 1 failure and 1 metal change PASS" | tee $(R15_CHECKS)/selftest_mask_layers.txt

endif
