# Power density map of a routed layout under the workload, with the sensor drawn
# Run from the repository root: make hotspot [HOTSPOT_LAYOUT=FOLDER] (or make -f scripts/hotspot.mk)

ifndef layout_script
include tools/tools.mk
endif
ifndef sim_gates
include tools/sim.mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow

# Routed layout
HOTSPOT_LAYOUT ?= $(BUILD)/final
HOTSPOT_ODB ?= $(HOTSPOT_LAYOUT)/6_final.odb
HOTSPOT_NETLIST ?= $(HOTSPOT_LAYOUT)/6_final.v
HOTSPOT_SPEF ?= $(HOTSPOT_LAYOUT)/6_final.spef
HOTSPOT_SDC ?= $(HOTSPOT_LAYOUT)/6_final.sdc
HOTSPOT_DIR ?= $(BUILD)/hotspot
# Run name on the picture
HOTSPOT_RUN ?= hotspot

# Workload and the window of its activity
# The window is cycles 2,001 to 46,000 of the workload's 47,432, which leaves out the
# reset, the register set-up and the drain at the end.
HOTSPOT_TEST ?= +test=workload +seed=1
HOTSPOT_SEED ?= 1
HOTSPOT_CLOCK ?= clk
HOTSPOT_PERIOD_NS ?= 0.74
HOTSPOT_FROM_NS ?= 1480
HOTSPOT_TO_NS ?= 34040

# Map
# The macro figures (mW) are those that the specification's limits give the drop
# analysis, each spread over its instance's box.
HOTSPOT_BIN_UM ?= 10
HOTSPOT_KEEPOUT_UM ?= 3
HOTSPOT_RING_UM ?= 10
HOTSPOT_MACRO_MW ?= fakeram7_128x64=1.2 fakeram7_256x32=1.2 fakeram_32x46=0.5 fakeregfile_32x46=0.5 volt_temp_sensor=0.2
HOTSPOT_MIN_ANNOTATED_PCT ?= 95
HOTSPOT_MAX_UNKNOWN_PCT ?= 2
HOTSPOT_THREADS ?= 4
HOTSPOT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Typical libraries, as sign-off times power
HOTSPOT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HOTSPOT_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(HOTSPOT_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*))) \
	$(foreach macro,fakeram7_128x64 fakeram7_256x32 fakeram_32x46 fakeregfile_32x46,$(HOTSPOT_LIB_DIR)/$(macro).lib) \
	$(CURDIR)/views/volt_temp_sensor_tt.lib

