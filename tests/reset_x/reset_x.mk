# Four-state reset check of intra_pred, run from the repository root
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

BUILD ?= $(ROOT)/build/reset_x
SEED ?= 1
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTBENCH := $(ROOT)/tests/reset_x/reset_x_tb.sv

# The fault case drops the reset of apb_pslverr, which then stays unknown until the first access
FAULT_FILE := apb_regs.sv
FAULT_EDIT := /apb_pslverr <= 1'b0;/d

# File list of the RTL in $(1), with the macro, sensor and clock gate models, written to $(2)/files.f
define write_files
	test -f $(CELL_MODELS)
	mkdir -p $(2)
	{ echo +incdir+$(1); \
	  echo $(ROOT)/tb/sensor_env_pkg.sv; \
	  grep -v '^#' $(ROOT)/rtl/files.f | sed 's|^rtl/|$(1)/|'; \
	  ls $(ROOT)/rtl/macros/*.v; \
	  echo $(ROOT)/tb/models/volt_temp_sensor.sv; \
	  echo -v $(CELL_MODELS); \
	  echo $(TESTBENCH); } > $(2)/files.f
endef

# Simulation in $(1), leaving sim.log and the exit status
define run_check
	cd $(1) && { $(call sim_four_state,files.f,reset_x_tb,$(SEED)) > sim.log 2>&1; echo $$? > status; }
	grep '^CHECK reset_x' $(1)/sim.log || echo "reset_x: no result line in $(1)/sim.log"
endef

.PHONY: check-reset-x check-reset-x-fault

check-reset-x:
	rm -rf $(BUILD)/pass
	$(call write_files,$(ROOT)/rtl,$(BUILD)/pass)
	$(call run_check,$(BUILD)/pass)
	test "$$(cat $(BUILD)/pass/status)" = 0
	grep -qx 'CHECK reset_x PASS' $(BUILD)/pass/sim.log

check-reset-x-fault:
	rm -rf $(BUILD)/fault
	mkdir -p $(BUILD)/fault/rtl
	cp $(ROOT)/rtl/*.sv $(BUILD)/fault/rtl/
	sed -i "$(FAULT_EDIT)" $(BUILD)/fault/rtl/$(FAULT_FILE)
	! cmp -s $(ROOT)/rtl/$(FAULT_FILE) $(BUILD)/fault/rtl/$(FAULT_FILE)
	$(call write_files,$(BUILD)/fault/rtl,$(BUILD)/fault)
	$(call run_check,$(BUILD)/fault)
	test "$$(cat $(BUILD)/fault/status)" != 0
	grep -q '^CHECK reset_x FAIL ' $(BUILD)/fault/sim.log
