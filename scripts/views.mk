# Hand-off views of the routed block, and the checks of its abstract and timing model

ifndef layout_script
include tools/tools.mk
endif

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FUNC_SDC ?= flow/constraints/intra_pred_func.sdc
SHIFT_SDC = flow/constraints/intra_pred_shift.sdc
VIEWS_THREADS ?= 4

VIEWS = $(BUILD)/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_CHECK = $(VIEWS)/check
FINAL = $(BUILD)/final
VIEWS_CORNERS = ss tt ff
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: views check-abstract check-abstract-fault check-pin-map check-pin-map-fault check-model check-model-fault

views check-abstract check-abstract-fault check-pin-map check-pin-map-fault check-model check-model-fault: FLOW_THREADS = $(VIEWS_THREADS)

# Libraries of a corner
# The cells of all three Vt flavours in the flow's order, the memories' single
# view, and the sensor's view of that corner.
NLDM = $(PLATFORM_DIR)/lib/NLDM
upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
CELL_LIBS = AO:211120.lib.gz INVBUF:220122.lib.gz OA:211120.lib.gz SEQ:220123.lib SIMPLE:211120.lib.gz
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach lib,$(CELL_LIBS),\
	$(NLDM)/asap7sc7p5t_$(word 1,$(subst :, ,$(lib)))_$(vt)_$(call upper,$(1))_nldm_$(word 2,$(subst :, ,$(lib))))) \
	$(foreach macro,fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32,$(NLDM)/$(macro).lib) \
	$(abspath views/volt_temp_sensor_$(1).lib)

# A session never sees the flow's SCAN_FREE, so the SDCs hold scan off as sign-off has it.
session = env -u SCAN_FREE

SENSOR_VIEWS = views/volt_temp_sensor.lef $(foreach corner,$(VIEWS_CORNERS),views/volt_temp_sensor_$(corner).lib) \
	tb/models/volt_temp_sensor.sv tb/sensor_env_pkg.sv
VIEWS_SCRIPTS = scripts/views.mk $(wildcard scripts/views/*.py scripts/views/*.tcl) scripts/clock_report.tcl
VIEWS_INPUTS = $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(FINAL)/6_final.spef $(FUNC_SDC) $(SHIFT_SDC) \
	$(SENSOR_VIEWS) $(VIEWS_SCRIPTS) tools/tools.mk
VIEWS_FILES = intra_pred.gds intra_pred.v intra_pred_pwr.v intra_pred.spef intra_pred_func.sdc intra_pred_shift.sdc \
	intra_pred.lef $(foreach corner,$(VIEWS_CORNERS),intra_pred_$(corner).lib) \
	$(notdir $(SENSOR_VIEWS))

# Views
# They come from the final stage alone, which must have run: no rule here
# rebuilds the layout.
$(VIEWS)/inputs.sha: FORCE
	@for file in $(FINAL)/6_final.odb $(FINAL)/6_final.gds $(FINAL)/6_final.spef; do \
		test -f $$file || { echo "views: no $$file, so the final stage has not run"; exit 1; }; done
	$(call stamp,$(LAYOUT_VERSION),$(VIEWS_INPUTS))

$(VIEWS)/base.done: $(VIEWS)/inputs.sha
	rm -rf $(VIEWS_WORK) $(VIEWS)/logs $(VIEWS)/reports $(VIEWS_CHECK) $(addprefix $(VIEWS)/,$(VIEWS_FILES)) \
		$(VIEWS)/MANIFEST $@
	mkdir -p $(VIEWS_WORK) $(VIEWS)/logs $(VIEWS)/reports
	@for lib in $(sort $(foreach corner,$(VIEWS_CORNERS),$(call corner_libs,$(corner)))); do \
		test -f $$lib || { echo "views: no library $$lib"; exit 1; }; done
# Layout, parasitics and the sensor as the block uses it
	cp $(FINAL)/6_final.gds $(VIEWS)/intra_pred.gds
	cp $(FINAL)/6_final.spef $(VIEWS)/intra_pred.spef
	cp $(SENSOR_VIEWS) $(VIEWS)/
# Netlists and abstract
	VIEWS_DB=$(abspath $(FINAL)/6_final.odb) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
		$(call layout_script,scripts/views/export.tcl) > $(VIEWS)/logs/export.log 2>&1 \
		|| { tail -5 $(VIEWS)/logs/export.log; exit 1; }
	mv $(VIEWS_WORK)/intra_pred.v $(VIEWS_WORK)/intra_pred_pwr.v $(VIEWS)/
	python3 scripts/views/abstract_edit.py --closed $(VIEWS_WORK)/abstract_closed.lef \
		--shapes $(VIEWS_WORK)/abstract_shapes.lef --grid $(VIEWS_WORK)/m7_tracks.txt --tech $(TECH_LEF) \
		--out $(VIEWS)/intra_pred.lef
	rm $(VIEWS_WORK)/abstract_shapes.lef
# Constraints of each mode as signed off, at the slow corner
	for mode in func shift; do \
		$(session) VIEWS_WRITE=sdc VIEWS_DB=$(abspath $(FINAL)/6_final.odb) VIEWS_SPEF=$(abspath $(FINAL)/6_final.spef) \
			VIEWS_LIBS="$(call corner_libs,ss)" VIEWS_SDC=$(abspath flow/constraints)/intra_pred_$$mode.sdc \
			VIEWS_OUT=$(abspath $(VIEWS))/intra_pred_$$mode.sdc \
			$(call layout_script,scripts/views/timing_view.tcl) > $(VIEWS)/logs/sdc_$$mode.log 2>&1 \
			|| { tail -5 $(VIEWS)/logs/sdc_$$mode.log; exit 1; }; \
	done
	python3 scripts/views/model_sdc.py $(FUNC_SDC) $(VIEWS_WORK)/model_func.sdc
	touch $@

# Boundary models, one session a corner
$(VIEWS)/intra_pred_%.lib: $(VIEWS)/base.done
	$(session) VIEWS_WRITE=model VIEWS_DB=$(abspath $(FINAL)/6_final.odb) VIEWS_SPEF=$(abspath $(FINAL)/6_final.spef) \
		VIEWS_LIBS="$(call corner_libs,$*)" VIEWS_SDC=$(abspath $(VIEWS_WORK))/model_func.sdc \
		VIEWS_LIBRARY=intra_pred_$* VIEWS_OUT=$(abspath $(VIEWS_WORK))/intra_pred_$*.lib \
		$(call layout_script,scripts/views/timing_view.tcl) > $(VIEWS)/logs/model_$*.log 2>&1 \
		|| { tail -5 $(VIEWS)/logs/model_$*.log; exit 1; }
	python3 scripts/views/model_edit.py --raw $(VIEWS_WORK)/intra_pred_$*.lib --sdc $(VIEWS_WORK)/model_func.sdc \
		--corner $(call upper,$*) --out $@

# Clock insertion delay at each corner
# It counts from the block's clock pins, so the SDC is the model's, without the
# driving cell at the ports.
$(VIEWS)/reports/clocks_%.txt: $(VIEWS)/base.done
	$(session) CLOCK_DB=$(abspath $(FINAL)/6_final.odb) CLOCK_SPEF=$(abspath $(FINAL)/6_final.spef) \
		CLOCK_CORNER=$(call upper,$*) CLOCK_LIBS="$(call corner_libs,$*)" CLOCK_SDC=$(abspath $(VIEWS_WORK))/model_func.sdc \
		CLOCK_OUT=$(abspath $@) $(call layout_script,scripts/clock_report.tcl) > $(VIEWS)/logs/clocks_$*.log 2>&1 \
		|| { tail -5 $(VIEWS)/logs/clocks_$*.log; exit 1; }

$(VIEWS)/MANIFEST: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/intra_pred_$(corner).lib $(VIEWS)/reports/clocks_$(corner).txt)
	cd $(VIEWS) && sha256sum $(VIEWS_FILES) > MANIFEST.new && mv MANIFEST.new MANIFEST
	@for file in intra_pred.lef $(foreach corner,$(VIEWS_CORNERS),intra_pred_$(corner).lib); do \
		cmp -s $(VIEWS)/$$file views/$$file || echo "views: views/$$file differs from the one just built"; done

views: $(VIEWS)/MANIFEST
	@grep -h -v '^#' $(VIEWS)/reports/clocks_*.txt | grep -v '^corner' || true

# Abstract check
# The own check of the LEF, then a routing trial of a chip net over the block on
# a reserved track. The log must hold all five CHECK lines, so that a crash
# part-way fails too.
abstract_check = python3 scripts/views/check_abstract.py --tech $(TECH_LEF) --def $(FINAL)/6_final.def \
	--netlist $(VIEWS)/intra_pred_pwr.v --lef
route_trial = TRIAL_LEF=$(abspath $(1)) TRIAL_WORK=$(abspath $(VIEWS_CHECK))/$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call layout_script,scripts/views/route_trial.tcl)

check-abstract: $(VIEWS)/MANIFEST
	@mkdir -p $(VIEWS_CHECK)
	@$(abstract_check) $(VIEWS)/intra_pred.lef > $(VIEWS_CHECK)/abstract.log 2>&1; \
	$(call route_trial,$(VIEWS)/intra_pred.lef,trial) > $(VIEWS_CHECK)/trial.log 2>&1; \
	grep -h '^CHECK ' $(VIEWS_CHECK)/abstract.log $(VIEWS_CHECK)/trial.log; \
	test `grep -h -c '^CHECK .* PASS ' $(VIEWS_CHECK)/abstract.log` -eq 4 \
		&& test `grep -c '^CHECK route_trial PASS ' $(VIEWS_CHECK)/trial.log` -eq 1

check-abstract-fault: $(VIEWS)/MANIFEST
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/views/break_view.py abstract $(VIEWS)/intra_pred.lef $(VIEWS_CHECK)/m7_closed.lef
	@if $(abstract_check) $(VIEWS_CHECK)/m7_closed.lef > $(VIEWS_CHECK)/abstract_fault.log 2>&1; then \
		echo "check-abstract passed an abstract with the whole of M7 obstructed"; exit 1; fi; \
	grep '^CHECK m7_reserved FAIL .*overlaps reserved M7 track' $(VIEWS_CHECK)/abstract_fault.log \
		|| { echo "check-abstract failed the closed M7 for another reason"; cat $(VIEWS_CHECK)/abstract_fault.log; exit 1; }
	@$(call route_trial,$(VIEWS_CHECK)/m7_closed.lef,trial_fault) > $(VIEWS_CHECK)/trial_fault.log 2>&1; \
	grep '^CHECK route_trial FAIL .* spans x' $(VIEWS_CHECK)/trial_fault.log \
		|| { echo "the routing trial did not detour on the closed M7"; tail -5 $(VIEWS_CHECK)/trial_fault.log; exit 1; }

# Model check
# Each corner's flat timing is probed once, the model in a wrapper of the same
# ports, and the two are compared port by port.
$(VIEWS_CHECK)/flat_%.tsv: $(VIEWS)/MANIFEST
	@mkdir -p $(VIEWS_CHECK)
	$(session) PROBE_SIDE=flat PROBE_LIBS="$(call corner_libs,$*)" PROBE_OUT=$(abspath $@).new \
		PROBE_DB=$(abspath $(FINAL)/6_final.odb) PROBE_SPEF=$(abspath $(FINAL)/6_final.spef) \
		PROBE_SDC=$(abspath $(VIEWS_WORK))/model_func.sdc \
		$(call layout_script,scripts/views/probe.tcl) > $(VIEWS_CHECK)/flat_$*.log 2>&1 \
		|| { tail -5 $(VIEWS_CHECK)/flat_$*.log; exit 1; }
	mv $@.new $@

model_probe = PROBE_SIDE=model PROBE_LIBS=$(abspath $(1)) PROBE_OUT=$(abspath $(2)) \
	PROBE_PORTS=$(abspath $(VIEWS_CHECK))/flat_$(3).tsv PROBE_NETLIST=$(abspath $(VIEWS))/intra_pred.v \
	$(call layout_script,scripts/views/probe.tcl) > $(2:.tsv=.log) 2>&1 || { tail -5 $(2:.tsv=.log); exit 1; }

model_compare = python3 scripts/views/compare_model.py --flat $(VIEWS_CHECK)/flat_$(3).tsv --model $(2) \
	--lib $(1) --corner $(3) --table $(2:.tsv=.txt)

# Pin map check
# The rebuilt abstract must keep the frozen outline and every signal pin of
# release 1.0, since chip integration placed the block from that abstract.
pin_map_check = python3 scripts/views/check_pin_map.py --map flow/pin_map.tcl --die "252.72 168.48"

check-pin-map: $(VIEWS)/MANIFEST
	$(pin_map_check) $(VIEWS)/intra_pred.lef

check-pin-map-fault: $(VIEWS)/MANIFEST
	@mkdir -p $(VIEWS_CHECK)
	python3 scripts/views/break_view.py pin $(VIEWS)/intra_pred.lef $(VIEWS_CHECK)/pin_moved.lef
	@if $(pin_map_check) $(VIEWS_CHECK)/pin_moved.lef > $(VIEWS_CHECK)/pin_map_fault.log 2>&1; then \
		echo "check-pin-map passed an abstract with a moved pin"; exit 1; fi; \
	grep '^CHECK pin_map FAIL .*1 moved' $(VIEWS_CHECK)/pin_map_fault.log \
		|| { echo "check-pin-map failed the moved pin for another reason"; cat $(VIEWS_CHECK)/pin_map_fault.log; exit 1; }

check-model: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/flat_$(corner).tsv)
	@rm -f $(VIEWS_CHECK)/model.log
	@$(foreach corner,$(VIEWS_CORNERS),\
	$(call model_probe,$(VIEWS)/intra_pred_$(corner).lib,$(VIEWS_CHECK)/model_$(corner).tsv,$(corner)); \
	$(call model_compare,$(VIEWS)/intra_pred_$(corner).lib,$(VIEWS_CHECK)/model_$(corner).tsv,$(corner)) \
		>> $(VIEWS_CHECK)/model.log 2>&1;) \
	cat $(VIEWS_CHECK)/model.log; \
	test `grep -c '^CHECK model_.* PASS ' $(VIEWS_CHECK)/model.log` -eq $(words $(VIEWS_CORNERS))

# One setup arc of the slow view 10 ps later, which the check must see at that port
FAULT_PIN = desc_valid

check-model-fault: $(VIEWS_CHECK)/flat_ss.tsv
	python3 scripts/views/break_view.py model $(VIEWS)/intra_pred_ss.lib $(VIEWS_CHECK)/fault_ss.lib $(FAULT_PIN) 10
	@$(call model_probe,$(VIEWS_CHECK)/fault_ss.lib,$(VIEWS_CHECK)/fault_ss.tsv,ss)
	@if $(call model_compare,$(VIEWS_CHECK)/fault_ss.lib,$(VIEWS_CHECK)/fault_ss.tsv,ss) \
		> $(VIEWS_CHECK)/model_fault.log 2>&1; then \
		echo "check-model passed a view with the setup arc of $(FAULT_PIN) moved"; exit 1; fi; \
	grep '^CHECK model_ss FAIL .*$(FAULT_PIN) setup' $(VIEWS_CHECK)/model_fault.log \
		|| { echo "check-model failed the moved arc for another reason"; cat $(VIEWS_CHECK)/model_fault.log; exit 1; }

FORCE:
