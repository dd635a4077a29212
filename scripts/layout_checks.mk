# Layout checks, clock report, region report and IR drop at the sensor
# Run from the repository root: make -f scripts/layout_checks.mk TARGET

ifndef layout_script
include tools/tools.mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
CHECK_DIR = $(BUILD)/checks
CHECK_THREADS ?= 4

LAYOUT_DB ?= $(BUILD)/final/6_final.odb
FAULT_DB ?= $(LAYOUT_DB)
CLOCK_DB ?= $(BUILD)/cts/4_cts.odb
CLOCK_SPEF ?=
REGION_DEF ?= $(BUILD)/place/intra_pred.def
IR_DIR ?= $(BUILD)/signoff/intra_pred/ir
IR_DEF ?= $(IR_DIR)/../layout/final.def

# Before routing, PLACEMENT_ONLY=1 lets the wire checks pass with nothing to judge.
PLACEMENT_ONLY ?= 0
# The outline frozen with the RTL, die and core, in um
FROZEN_DIE ?= 0 0 252.72 168.48
FROZEN_CORE ?= 2.16 2.16 250.56 166.32
SLVT_LIMIT ?= 25
IR_LIMIT_PCT ?= 1.5

.PHONY: check-layout check-layout-fault clock-report regions ir-sensor ir-sensor-fault

check-layout check-layout-fault clock-report: FLOW_THREADS = $(CHECK_THREADS)

check_env = PLACEMENT_ONLY=$(PLACEMENT_ONLY) FROZEN_DIE='$(FROZEN_DIE)' FROZEN_CORE='$(FROZEN_CORE)' SLVT_LIMIT=$(SLVT_LIMIT) \
	LAYOUT_PDN=flow/pdn.tcl FLOW_HOME=$(FLOW_HOME)

