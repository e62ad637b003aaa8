# Timing ECO of a routed level, between route and final

ECO_RCX_RULES := $(ASAP7)/rcx_patterns.rules
ECO_THREADS ?= 4
ECO_ROUTE_THREADS ?= 8

# OpenRCX on a DEF, as sign-off extracts: $(call eco_extract,DEF,LEFS,SPEF)
define eco_extract
@ECO_DEF=$(1) ECO_LEFS="$(2)" ECO_SPEF=$(3) ECO_RCX_RULES=$(ECO_RCX_RULES) \
  openroad -no_splash -no_init -threads $(ECO_THREADS) -exit tools/eco_extract.tcl > $(3).log 2>&1 \
  || { tail -20 $(3).log; exit 1; }
endef

# laypnr on a database: $(call eco_laypnr,SCRIPT,LOG,SETTINGS)
define eco_laypnr
@$(3) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# One round on a routed database: $(call eco_round,DB,LEFS,FOLDER,DESIGN,SETTINGS)
# A level that eco.tcl finds closed leaves the stage as a copy of its routed database. A
# repaired one is extracted and timed once more, and fails there if it still misses.
# FOLDER/DESIGN.spef is the extraction of FOLDER/DESIGN.odb in either case.
define eco_round
@rm -rf $(3) && mkdir -p $(3)
$(call eco_laypnr,flow/top/write_def.tcl,$(3)/routed_def.log,DEF_DB=$(1) DEF_OUT=$(3)/routed.def)
$(call eco_extract,$(3)/routed.def,$(2),$(3)/routed.spef)
$(call eco_laypnr,tools/eco.tcl,$(3)/before.log,$(5) ECO_ROUND=before ECO_DB=$(1) ECO_SPEF=$(3)/routed.spef \
  ECO_OUT=$(3) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS))
@grep -h '^ECO' $(3)/before.log
@grep -qx -E 'closed|repaired' $(3)/verdict || { echo "$(3)/verdict: no verdict"; exit 1; }
@if grep -qx closed $(3)/verdict; then cp $(1) $(3)/$(4).odb && cp $(3)/routed.spef $(3)/$(4).spef; fi
@if grep -qx repaired $(3)/verdict; then \
  DEF_DB=$(3)/$(4).odb DEF_OUT=$(3)/$(4).def $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit flow/top/write_def.tcl \
    > $(3)/$(4)_def.log 2>&1 || { tail -20 $(3)/$(4)_def.log; exit 1; }; \
  ECO_DEF=$(3)/$(4).def ECO_LEFS="$(2)" ECO_SPEF=$(3)/$(4).spef ECO_RCX_RULES=$(ECO_RCX_RULES) \
    openroad -no_splash -no_init -threads $(ECO_THREADS) -exit tools/eco_extract.tcl > $(3)/$(4).spef.log 2>&1 \
    || { tail -20 $(3)/$(4).spef.log; exit 1; }; \
  $(5) ECO_ROUND=after ECO_DB=$(3)/$(4).odb ECO_SPEF=$(3)/$(4).spef ECO_OUT=$(3) \
    $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit tools/eco.tcl > $(3)/after.log 2>&1 \
    || { tail -20 $(3)/after.log; exit 1; }; \
  grep -h '^ECO' $(3)/after.log; \
  if test -f $(3)/held_nets.txt; then $(PYTHON) scripts/check_held_wires.py --before $(3)/routed.def \
    --after $(3)/$(4).def --held $(3)/held_nets.txt --touched $(3)/touched_nets.txt || exit 1; fi; fi
endef
