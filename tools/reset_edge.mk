# Resets at the edges of the register ring's crossing, on the sources of 1.5 and 1.6.
# The top Makefile includes this file for the targets reset-edge-r15 and reset-edge-r16.

RESET_EDGE_DIR     := $(BUILD)/reset_edge
RESET_EDGE_R15_SRC ?= $(BUILD)/r15/src
RESET_EDGE_R16_SRC ?= $(BUILD)/r16/src
RESET_EDGE_BENCH   := tb/reset_edge/reset_edge_tb.sv
RESET_EDGE_CASES   := case1 case2
POPPY              ?= poppy
CHECK_THREADS      ?= 4

.PHONY: reset-edge-r15 reset-edge-r16

# $(call reset_edge_run,RELEASE,SOURCE): both cases on SOURCE, a folder that holds rtl/ and
# tb/cells/, into $(RESET_EDGE_DIR)/RELEASE. CASE.txt takes the bench's verdict line only
# when the run ended as the bench ends it, with status 0 on PASS and 1 on FAIL. Any other
# end is written as a FAIL with its reason, which the self-test does not accept.
define reset_edge_run
@rm -rf $(RESET_EDGE_DIR)/$(1) && mkdir -p $(RESET_EDGE_DIR)/$(1)
@source=$(abspath $(2)); cd $(RESET_EDGE_DIR)/$(1) && for case in $(RESET_EDGE_CASES); do \
  if test -d $$source/rtl && test -f $$source/tb/cells/ICGx1_ASAP7_75t_R.sv; then \
    $(POPPY) sim $(CURDIR)/$(RESET_EDGE_BENCH) $$source/rtl/*.sv $$source/tb/cells/ICGx1_ASAP7_75t_R.sv \
      --top reset_edge_tb +case=$$case --seed 1 --threads $(CHECK_THREADS) > $$case.log 2>&1; status=$$?; \
    line=$$(grep "^reset_edge $$case " $$case.log | tail -n 1); \
    if { test $$status -eq 0 && test "$$line" = "reset_edge $$case PASS"; } \
      || { test $$status -eq 1 && test "$$line" = "reset_edge $$case FAIL"; }; then \
      echo "$$line" > $$case.txt; \
    else \
      echo "reset_edge $$case FAIL: simulation ended with status $$status and no verdict of the bench" > $$case.txt; \
    fi; \
    grep "^$$case " $$case.log; \
  else \
    echo "reset_edge $$case FAIL: no rtl/ or tb/cells/ICGx1_ASAP7_75t_R.sv in $$source" > $$case.txt; \
  fi; \
  cat $$case.txt; \
done
endef

reset-edge-r16:
	$(call reset_edge_run,r16,$(RESET_EDGE_R16_SRC))
	@failed=0; for case in $(RESET_EDGE_CASES); do \
	  grep -qx "reset_edge $$case PASS" $(RESET_EDGE_DIR)/r16/$$case.txt || failed=1; \
	done; test $$failed -eq 0 || { echo "reset-edge-r16 FAIL"; exit 1; }
	@echo "reset-edge-r16 PASS"

# The bench's self-test on 1.5: each case must end on the bench's own FAIL, with at least
# one failing phase and with every failing phase one that hit a sampling window.
reset-edge-r15:
	$(call reset_edge_run,r15,$(RESET_EDGE_R15_SRC))
	@failed=0; for case in $(RESET_EDGE_CASES); do \
	  dir=$(RESET_EDGE_DIR)/r15; \
	  grep -qx "reset_edge $$case FAIL" $$dir/$$case.txt \
	    || { echo "$$case: no FAIL of the bench on 1.5"; failed=1; continue; }; \
	  grep -q "^$$case .*window hit in.*; FAIL$$" $$dir/$$case.log \
	    || { echo "$$case: no failing phase that hit a window"; failed=1; }; \
	  ! grep -q "^$$case .*no window hit.*; FAIL$$" $$dir/$$case.log \
	    || { echo "$$case: a phase failed without a window hit"; failed=1; }; \
	done; test $$failed -eq 0 || { echo "reset-edge-r15 FAIL"; exit 1; }
	@echo "reset-edge-r15 PASS: the bench fails on 1.5 in both cases"