# Checks of the finished layout
# The log must hold all five CHECK lines, so that a crash part-way fails too.
check-layout:
	@test -f $(LAYOUT_DB) || { echo "check-layout: no layout $(LAYOUT_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	$(check_env) LAYOUT_DB=$(LAYOUT_DB) $(call layout_script,scripts/check_layout.tcl) > $(CHECK_DIR)/check_layout.log 2>&1; \
	status=$$?; grep '^CHECK ' $(CHECK_DIR)/check_layout.log; \
	test $$status -eq 0 && test `grep -c '^CHECK .* PASS ' $(CHECK_DIR)/check_layout.log` -eq 5

# One bad copy of the layout a check, each of which must fail its own check. Where
# the layout itself already fails that check, the copy must at least move its figure,
# and the line says so.
LAYOUT_FAULTS = slvt:slvt shrink:outline keepout:keepout rail:keepout m7:m7_reserved m8:layers

check-layout-fault:
	@test -f $(FAULT_DB) || { echo "check-layout-fault: no layout $(FAULT_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@$(check_env) LAYOUT_DB=$(FAULT_DB) $(call layout_script,scripts/check_layout.tcl) > $(CHECK_DIR)/fault_base.log 2>&1; \
	test `grep -c '^CHECK ' $(CHECK_DIR)/fault_base.log` -eq 5 || { echo "fault base: the checks did not run"; exit 1; }
	@missed=0; \
	for pair in $(LAYOUT_FAULTS); do \
		fault=$${pair%%:*}; name=$${pair#*:}; \
		FAULT=$$fault FAULT_IN=$(FAULT_DB) FAULT_OUT=$(CHECK_DIR)/fault_$$fault.odb \
			$(call layout_script,scripts/layout_fault.tcl) > $(CHECK_DIR)/fault_$$fault.make.log 2>&1 \
			|| { echo "fault $$fault: no bad copy made"; tail -3 $(CHECK_DIR)/fault_$$fault.make.log; missed=1; continue; }; \
		$(check_env) LAYOUT_DB=$(CHECK_DIR)/fault_$$fault.odb \
			$(call layout_script,scripts/check_layout.tcl) > $(CHECK_DIR)/fault_$$fault.log 2>&1; \
		line=`grep "^CHECK $$name FAIL " $(CHECK_DIR)/fault_$$fault.log`; \
		base=`grep "^CHECK $$name " $(CHECK_DIR)/fault_base.log`; \
		if [ -n "$$line" ] && [ "$$line" != "$$base" ]; then \
			case "$$base" in *" FAIL "*) echo "fault $$fault (the layout already fails $$name): $$line";; \
				*) echo "fault $$fault: $$line";; esac; \
		else \
			echo "fault $$fault: $$name did not fail"; missed=1; \
		fi; \
		rm -f $(CHECK_DIR)/fault_$$fault.odb; \
	done; \
	test $$missed -eq 0

# Clock tree report at both corners, from the flow's own library lists
flow_variable = $(shell $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=$(CURDIR)/flow/ BUILD_DIR=$(abspath $(CHECK_DIR))/flow print-$(1) 2>/dev/null \
	| sed -n 's/^$(1): //p')

clock-report:
	@test -f $(CLOCK_DB) || { echo "clock-report: no clock tree database $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clock_report.txt
	@for corner in slow fast; do \
		if [ $$corner = slow ]; then libs='$(call flow_variable,SLOW_LIB_FILES)'; else libs='$(call flow_variable,FAST_LIB_FILES)'; fi; \
		test -n "$$libs" || { echo "clock-report: the flow lists no $$corner libraries"; exit 1; }; \
		CLOCK_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_LIBS="$$libs" CLOCK_SPEF=$(CLOCK_SPEF) \
		CLOCK_SDC=flow/constraints/intra_pred_func.sdc CLOCK_OUT=$(CHECK_DIR)/clock_$$corner.txt \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
			$(call layout_script,scripts/clock_report.tcl) > $(CHECK_DIR)/clock_$$corner.log 2>&1 \
			|| { tail -5 $(CHECK_DIR)/clock_$$corner.log; exit 1; }; \
		cat $(CHECK_DIR)/clock_$$corner.txt >> $(CHECK_DIR)/clock_report.txt; \
	done
	cat $(CHECK_DIR)/clock_report.txt

# Cell density and congestion by floorplan region, and the congestion map
regions:
	@test -f $(REGION_DEF) || { echo "regions: no placed layout $(REGION_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/congestion.jpg $(CHECK_DIR)/congestion.png
	REGION_DEF=$(REGION_DEF) REGION_OUT=$(CHECK_DIR)/region_density.txt REGION_IMAGE=$(CHECK_DIR)/congestion.jpg \
	FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/region_density.tcl \
		> $(CHECK_DIR)/region_density.log 2>&1 || { tail -5 $(CHECK_DIR)/region_density.log; exit 1; }
	@test -s $(CHECK_DIR)/congestion.jpg || { echo "regions: no congestion image written"; exit 1; }
	magick $(CHECK_DIR)/congestion.jpg -resize 1600x $(CHECK_DIR)/congestion.png
	cat $(CHECK_DIR)/region_density.txt

# Static IR drop at the sensor's supply pins, from sign-off's whole run
ir-sensor:
	python3 scripts/ir_sensor.py --dir $(IR_DIR) --def $(IR_DEF) --lef views/volt_temp_sensor.lef --limit $(IR_LIMIT_PCT)

ir-sensor-fault:
	@mkdir -p $(CHECK_DIR)
	rm -rf $(CHECK_DIR)/ir_fault
	python3 scripts/ir_sensor.py --dir $(IR_DIR) --def $(IR_DEF) --lef views/volt_temp_sensor.lef \
		--fault-copy $(CHECK_DIR)/ir_fault --fault-mv 30
	python3 scripts/ir_sensor.py --dir $(CHECK_DIR)/ir_fault --def $(IR_DEF) --lef views/volt_temp_sensor.lef \
		--limit $(IR_LIMIT_PCT) > $(CHECK_DIR)/ir_fault.log 2>&1; \
	cat $(CHECK_DIR)/ir_fault.log; \
	grep -q '^CHECK ir_sensor FAIL VDD ' $(CHECK_DIR)/ir_fault.log \
		|| { echo "ir-sensor did not judge the sensor pins 30 mV out as a failure"; exit 1; }

# Units in their regions, on the placed and on the routed layout
REGION_PLACED_DB ?= $(BUILD)/place/3_place.odb
REGION_ROUTED_DB ?= $(LAYOUT_DB)
REGION_FLOORPLAN_DB ?= $(BUILD)/floorplan/2_floorplan.odb

.PHONY: check-regions check-regions-fault

check-regions check-regions-fault: FLOW_THREADS = $(CHECK_THREADS)

check-regions:
	@mkdir -p $(CHECK_DIR)
	@status=0; for stage in placed routed; do \
		db=$$( [ $$stage = placed ] && echo $(REGION_PLACED_DB) || echo $(REGION_ROUTED_DB) ); \
		test -f $$db || { echo "check-regions: no $$stage layout $$db"; status=1; continue; }; \
		LAYOUT_DB=$$db REGION_TABLE=$(CHECK_DIR)/regions_$$stage.txt \
			$(call layout_script,scripts/check_regions.tcl) > $(CHECK_DIR)/regions_$$stage.log 2>&1 || status=1; \
		grep '^CHECK ' $(CHECK_DIR)/regions_$$stage.log | sed "s/^/$$stage: /"; \
		grep -q '^check_regions: 0 failed' $(CHECK_DIR)/regions_$$stage.log || status=1; \
	done; exit $$status

# The same floorplan placed without its fences must fail the check
check-regions-fault:
	@test -f $(REGION_FLOORPLAN_DB) || { echo "check-regions-fault: no floorplan $(REGION_FLOORPLAN_DB)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	FAULT_IN=$(REGION_FLOORPLAN_DB) FAULT_OUT=$(CHECK_DIR)/no_regions.odb \
		$(call layout_script,scripts/region_fault.tcl) > $(CHECK_DIR)/no_regions_place.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/no_regions_place.log; exit 1; }
	@LAYOUT_DB=$(CHECK_DIR)/no_regions.odb $(call layout_script,scripts/check_regions.tcl) \
		> $(CHECK_DIR)/no_regions.log 2>&1; status=$$?; \
	grep '^CHECK .* FAIL ' $(CHECK_DIR)/no_regions.log | sed 's/^/fault: /'; \
	rm -f $(CHECK_DIR)/no_regions.odb; \
	if [ $$status -eq 0 ]; then echo "check-regions-fault: the layout without fences passed"; exit 1; fi; \
	grep -q '^check_regions: [1-9][0-9]* failed' $(CHECK_DIR)/no_regions.log \
		|| { echo "check-regions-fault: the check did not run to its end"; exit 1; }
	@sed -e '0,/{90.0 46.0 119.0 90.9}/s//{80.0 46.0 119.0 90.9}/' flow/region_plan.tcl > $(CHECK_DIR)/overlapping_plan.tcl
	@! cmp -s flow/region_plan.tcl $(CHECK_DIR)/overlapping_plan.tcl || { echo "check-regions-fault: no lane box to widen"; exit 1; }
	@LAYOUT_DB=$(REGION_PLACED_DB) REGION_PLAN=$(CHECK_DIR)/overlapping_plan.tcl $(call layout_script,scripts/check_regions.tcl) \
		> $(CHECK_DIR)/overlapping_plan.log 2>&1; \
	grep '^CHECK regions_disjoint FAIL' $(CHECK_DIR)/overlapping_plan.log | sed 's/^/fault: /' \
		|| { echo "check-regions-fault: a plan with overlapping boxes passed"; exit 1; }
