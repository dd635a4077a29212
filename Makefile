# Build of intra_pred from the RTL to a placed layout

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BUILD ?= build
RTL_LIST ?= rtl/files.f
FUNC_SDC = flow/constraints/intra_pred_func.sdc
CONFIG = flow/config.mk

# Equivalence is proved on the routed netlist of the final report
NETLIST = $(BUILD)/final/6_final.v

include tools/tools.mk
include tools/equivalence.mk

PROJECT := $(CURDIR)
BUILD_DIR := $(abspath $(BUILD))
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

.PHONY: all synth floorplan place cts grt route eco final picture picture-final early check-floorplan check-floorplan-fault regions bench \
	check-scan check-fi-loop check-reset-x check-clock-gating check-final own-checks lead-sweep signoff ci ci-function ci-flow ci-rtl-checks ci-layout \
	ci-own ci-early ci-views ci-equivalence signoff-run view-checks sizing clean FORCE
all: place

# Content stamps
# A stage runs again only when the sum of its inputs changes, not their dates.
# The stamp is rewritten only then, so make sees a new date exactly in that case.
# Once the layout is built, steps that run side by side set STAGES_DONE, so that
# none of them sums the stages' inputs again while another reads the results.
RESTAMP = $(if $(STAGES_DONE),,FORCE)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(2); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Hand-off views and their checks
include scripts/views.mk

# Power density map of a routed layout under the workload
include scripts/hotspot.mk

# The stock flow, one folder a stage
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/$(CONFIG) \
	FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
	BUILD_DIR=$(BUILD_DIR) FLOW_DIR=$(PROJECT)/flow/ \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*' \
	RESULTS_DIR=$(BUILD_DIR)/$(1) LOG_DIR=$(BUILD_DIR)/$(1)/logs \
	REPORTS_DIR=$(BUILD_DIR)/$(1)/reports OBJECTS_DIR=$(BUILD_DIR)/$(1)/objects

# Synthesis
RTL_FILES = $(shell sed -e 's/\#.*//' $(RTL_LIST) 2>/dev/null)
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk views/volt_temp_sensor_ss.lib

$(BUILD)/synth/inputs.sha: $(RESTAMP)
	$(call stamp,$(SYNTH_VERSION),$(SYNTH_INPUTS))

