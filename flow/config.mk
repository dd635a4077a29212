# Layout settings of intra_pred for OpenROAD-flow-scripts
# FLOW_DIR and BUILD_DIR are given by the Makefile at the repository root.

export DESIGN_NAME = intra_pred
export DESIGN_NICKNAME = intra_pred
export PLATFORM = asap7

FLOW_DIR ?= $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_DIR)/build
ASAP7_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
MACROS = fakeram7_128x64 fakeram_32x46 fakeregfile_32x46 fakeram7_256x32

# Netlist and constraints
# The netlist comes from our own synthesis, so the flow starts at the floorplan.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/intra_pred.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/intra_pred_func.sdc
# The functional SDC then leaves scan_en and scan_mode free, so that hold repair
# also covers the shift paths.
export SCAN_FREE = 1

# Libraries and corners
# Synthesis mixes all three Vt flavours, and its flops are mostly RVT.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(ASAP7_LEF)/$(macro).lef) \
                         $(PROJECT_DIR)/views/volt_temp_sensor.lef
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib) \
                         $(PROJECT_DIR)/views/volt_temp_sensor_ss.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib) \
                        $(PROJECT_DIR)/views/volt_temp_sensor_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib) \
                        $(PROJECT_DIR)/views/volt_temp_sensor_ff.lib
# Neither the fake memories nor the sensor have a layout of their own.
export GDS_ALLOW_EMPTY = fake.*|volt_temp_sensor
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/rc.tcl

# Floorplan
# The outline was fixed at RTL freeze from the frozen netlist's routed trial: 15,730
# um2 of cells, 168 of taps and 9,043 of macros need 40,227 um2 of core at 62%. The
# die is the 3:2 rectangle on the 2.16 um grid nearest that from below in
# utilization, 252.72 x 168.48 um, and the core lies 2.16 um inside it.
export DIE_AREA = 0 0 252.72 168.48
export CORE_AREA = 2.16 2.16 250.56 166.32
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
# Rows closer than 3 um to a macro in x are cut, which leaves the narrow channels
# between macro pairs to the router. Short rows there would get no taps.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Unit regions
# The macro placement script also sets one fence a unit. Global and detailed
# placement first have the cells that layout added join a fence, and the fences are
# lifted once the cells are placed. Timing-driven global placement adds no cells,
# since they could join none while it runs. Its routability mode stays off: inside
# fences its routing estimate read 150 times the capacity in the worst 1% and drove
# the density to 0.99 (runs record regions-1).
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/region_members.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/region_members.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/fences_lift.tcl

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/port_buffers.tcl
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The tree builder keeps skew within the limit given here (ps), and timing repair
# runs after it in our own hook, once the constraints have been read again with
# the tree built. SDC_FILE is unset at that point, so the hook takes the path
# under a name of its own.
export CTS_ARGS = -max_skew 25 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export INTRA_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# Global route
# Its capacity by layer is set in a hook of its own, so that only this stage and
# the later ones read it.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_layers.tcl

