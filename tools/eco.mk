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

# laypnr on a database: $(call eco_layout,SCRIPT,LOG,SETTINGS)
define eco_layout
@$(3) $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Rounds on a routed database: $(call eco_round,DB,LEFS,FOLDER,DESIGN,SETTINGS)
# Each round times its database on an OpenRCX extraction and writes a verdict. A closed
# level leaves the stage as a copy of that database; a repaired one, routed again only where
# it changed, is extracted and taken into the next round, because the new routes can give
# back a few ps of what the repair found on estimates (top-route-13: +1.1 ps in the repair,
# -4.7 ps once routed, +1.4 ps after a second round). After ECO_ROUNDS repairs the last one
# is timed once more, and the stage fails there if it still misses. The tiles' scan nets
# are checked at the end: the same pins, and wires on their own layers.
# FOLDER/DESIGN.spef is the extraction of FOLDER/DESIGN.odb in every case.
ECO_ROUNDS ?= 3
# A held scan net whose buffer was resized is routed again, on these layers alone.
ECO_HELD_LAYERS ?= M6,M7
define eco_round
@rm -rf $(3) && mkdir -p $(3)
$(call eco_layout,flow/top/write_def.tcl,$(3)/routed_def.log,DEF_DB=$(1) DEF_OUT=$(3)/routed.def)
$(call eco_extract,$(3)/routed.def,$(2),$(3)/routed.spef)
@db=$(1); spef=$(3)/routed.spef; verdict=repaired; : > $(3)/touched_nets.txt; \
for round in $$(seq 1 $(ECO_ROUNDS)); do \
  work=$(3)/round$$round; mkdir -p $$work; \
  $(5) ECO_ROUND=before ECO_DB=$$db ECO_SPEF=$$spef ECO_OUT=$$work ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) \
    $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit tools/eco.tcl > $$work/before.log 2>&1 \
    || { tail -20 $$work/before.log; exit 1; }; \
  grep -h '^ECO' $$work/before.log | sed "s/^ECO/ECO round $$round/"; \
  verdict=$$(cat $$work/verdict 2>/dev/null); \
  case "$$verdict" in closed|repaired) ;; *) echo "$$work/verdict: no verdict"; exit 1;; esac; \
  test -f $$work/held_nets.txt && cp $$work/held_nets.txt $(3)/held_nets.txt; \
  if test "$$verdict" = closed; then break; fi; \
  cat $$work/touched_nets.txt >> $(3)/touched_nets.txt; \
  DEF_DB=$$work/$(4).odb DEF_OUT=$$work/$(4).def $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit flow/top/write_def.tcl \
    > $$work/$(4)_def.log 2>&1 || { tail -20 $$work/$(4)_def.log; exit 1; }; \
  ECO_DEF=$$work/$(4).def ECO_LEFS="$(2)" ECO_SPEF=$$work/$(4).spef ECO_RCX_RULES=$(ECO_RCX_RULES) \
    openroad -no_splash -no_init -threads $(ECO_THREADS) -exit tools/eco_extract.tcl > $$work/$(4).spef.log 2>&1 \
    || { tail -20 $$work/$(4).spef.log; exit 1; }; \
  db=$$work/$(4).odb; spef=$$work/$(4).spef; \
done; \
if test "$$verdict" = repaired; then \
  $(5) ECO_ROUND=after ECO_DB=$$db ECO_SPEF=$$spef ECO_OUT=$(3) \
    $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit tools/eco.tcl > $(3)/after.log 2>&1 \
    || { grep -h '^ECO\|ERROR' $(3)/after.log; exit 1; }; \
  grep -h '^ECO' $(3)/after.log; \
fi; \
cp $$db $(3)/$(4).odb && cp $$spef $(3)/$(4).spef; \
echo "$$verdict" > $(3)/verdict; \
if test "$$db" != "$(1)" && test -f $(3)/held_nets.txt; then \
  DEF_DB=$(3)/$(4).odb DEF_OUT=$(3)/$(4).def $(LAYPNR) -threads $(ECO_THREADS) -no_splash -exit flow/top/write_def.tcl \
    > $(3)/$(4)_def.log 2>&1 || { tail -20 $(3)/$(4)_def.log; exit 1; }; \
  $(PYTHON) scripts/check_held_wires.py --before $(3)/routed.def --after $(3)/$(4).def \
    --held $(3)/held_nets.txt --touched $(3)/touched_nets.txt --layers $(ECO_HELD_LAYERS) || exit 1; \
fi
endef
