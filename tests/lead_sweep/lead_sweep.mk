# Descriptor lead sweep of the larger blocks (test lead_large of the testbench), run from the
# repository root. It is not one of sign-off's bench runs (see the test's comment in the
# testbench). The bench is built in two states, as sign-off builds it, and run once.
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(ROOT)/tools/sim.mk

BUILD ?= $(ROOT)/build/lead_sweep
SEED ?= 13
PERIOD_NS ?= 0.74

.PHONY: lead-sweep

# The testbench with the RTL, its bound checks, and the macro, sensor and clock gate models
lead-sweep:
	rm -rf $(BUILD)
	mkdir -p $(BUILD)
	{ echo +incdir+$(ROOT)/rtl; echo +incdir+$(ROOT)/tb; \
	  echo $(ROOT)/rtl/intra_pred_pkg.sv; \
	  echo $(ROOT)/rtl/checks_bind.sv; \
	  echo $(ROOT)/tb/intra_model_pkg.sv; \
	  echo $(ROOT)/tb/block_parser_pkg.sv; \
	  ls $(ROOT)/rtl/macros/*.v; \
	  echo $(ROOT)/tb/sensor_env_pkg.sv; \
	  echo $(ROOT)/tb/models/volt_temp_sensor.sv; \
	  echo $(ROOT)/tb/models/icg_cell.sv; \
	  grep -v '^#' $(ROOT)/rtl/files.f | grep -v intra_pred_pkg.sv | sed 's|^rtl/|$(ROOT)/rtl/|'; \
	  ls $(ROOT)/rtl/*_checks.sv; \
	  echo $(ROOT)/tb/intra_pred_tb.sv; } > $(BUILD)/files.f
	$(call verilate_bench,$(BUILD)/files.f,intra_pred_tb,$(BUILD)) > $(BUILD)/build.log 2>&1 \
		|| { tail -20 $(BUILD)/build.log; exit 1; }
	cd $(ROOT) && { $(BUILD)/bench +verilator+seed+$(SEED) +test=lead_large +seed=$(SEED) +period_ns=$(PERIOD_NS) \
		> $(BUILD)/sim.log 2>&1; echo $$? > $(BUILD)/status; }
	grep '^CHECK lead_large' $(BUILD)/sim.log || { echo "lead-sweep: no result line in $(BUILD)/sim.log"; exit 1; }
	test "$$(cat $(BUILD)/status)" = 0
	grep -q '^CHECK lead_large PASS' $(BUILD)/sim.log
	tail -1 $(BUILD)/sim.log | grep -qx 'BENCH PASS'