# Cell models of the kit, R cells only
HOTSPOT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
HOTSPOT_KIT_MODELS = $(sort $(wildcard $(HOTSPOT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(wildcard $(HOTSPOT_MODEL_DIR)/empty.v)

HOTSPOT_SIM = $(abspath $(HOTSPOT_DIR))/sim
HOTSPOT_FROM_PS = $(shell awk 'BEGIN { printf "%d", $(HOTSPOT_FROM_NS) * 1000 }')
HOTSPOT_TO_PS = $(shell awk 'BEGIN { printf "%d", $(HOTSPOT_TO_NS) * 1000 }')

.PHONY: hotspot hotspot-fault

# Netlist bench: the testbench on the routed netlist with the kit's models, the macro and
# sensor models, and the probe as a second top
define hotspot_files
	python3 scripts/hotspot_models.py --netlist $(HOTSPOT_NETLIST) --kit-models $(HOTSPOT_KIT_MODELS) \
		--out $(HOTSPOT_SIM)/flavours.v
	{ printf '%s\n' $(HOTSPOT_KIT_MODELS) $(HOTSPOT_SIM)/flavours.v; \
	  ls $(CURDIR)/rtl/macros/*.v; \
	  echo +incdir+$(CURDIR)/tb; \
	  echo $(CURDIR)/tb/sensor_env_pkg.sv; \
	  echo $(CURDIR)/tb/models/volt_temp_sensor.sv; \
	  echo $(abspath $(HOTSPOT_NETLIST)); \
	  echo $(CURDIR)/tb/intra_model_pkg.sv; \
	  echo $(CURDIR)/tb/block_parser_pkg.sv; \
	  echo $(CURDIR)/tb/intra_pred_tb.sv; \
	  echo $(CURDIR)/scripts/hotspot_probe.sv; } > $(HOTSPOT_SIM)/files.f
endef

# Power of each instance: hotspot_power ACTIVITY_TSV OUT_FOLDER
hotspot_power = HOTSPOT_ODB=$(abspath $(HOTSPOT_ODB)) HOTSPOT_SDC=$(abspath $(HOTSPOT_SDC)) \
	HOTSPOT_SPEF=$(abspath $(HOTSPOT_SPEF)) HOTSPOT_LIBS="$(HOTSPOT_LIBS)" HOTSPOT_ACTIVITY=$(abspath $(1)) \
	HOTSPOT_CLOCK=$(HOTSPOT_CLOCK) HOTSPOT_MIN_ANNOTATED_PCT=$(HOTSPOT_MIN_ANNOTATED_PCT) HOTSPOT_OUT=$(abspath $(2)) \
	$(call layout_script,scripts/hotspot_power.tcl)

hotspot: FLOW_THREADS = $(HOTSPOT_THREADS)
hotspot: SIM_GATE_THREADS = $(HOTSPOT_THREADS)
hotspot-fault: FLOW_THREADS = $(HOTSPOT_THREADS)

hotspot:
	@for file in $(HOTSPOT_ODB) $(HOTSPOT_NETLIST) $(HOTSPOT_SPEF) $(HOTSPOT_SDC); do \
		test -f $$file || { echo "hotspot: no file $$file"; exit 1; }; done
	@test $(words $(HOTSPOT_LIBS)) -eq 20 || { echo "hotspot: $(words $(HOTSPOT_LIBS)) of 20 typical libraries"; exit 1; }
	@test $(words $(HOTSPOT_KIT_MODELS)) -eq 6 || { echo "hotspot: $(words $(HOTSPOT_KIT_MODELS)) of 6 model files in $(HOTSPOT_MODEL_DIR)"; exit 1; }
	rm -rf $(HOTSPOT_DIR)
	mkdir -p $(HOTSPOT_SIM)
	$(hotspot_files)

	@echo "hotspot: whole workload on the netlist"
	cd $(HOTSPOT_SIM) && $(call sim_gates,files.f,intra_pred_tb hotspot_probe,$(HOTSPOT_SEED)) $(HOTSPOT_TEST) \
		> bench.log 2>&1 || { grep -v -i warning bench.log | tail -5; exit 1; }
	grep -x 'BENCH PASS' $(HOTSPOT_SIM)/bench.log

	@echo "hotspot: activity from $(HOTSPOT_FROM_NS) to $(HOTSPOT_TO_NS) ns"
	-cd $(HOTSPOT_SIM) && $(call sim_gates_activity,files.f,intra_pred_tb hotspot_probe,$(HOTSPOT_SEED),activity.saif,intra_pred_tb.dut,$(HOTSPOT_FROM_PS),$(HOTSPOT_TO_PS),status.txt) \
		$(HOTSPOT_TEST) > activity.log 2>&1
	@$(call sim_gates_window_reached,$(HOTSPOT_SIM)/status.txt) \
		|| { echo "hotspot: the activity run did not reach $(HOTSPOT_TO_NS) ns"; grep -v -i warning $(HOTSPOT_SIM)/activity.log | tail -5; exit 1; }
	python3 scripts/hotspot_activity.py --saif $(HOTSPOT_SIM)/activity.saif --scope intra_pred_tb/dut \
		--from-ns $(HOTSPOT_FROM_NS) --to-ns $(HOTSPOT_TO_NS) --period-ns $(HOTSPOT_PERIOD_NS) --clock $(HOTSPOT_CLOCK) \
		--bench-log $(HOTSPOT_SIM)/bench.log --activity-log $(HOTSPOT_SIM)/activity.log \
		--max-unknown-pct $(HOTSPOT_MAX_UNKNOWN_PCT) --out $(HOTSPOT_DIR)/activity.tsv --report $(HOTSPOT_DIR)/activity.txt

	@echo "hotspot: power of each instance"
	$(call hotspot_power,$(HOTSPOT_DIR)/activity.tsv,$(HOTSPOT_DIR)) > $(HOTSPOT_DIR)/power.log 2>&1 \
		|| { grep '^hotspot_power\|ERROR' $(HOTSPOT_DIR)/power.log | tail -5; exit 1; }
	grep '^hotspot_power' $(HOTSPOT_DIR)/power.log

	@echo "hotspot: map"
	$(HOTSPOT_PYTHON) scripts/hotspot_map.py --instances $(HOTSPOT_DIR)/instances.tsv \
		--activity-report $(HOTSPOT_DIR)/activity.txt --annotation $(HOTSPOT_DIR)/annotation.txt \
		--bin-um $(HOTSPOT_BIN_UM) --keepout-um $(HOTSPOT_KEEPOUT_UM) --ring-um $(HOTSPOT_RING_UM) \
		--macro-mw $(HOTSPOT_MACRO_MW) --run $(HOTSPOT_RUN) --out-dir $(HOTSPOT_DIR)

# The power step must stop on an activity file whose nets are not the layout's: here every
# net of the workload's file is renamed, and the step must fail on the share of annotated pins.
hotspot-fault:
	@test -f $(HOTSPOT_DIR)/activity.tsv || { echo "hotspot-fault: no activity file, make hotspot first"; exit 1; }
	rm -rf $(HOTSPOT_DIR)/fault
	mkdir -p $(HOTSPOT_DIR)/fault
	sed 's/^\([^#]\)/stale_\1/' $(HOTSPOT_DIR)/activity.tsv > $(HOTSPOT_DIR)/fault/activity.tsv
	@if $(call hotspot_power,$(HOTSPOT_DIR)/fault/activity.tsv,$(HOTSPOT_DIR)/fault) > $(HOTSPOT_DIR)/fault/power.log 2>&1; \
	then echo "hotspot-fault: the power step took an activity file that names no net of the layout"; exit 1; fi
	@test ! -f $(HOTSPOT_DIR)/fault/instances.tsv || { echo "hotspot-fault: instance powers written"; exit 1; }
	@grep '^hotspot_power' $(HOTSPOT_DIR)/fault/power.log
	@grep -q '^hotspot_power: only .* below $(HOTSPOT_MIN_ANNOTATED_PCT)%' $(HOTSPOT_DIR)/fault/power.log \
		|| { echo "hotspot-fault: the step failed, but not on the annotated share"; exit 1; }
	@echo "hotspot-fault: the renamed activity was refused"
