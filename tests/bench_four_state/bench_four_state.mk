# Testbench runs in four states, with every register and memory word unknown at the start, run
# from the repository root. Sign-off builds the same bench in two states.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

BUILD ?= $(ROOT)/build/bench_four_state
TEST ?= workload
SEED ?= 1
PERIOD_NS ?= 0.74

# Fault cases: one edit of one RTL file each, and the message that the run must then print
DC_FAULT_FILE := edge_dc.sv
DC_FAULT_EDIT := s/+ 18'(quad_rounding);/+ 18'(quad_rounding) + 18'd1;/
DC_FAULT_MESSAGE := DC total [0-9]* taken as current, the copy sums to [0-9]*
FILTER_FAULT_FILE := filter_intra.sv
FILTER_FAULT_EDIT := s/issue_valid\[0\] || start_fire}/issue_valid[0]}/
FILTER_FAULT_MESSAGE := operand register out of step with the issue register

# File list of the bench with the RTL in $(1), its bound checks and the models, written to $(2)/files.f
define write_files
	mkdir -p $(2)
	{ echo +incdir+$(1); echo +incdir+$(ROOT)/tb; \
	  echo $(1)/intra_pred_pkg.sv; \
	  echo $(1)/checks_bind.sv; \
	  echo $(ROOT)/tb/intra_model_pkg.sv; \
	  echo $(ROOT)/tb/block_parser_pkg.sv; \
	  ls $(ROOT)/rtl/macros/*.v; \
	  echo $(ROOT)/tb/sensor_env_pkg.sv; \
	  echo $(ROOT)/tb/models/volt_temp_sensor.sv; \
	  echo $(ROOT)/tb/models/icg_cell.sv; \
	  grep -v '^#' $(ROOT)/rtl/files.f | grep -v intra_pred_pkg.sv | sed 's|^rtl/|$(1)/|'; \
	  ls $(1)/*_checks.sv; \
	  echo $(ROOT)/tb/intra_pred_tb.sv; } > $(2)/files.f
endef

# One run in $(1), leaving sim.log and the exit status
define run_bench
	cd $(ROOT) && { $(call sim_four_state,$(1)/files.f,intra_pred_tb,$(SEED)) \
		+test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(1)/sim.log 2>&1; echo $$? > $(1)/status; }
endef

# A copy of the RTL in $(1) with $(3) applied to file $(2)
define fault_copy
	rm -rf $(1)
	mkdir -p $(1)/rtl
	cp $(ROOT)/rtl/*.sv $(1)/rtl/
	sed -i "$(3)" $(1)/rtl/$(2)
	! cmp -s $(ROOT)/rtl/$(2) $(1)/rtl/$(2)
endef

.PHONY: bench-four-state bench-four-state-fault

bench-four-state:
	rm -rf $(BUILD)/$(TEST)
	$(call write_files,$(ROOT)/rtl,$(BUILD)/$(TEST))
	$(call run_bench,$(BUILD)/$(TEST))
	grep '^CHECK\|errors$$' $(BUILD)/$(TEST)/sim.log || true
	test "$$(cat $(BUILD)/$(TEST)/status)" = 0
	! grep -q '^ERROR' $(BUILD)/$(TEST)/sim.log
	grep '^BENCH ' $(BUILD)/$(TEST)/sim.log | tail -1 | grep -qx 'BENCH PASS'

# Each fault must end the run with a failure status and the message of its check
bench-four-state-fault:
	$(call fault_copy,$(BUILD)/fault_dc,$(DC_FAULT_FILE),$(DC_FAULT_EDIT))
	$(call write_files,$(BUILD)/fault_dc/rtl,$(BUILD)/fault_dc)
	$(call run_bench,$(BUILD)/fault_dc)
	test "$$(cat $(BUILD)/fault_dc/status)" != 0
	grep -m 1 '$(DC_FAULT_MESSAGE)' $(BUILD)/fault_dc/sim.log
	$(call fault_copy,$(BUILD)/fault_filter,$(FILTER_FAULT_FILE),$(FILTER_FAULT_EDIT))
	$(call write_files,$(BUILD)/fault_filter/rtl,$(BUILD)/fault_filter)
	$(call run_bench,$(BUILD)/fault_filter)
	test "$$(cat $(BUILD)/fault_filter/status)" != 0
	grep -m 1 -A 1 '$(FILTER_FAULT_MESSAGE)' $(BUILD)/fault_filter/sim.log
