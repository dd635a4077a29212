# Unit check of the filter-intra engine and its 3-cycle cell loop
#   make -f tests/filter_loop/filter_loop.mk check-fi-loop [BUILD=folder]
#   make -f tests/filter_loop/filter_loop.mk check-fi-loop-fault [BUILD=folder]

BUILD ?= build
FI_LOOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FI_LOOP_BUILD := $(abspath $(BUILD))/filter_loop
FI_LOOP_BENCH := $(FI_LOOP_ROOT)/tests/filter_loop/filter_loop_tb.sv
FI_LOOP_RTL := $(FI_LOOP_ROOT)/rtl/intra_pred_pkg.sv $(FI_LOOP_ROOT)/rtl/filter_cell.sv
include $(FI_LOOP_ROOT)/tools/sim.mk

.PHONY: check-fi-loop check-fi-loop-fault

check-fi-loop:
	rm -rf $(FI_LOOP_BUILD)/good
	mkdir -p $(FI_LOOP_BUILD)/good
	printf '%s\n' $(FI_LOOP_RTL) $(FI_LOOP_ROOT)/rtl/filter_intra.sv $(FI_LOOP_BENCH) > $(FI_LOOP_BUILD)/good/files.f
	$(call sim_four_state,$(FI_LOOP_BUILD)/good/files.f,filter_loop_tb,1) > $(FI_LOOP_BUILD)/good/run.log 2>&1; \
	  status=$$?; cat $(FI_LOOP_BUILD)/good/run.log; \
	  test $$status -eq 0 && grep -q '^CHECK fi_loop PASS$$' $(FI_LOOP_BUILD)/good/run.log

# The same bench on a copy of the engine whose rows become ready one cycle late, which makes a
# 4-cycle loop. The copy runs without the design's assertions, which would otherwise stop it before
# the bench's own measurement, and the target passes only when the bench reports the failure.
check-fi-loop-fault:
	rm -rf $(FI_LOOP_BUILD)/fault
	mkdir -p $(FI_LOOP_BUILD)/fault
	sed -e 's/&& started_next\[row\] == issued_base\[row\];/\&\& started[row] == issued_base[row];/' \
	    -e 's/& started_next\[row-1\]);/\& started[row-1]);/' \
	    $(FI_LOOP_ROOT)/rtl/filter_intra.sv > $(FI_LOOP_BUILD)/fault/filter_intra.sv
	test $$(diff $(FI_LOOP_ROOT)/rtl/filter_intra.sv $(FI_LOOP_BUILD)/fault/filter_intra.sv | grep -c '^>') -eq 2 \
	  || { echo "CHECK fi_loop_fault FAIL: the fault was not placed in the copy"; exit 1; }
	printf '%s\n' $(FI_LOOP_RTL) $(FI_LOOP_BUILD)/fault/filter_intra.sv $(FI_LOOP_BENCH) > $(FI_LOOP_BUILD)/fault/files.f
	$(call sim_four_state_no_assert,$(FI_LOOP_BUILD)/fault/files.f,filter_loop_tb,1) > $(FI_LOOP_BUILD)/fault/run.log 2>&1; \
	  status=$$?; cat $(FI_LOOP_BUILD)/fault/run.log; \
	  if test $$status -ne 0 && grep -q '^CHECK fi_loop FAIL' $(FI_LOOP_BUILD)/fault/run.log; then \
	    echo "CHECK fi_loop_fault PASS: the 4-cycle loop was caught"; \
	  else \
	    echo "CHECK fi_loop_fault FAIL: the 4-cycle loop was not caught"; exit 1; \
	  fi
