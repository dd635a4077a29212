# Scan shift simulation of a netlist written from the layout
# Run from the repository root: make -f tests/scan_shift/scan_shift.mk check-scan

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 4
SCAN_DB ?= $(BUILD)/place/3_place.odb
SCAN_DIR ?= $(BUILD)/scan_shift
SCAN_SEED ?= 1
SCAN_FAULT_CHAIN ?= 5

include tools/tools.mk
include tools/scan_sim.mk

.DEFAULT_GOAL := check-scan
.PHONY: check-scan check-scan-fault FORCE

# Models
# The kit has models of its R cells only, and the trace writes L and SL wrappers.
SCAN_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_KIT_MODELS = $(sort $(wildcard $(SCAN_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(SCAN_MODEL_DIR)/empty.v)
SCAN_BLOCK_MODELS = $(sort $(wildcard rtl/macros/*.v)) tests/scan_shift/volt_temp_sensor.sv

# Netlist, written again on every run so that it always matches SCAN_DB
$(SCAN_DIR)/netlist.v: FORCE
	@test -f $(SCAN_DB) || { echo "scan_shift: no database $(SCAN_DB)"; exit 1; }
	@test $(words $(SCAN_KIT_MODELS)) -eq 6 || { echo "scan_shift: $(words $(SCAN_KIT_MODELS)) of 6 model files in $(SCAN_MODEL_DIR)"; exit 1; }
	@test $(words $(wildcard rtl/macros/*.v)) -eq 4 || { echo "scan_shift: $(words $(wildcard rtl/macros/*.v)) of 4 macro models in rtl/macros"; exit 1; }
	mkdir -p $(SCAN_DIR)
	rm -f $@
	printf 'read_db %s\nwrite_verilog %s\n' $(abspath $(SCAN_DB)) $(abspath $@).tmp > $(SCAN_DIR)/write_verilog.tcl
	$(call layout_script,$(SCAN_DIR)/write_verilog.tcl) > $(SCAN_DIR)/write_verilog.log 2>&1 \
		|| { tail -5 $(SCAN_DIR)/write_verilog.log; exit 1; }
	@test -s $@.tmp || { echo "scan_shift: no netlist written from $(SCAN_DB)"; exit 1; }
	mv $@.tmp $@
	@{ echo "database $(SCAN_DB)"; sha256sum $(SCAN_DB) $@; } > $(SCAN_DIR)/inputs.txt

# Trace: scan_trace FOLDER NETLIST
# Each chain's delay and inversion come from the netlist and the kit's models.
define scan_trace
	rm -rf $(1)
	mkdir -p $(1)
	python3 tests/scan_shift/scan_trace.py --netlist $(2) --kit-models $(SCAN_KIT_MODELS) \
		--block-models $(SCAN_BLOCK_MODELS) --include $(1)/scan_chains.svh --report $(1)/trace.txt \
		--wrappers $(1)/flavours.v > $(1)/trace.log 2>&1 || { cat $(1)/trace.log; exit 1; }
endef

# Shift: scan_shift FOLDER NETLIST
# The bench shifts a random stream through all chains. Its exit code and verdict
# are kept for the target to judge.
define scan_shift
	printf '%s\n' $(SCAN_KIT_MODELS) $(abspath $(1))/flavours.v $(abspath $(SCAN_BLOCK_MODELS)) \
		$(abspath $(2)) $(abspath tests/scan_shift/scan_shift_tb.sv) > $(1)/files.f
	@echo "$(SCAN_SIM_VERSION)" > $(1)/simulator.txt
	@start=$$(date +%s); \
	{ $(call scan_sim,$(1)/files.f,scan_shift_tb,$(SCAN_SEED),$(1)) > $(1)/sim.log 2>&1; echo $$? > $(1)/exit_code; }; \
	echo "scan_shift: simulation took $$(( $$(date +%s) - start )) s, exit $$(cat $(1)/exit_code) ($(1)/sim.log)"
	@grep -E '^(chain |CHECK scan_shift|scan_shift:)' $(1)/sim.log || tail -20 $(1)/sim.log
endef

check-scan: $(SCAN_DIR)/netlist.v
	$(call scan_trace,$(SCAN_DIR)/good,$(SCAN_DIR)/netlist.v)
	@cat $(SCAN_DIR)/good/trace.log
	$(call scan_shift,$(SCAN_DIR)/good,$(SCAN_DIR)/netlist.v)
	@test "$$(cat $(SCAN_DIR)/good/exit_code)" = 0 || { echo "scan_shift: the simulation exited non-zero"; exit 1; }
	@! grep -q '^CHECK scan_shift FAIL' $(SCAN_DIR)/good/sim.log
	@grep -q '^CHECK scan_shift PASS$$' $(SCAN_DIR)/good/sim.log || { echo "scan_shift: no PASS line"; exit 1; }

# The middle flop of chain SCAN_FAULT_CHAIN gets its SI tied low. The target passes
# only if the simulation fails, the data of that chain are seen wrong, and no other
# chain fails.
check-scan-fault: $(SCAN_DIR)/netlist.v
	$(call scan_trace,$(SCAN_DIR)/intact,$(SCAN_DIR)/netlist.v)
	python3 tests/scan_shift/break_chain.py $(SCAN_DIR)/netlist.v $(SCAN_DIR)/intact/trace.txt \
		$(SCAN_FAULT_CHAIN) $(SCAN_DIR)/netlist_fault.v
	$(call scan_trace,$(SCAN_DIR)/fault,$(SCAN_DIR)/netlist_fault.v)
	@cat $(SCAN_DIR)/fault/trace.log
	$(call scan_shift,$(SCAN_DIR)/fault,$(SCAN_DIR)/netlist_fault.v)
	@test "$$(cat $(SCAN_DIR)/fault/exit_code)" != 0 || { echo "check-scan-fault: the simulation passed a broken chain"; exit 1; }
	@grep -q -E '^CHECK scan_shift FAIL chain $(SCAN_FAULT_CHAIN) .* [1-9][0-9]* (wrong|X)' $(SCAN_DIR)/fault/sim.log \
		|| { echo "check-scan-fault: no wrong data seen on chain $(SCAN_FAULT_CHAIN)"; exit 1; }
	@! grep '^CHECK scan_shift FAIL' $(SCAN_DIR)/fault/sim.log | grep -v '^CHECK scan_shift FAIL chain $(SCAN_FAULT_CHAIN) ' \
		|| { echo "check-scan-fault: other failures than chain $(SCAN_FAULT_CHAIN)"; exit 1; }
	@echo "check-scan-fault: the broken chain $(SCAN_FAULT_CHAIN) was found"