$(BUILD)/synth/intra_pred.v: $(BUILD)/synth/inputs.sha
	@test -f $(RTL_LIST) || { echo "synth: no file list $(RTL_LIST)"; exit 1; }
	mkdir -p $(BUILD)/synth/reports
	rm -rf $(BUILD)/synth/stages
	$(call synth_run,$(RTL_LIST),$(FUNC_SDC),$@.tmp,$(BUILD)/synth/reports) > $(BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	mv $@.tmp $@
	@grep -h 'FLOW-040' $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth/intra_pred.v

# Floorplan, macros, taps and power grid
FLOORPLAN_INPUTS = $(BUILD)/synth/intra_pred.v $(FUNC_SDC) $(CONFIG) flow/floorplan.tcl flow/scan_swap.tcl \
	flow/regions.tcl flow/region_plan.tcl flow/region_members.tcl flow/units.tcl flow/fences_lift.tcl \
	flow/pdn.tcl flow/rc.tcl views/volt_temp_sensor.lef views/volt_temp_sensor_ss.lib \
	views/volt_temp_sensor_ff.lib tools/tools.mk

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/intra_pred.v $(RESTAMP)
	$(call stamp,$(LAYOUT_VERSION),$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/2_floorplan.odb: $(BUILD)/floorplan/inputs.sha
	rm -rf $(BUILD)/floorplan/logs $(BUILD)/floorplan/reports $(BUILD)/floorplan/*.odb
	cp $(BUILD)/synth/intra_pred.v $(BUILD)/floorplan/1_2_yosys.v
	cp $(FUNC_SDC) $(BUILD)/floorplan/1_2_yosys.sdc
	$(call orfs,floorplan) do-1_synth do-floorplan

floorplan: $(BUILD)/floorplan/2_floorplan.odb

# Placement: global placement with the scan chains stitched, detailed placement,
# then setup repair on the placed wires; the placed database is the repaired one
PLACE_INPUTS = $(BUILD)/floorplan/inputs.sha $(CONFIG) flow/scan_stitch.tcl flow/pins.tcl flow/pin_map.tcl flow/port_buffers.tcl \
	flow/rc.tcl tools/tools.mk

$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/2_floorplan.odb $(RESTAMP)
	$(call stamp,$(LAYOUT_VERSION),$(PLACE_INPUTS))

$(BUILD)/place/intra_pred.def: $(BUILD)/place/inputs.sha
	rm -rf $(BUILD)/place/logs $(BUILD)/place/reports $(BUILD)/place/*.odb
	mkdir -p $(BUILD)/place
	cp $(BUILD)/floorplan/2_floorplan.odb $(BUILD)/floorplan/2_floorplan.sdc $(BUILD)/place/
	$(call orfs,place) do-place do-3_6_place_repair_timing
	cp $(BUILD)/place/3_6_place_repair_timing.odb $(BUILD)/place/3_place.odb
	printf 'read_db %s\nwrite_def %s\n' $(BUILD_DIR)/place/3_place.odb $(BUILD_DIR)/place/intra_pred.def.tmp \
		> $(BUILD)/place/write_def.tcl
	$(call layout_script,$(BUILD)/place/write_def.tcl) > $(BUILD)/place/logs/write_def.log 2>&1
	mv $(BUILD)/place/intra_pred.def.tmp $@

place: $(BUILD)/place/intra_pred.def

# Clock tree, with timing repair on the built tree
CTS_INPUTS = $(BUILD)/place/inputs.sha $(CONFIG) flow/cts_post.tcl $(FUNC_SDC) tools/tools.mk

$(BUILD)/cts/inputs.sha: $(BUILD)/place/intra_pred.def $(RESTAMP)
	$(call stamp,$(LAYOUT_VERSION),$(CTS_INPUTS))

$(BUILD)/cts/4_cts.odb: $(BUILD)/cts/inputs.sha
	rm -rf $(BUILD)/cts/logs $(BUILD)/cts/reports $(BUILD)/cts/*.odb
	cp $(BUILD)/place/3_place.odb $(BUILD)/place/3_place.sdc $(BUILD)/cts/
	$(call orfs,cts) do-cts

cts: $(BUILD)/cts/4_cts.odb

# Global route, with repair on its parasitics
GRT_INPUTS = $(BUILD)/cts/inputs.sha $(CONFIG) flow/grt_layers.tcl tools/tools.mk

$(BUILD)/grt/inputs.sha: $(BUILD)/cts/4_cts.odb $(RESTAMP)
	$(call stamp,$(LAYOUT_VERSION),$(GRT_INPUTS))

$(BUILD)/grt/5_1_grt.odb: $(BUILD)/grt/inputs.sha
	rm -rf $(BUILD)/grt/logs $(BUILD)/grt/reports $(BUILD)/grt/*.odb
	cp $(BUILD)/cts/4_cts.odb $(BUILD)/cts/4_cts.sdc $(BUILD)/grt/
	$(call orfs,grt) do-grt

grt: $(BUILD)/grt/5_1_grt.odb

# Detailed route and fill cells
ROUTE_INPUTS = $(BUILD)/grt/inputs.sha $(CONFIG) tools/tools.mk

$(BUILD)/route/inputs.sha: $(BUILD)/grt/5_1_grt.odb $(RESTAMP)
	$(call stamp,$(LAYOUT_VERSION),$(ROUTE_INPUTS))

$(BUILD)/route/5_route.odb: $(BUILD)/route/inputs.sha
	rm -rf $(BUILD)/route/logs $(BUILD)/route/reports $(BUILD)/route/*.odb
	cp $(BUILD)/grt/5_1_grt.odb $(BUILD)/grt/5_1_grt.sdc $(BUILD)/grt/route.guide $(BUILD)/route/
	$(call orfs,route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(BUILD)/route/5_route.odb

# Last repairs on the routed layout, on its extracted wires
# The script writes its database only when the wiring is whole, so a missing
# database is the stage's failure.
# Its settings come from their own file, which no other stage sums.
ECO_CONFIG = flow/eco.mk
include $(ECO_CONFIG)
ECO_INPUTS = $(BUILD)/route/inputs.sha $(CONFIG) $(ECO_CONFIG) tools/eco.tcl tools/tools.mk

$(BUILD)/eco/inputs.sha: $(BUILD)/route/5_route.odb $(RESTAMP)
	$(call stamp,$(LAYOUT_VERSION),$(ECO_INPUTS))

$(BUILD)/eco/5_route.odb: $(BUILD)/eco/inputs.sha
	rm -rf $(BUILD)/eco/logs $(BUILD)/eco/reports $(BUILD)/eco/*.odb
	mkdir -p $(BUILD)/eco/logs
	cp $(BUILD)/route/5_route.odb $(BUILD)/eco/5_route_in.odb
	cp $(BUILD)/route/5_route.sdc $(BUILD)/eco/
	$(call orfs,eco) run RUN_SCRIPT=$(PROJECT)/tools/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@test -f $@ || { tail -20 $(BUILD)/eco/logs/5_4_eco.log; exit 1; }
	@sed -n '/^eco: before/,/^eco: after/p' $(BUILD)/eco/logs/5_4_eco.log | grep -i 'wns\|tns\|worst' || true

eco: $(BUILD)/eco/5_route.odb

# Final report, netlist, DEF and GDS
FINAL_INPUTS = $(BUILD)/eco/inputs.sha $(CONFIG) tools/tools.mk

$(BUILD)/final/inputs.sha: $(BUILD)/eco/5_route.odb $(RESTAMP)
	$(call stamp,$(LAYOUT_VERSION),$(FINAL_INPUTS))

$(BUILD)/final/6_final.gds: $(BUILD)/final/inputs.sha
	rm -rf $(BUILD)/final/logs $(BUILD)/final/reports $(BUILD)/final/*.odb $(BUILD)/final/*.gds
	cp $(BUILD)/eco/5_route.odb $(BUILD)/eco/5_route.sdc $(BUILD)/final/
	$(call orfs,final) do-finish do-gds

final: $(BUILD)/final/6_final.gds

# Synthesized cells by unit, the table of the specification's sizing section
sizing: $(BUILD)/synth/intra_pred.v
	python3 scripts/unit_cells.py $< --report $(BUILD)/synth/reports/cells.rpt

# Pictures of the placed and the final layout
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef) \
	$(PROJECT)/views/volt_temp_sensor.lef

# Macros by store, the sensor's keep-out, every cell coloured by its unit with the
# plan's regions framed, and the pins by edge, with the power straps faint and no
# signal wires
define picture_recipe
	mkdir -p $(@D)/logs
	rm -f $@
	LAYOUT_DB=$(UNIT_DB) UNIT_MAP=$(@D)/unit_map.txt $(call layout_script,scripts/unit_map.tcl) \
		> $(@D)/logs/unit_map.log 2>&1 || { tail -5 $(@D)/logs/unit_map.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/floorplan_picture.py -rd layout_def=$(abspath $<) \
		-rd lefs="$(LEFS)" -rd unit_map=$(abspath $(@D)/unit_map.txt) -rd out=$(abspath $@) > $(@D)/logs/picture.log 2>&1 \
		|| { grep -v '^Warning' $(@D)/logs/picture.log | tail -5; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }
endef

$(BUILD)/place/intra_pred.png: UNIT_DB = $(BUILD)/place/3_place.odb
$(BUILD)/place/intra_pred.png: $(BUILD)/place/intra_pred.def
	$(picture_recipe)

$(BUILD)/final/6_final.def $(BUILD)/final/6_final.v: $(BUILD)/final/6_final.gds ;

$(BUILD)/final/intra_pred.png: UNIT_DB = $(BUILD)/final/6_final.odb
$(BUILD)/final/intra_pred.png: $(BUILD)/final/6_final.def
	$(picture_recipe)

picture: $(BUILD)/place/intra_pred.png
picture-final: $(BUILD)/final/intra_pred.png

# Sign-off's early checks on the placed layout
early: $(BUILD)/place/intra_pred.def
	signoff run signoff/intra_pred.toml --early $(BUILD)/place/intra_pred.def

# Checks of the floorplan on the placed layout
check-floorplan: $(BUILD)/place/intra_pred.def
	FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(BUILD)/place/intra_pred.def CHECK_CONFIG=$(CONFIG) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Cell area by unit and a global route of the placed layout
regions: $(BUILD)/place/intra_pred.def
	REGION_DB=$(BUILD_DIR)/place/3_place.odb REGION_OUT=$(BUILD_DIR)/place/regions.txt \
		$(call layout_script,scripts/region_report.tcl) > $(BUILD)/place/logs/regions.log 2>&1 \
		|| { tail -5 $(BUILD)/place/logs/regions.log; exit 1; }
	cat $(BUILD)/place/regions.txt
	grep GRT-9010 $(BUILD)/place/logs/regions.log || true

# The floorplan check must fail on a placed layout with a line-buffer macro turned,
# and on one whose M4 keep-out stops 0.2 um south of the sensor
check-floorplan-fault: $(BUILD)/place/intra_pred.def
	sed '0,/\(fakeram7_128x64 + [A-Z]* ( [0-9]* [0-9]* )\) F\?N ;/s//\1 W ;/' $< > $(BUILD)/place/turned_macro.def
	! cmp -s $< $(BUILD)/place/turned_macro.def
	if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(BUILD)/place/turned_macro.def CHECK_CONFIG=$(CONFIG) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/place/turned_macro.log 2>&1; \
	then echo "check-floorplan passed a turned macro"; exit 1; \
	else grep -i fail $(BUILD)/place/turned_macro.log | head -3; fi
	awk '/- u_sensor volt_temp_sensor/ { edge = $$(NF - 3) } \
		!moved && /LAYER M4 RECT/ && $$11 == edge { $$11 = edge - 200; moved = 1 } { print }' $< > $(BUILD)/place/open_ring.def
	! cmp -s $< $(BUILD)/place/open_ring.def
	if FLOW_HOME=$(FLOW_HOME) CHECK_DEF=$(BUILD)/place/open_ring.def CHECK_CONFIG=$(CONFIG) \
		openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/place/open_ring.log 2>&1; \
	then echo "check-floorplan passed a keep-out open on M4"; exit 1; \
	else grep -i fail $(BUILD)/place/open_ring.log | head -3; fi

# Testbench and mutants through sign-off
bench:
	signoff run signoff/intra_pred.toml --only lock,design,bench

# Own checks of the final layout that sign-off does not make
# Each runs once on the design and once on a bad copy that it must reject.
FINAL_DB = $(BUILD)/final/6_final.odb
SUB_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD) FLOW_HOME=$(FLOW_HOME)

check-scan: $(BUILD)/final/6_final.gds
	$(SUB_MAKE) -f tests/scan_shift/scan_shift.mk check-scan check-scan-fault SCAN_DB=$(FINAL_DB)

check-fi-loop:
	$(SUB_MAKE) -f tests/filter_loop/filter_loop.mk check-fi-loop check-fi-loop-fault

check-reset-x:
	$(SUB_MAKE) -f tests/reset_x/reset_x.mk check-reset-x check-reset-x-fault BUILD=$(abspath $(BUILD))/reset_x

check-clock-gating:
	$(SUB_MAKE) -f tests/clock_gating/clock_gating.mk check-clock-gating check-clock-gating-fault BUILD=$(abspath $(BUILD))/clock_gating

check-final: $(BUILD)/final/6_final.gds
	$(SUB_MAKE) -k -f scripts/layout_checks.mk check-layout check-layout-fault clock-report check-regions check-regions-fault \
		LAYOUT_DB=$(FINAL_DB) CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(BUILD)/final/6_final.spef

own-checks: check-scan check-fi-loop check-reset-x check-clock-gating check-final

# Descriptor lead sweep of larger blocks: a listed miss, not part of ci or signoff (runs record lead-sweep-1)
lead-sweep:
	$(SUB_MAKE) -f tests/lead_sweep/lead_sweep.mk lead-sweep BUILD=$(abspath $(BUILD))/lead_sweep

# Whole sign-off from a clean checkout: the layout to GDS and its views, our own
# checks beside the sign-off command, then the drop at the sensor from the
# command's own report and the checks of the views
signoff: $(BUILD)/final/6_final.gds
	status=0; \
	$(MAKE) --no-print-directory -j1 views || status=1; \
	$(MAKE) --no-print-directory -j3 --output-sync=target -k STAGES_DONE=1 signoff-run ci-own ci-rtl-checks || status=1; \
	$(SUB_MAKE) -f scripts/layout_checks.mk ir-sensor ir-sensor-fault || status=1; \
	$(MAKE) --no-print-directory -j1 -k view-checks || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/intra_pred.toml $(SIGNOFF_ARGS)

view-checks: views
	$(MAKE) --no-print-directory -j1 -k check-abstract check-abstract-fault check-pin-map check-pin-map-fault check-model check-model-fault

# Continuous integration
# Independent steps run side by side, each tool at its pinned thread count: the
# function checks and the simulations of the RTL beside the flow, then every check
# of the final layout at once. Each step keeps its own output folder, make prints a
# step's log when it ends, and each step prints its own start and end times.
step_time = @echo "ci: $@ $(1) at $$(date +%H:%M:%S)"

ci:
	$(call step_time,starts)
	$(MAKE) --no-print-directory -j3 --output-sync=target ci-function ci-flow ci-rtl-checks
	$(MAKE) --no-print-directory -j6 --output-sync=target -k STAGES_DONE=1 ci-layout ci-own ci-early ci-views ci-equivalence
	$(call step_time,ends)

ci-function:
	$(call step_time,starts)
	signoff run signoff/intra_pred.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function
	$(call step_time,ends)

ci-flow:
	$(call step_time,starts)
	$(MAKE) --no-print-directory -j1 final check-floorplan check-floorplan-fault picture picture-final
	$(call step_time,ends)

ci-rtl-checks:
	$(call step_time,starts)
	$(MAKE) --no-print-directory -j1 -k check-fi-loop check-reset-x check-clock-gating
	$(call step_time,ends)

ci-layout:
	$(call step_time,starts)
	signoff run signoff/intra_pred.toml --only constrained,sdc,macros,grid,routing,slack,electrical,clocks --out $(BUILD)/signoff/ci-layout
	$(call step_time,ends)

ci-own:
	$(call step_time,starts)
	$(MAKE) --no-print-directory -j2 -k check-scan check-final
	$(call step_time,ends)

ci-views:
	$(call step_time,starts)
	$(MAKE) --no-print-directory -j1 view-checks
	$(call step_time,ends)

ci-early:
	$(call step_time,starts)
	signoff run signoff/intra_pred.toml --early $(BUILD)/place/intra_pred.def --out $(BUILD)/signoff/ci-early
	$(call step_time,ends)

ci-equivalence:
	$(call step_time,starts)
	$(MAKE) --no-print-directory -j1 equivalence
	$(call step_time,ends)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/grt $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views $(EQ_DIR)

FORCE:
