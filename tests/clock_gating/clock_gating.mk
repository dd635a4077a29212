# Clock gate check of intra_pred, run from the repository root
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

BUILD ?= $(ROOT)/build/clock_gating
SEED ?= 1
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
TESTBENCH := $(ROOT)/tests/clock_gating/clock_gating_tb.sv

# The fault case ties the test enable of edge preparation's gate high, which keeps its clock running
FAULT_FILE := intra_pred.sv
FAULT_EDIT := /u_prep_clock_gate (/,/);/s/\.test_enable(scan_en)/.test_enable(1'b1)/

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
	cd $(1) && { $(call sim_four_state,files.f,clock_gating_tb,$(SEED)) > sim.log 2>&1; echo $$? > status; }
	grep '^clock_gating: \|^CHECK clock_gating' $(1)/sim.log || echo "clock_gating: no result line in $(1)/sim.log"
endef

.PHONY: check-clock-gating check-clock-gating-fault

check-clock-gating:
	rm -rf $(BUILD)/pass
	$(call write_files,$(ROOT)/rtl,$(BUILD)/pass)
	$(call run_check,$(BUILD)/pass)
	test "$$(cat $(BUILD)/pass/status)" = 0
	grep -qx 'CHECK clock_gating PASS' $(BUILD)/pass/sim.log

check-clock-gating-fault:
	rm -rf $(BUILD)/fault
	mkdir -p $(BUILD)/fault/rtl
	cp $(ROOT)/rtl/*.sv $(BUILD)/fault/rtl/
	sed -i "$(FAULT_EDIT)" $(BUILD)/fault/rtl/$(FAULT_FILE)
	test "$$(diff $(ROOT)/rtl/$(FAULT_FILE) $(BUILD)/fault/rtl/$(FAULT_FILE) | grep -c '^>')" = 1
	$(call write_files,$(BUILD)/fault/rtl,$(BUILD)/fault)
	$(call run_check,$(BUILD)/fault)
	test "$$(cat $(BUILD)/fault/status)" != 0
	grep -qx 'CHECK clock_gating FAIL' $(BUILD)/fault/sim.log
