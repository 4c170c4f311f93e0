# Layout flow settings for kumquat_bsel

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export DESIGN_NAME = kumquat_bsel
export DESIGN_NICKNAME = kumquat_bsel
export PLATFORM = asap7

# Libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow and fast corners, so that hold is repaired at FF too
# The SRAMs have a typical view only, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                        $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SDC_SCAN_ENABLE_FREE = 1

# Floorplan
# The outline is the uplink floorplan's, sized at RTL freeze for 54 % of the frozen netlist, and stays
# fixed when the cell area changes.
export DIE_WIDTH = 105.948
export DIE_HEIGHT = 370.818
export CORE_TARGET_UTILIZATION = 0.54
export DIE_ASPECT_RATIO = 3.5
export CORE_SIDE_SPACE = 1.08
export CORE_END_SPACE = 1.08

# Keep 16 um for the result pins between the buffer band and the correlation memories
export CORE_LEAST_HEIGHT = 355

# Die and core as the core size step wrote them, then pins
# A grade with a build folder of its own names the file in FLOORPLAN_MK.
FLOORPLAN_MK ?= $(PROJECT_ROOT)/build/flow/floorplan.mk
include $(FLOORPLAN_MK)
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/post_floorplan.tcl
export FLOOR_CHAIN_PIN_LOW = 1.0
export FLOOR_CHAIN_PIN_HIGH = 74.0
export FLOOR_RESULT_PIN_GAP = 3.0
export FLOOR_SOUTH_PIN_PITCH = 1.08
export FLOOR_CLOCK_PIN_GAP = 4.32

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export FLOOR_BUFFER_BOTTOM = 80.0
export FLOOR_BUFFER_TOP = 255.0
export FLOOR_EGRESS_MACRO_HEIGHT = 84.0
export FLOOR_EGRESS_CHANNEL = 30.0
export FLOOR_MACRO_HALO_X = 2.0

# Reach halfway across the gap between stacked buffers, so that no row or tap is left under its blockage
export FLOOR_MACRO_HALO_Y = 3.5
export MACRO_PLACE_HALO = $(FLOOR_MACRO_HALO_X) $(FLOOR_MACRO_HALO_Y)
export MACRO_ROWS_HALO_X = $(FLOOR_MACRO_HALO_X)
export MACRO_ROWS_HALO_Y = $(FLOOR_MACRO_HALO_Y)

# Taps
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export TAP_DISTANCE = 20

# Power grid
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 2.0
export PDN_M6_WIDTH = 0.288
export PDN_M6_SPACING = 0.096
export PDN_M6_PITCH = 5.4
export PDN_M6_OFFSET = 2.0
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.544
export PDN_M7_PITCH = 10.8
export PDN_M7_OFFSET = 4.0
export PDN_MACRO_M5_PITCH = 2.16

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/post_detail_place.tcl

# Clock tree
-include $(PROJECT_ROOT)/flow/cts.mk

# Timing repair
# The clock tree, global route and ECO steps repair setup first, then hold
# with delay cells alone. Each hold margin covers what hold slack loses from
# that step to sign-off. Port paths count from the register nearest the mean
# clock arrival at FF, as sign-off's do. Outputs are aimed 17 ps beyond the
# others, because the four-copy strip times them from that register's late
# arrival without the common clock path that the router credits. Inputs have
# margins of their own, since they lose more on the way.
export REPAIR_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_MARGIN_PORTS = 17
export HOLD_INPUT_EXTRACTION_LOSS = 6
export HOLD_MARGIN_CTS = 3
export HOLD_MARGIN_INPUTS_CTS = 19
export HOLD_MARGIN_GLOBAL_ROUTE = 1
export HOLD_MARGIN_INPUTS_GLOBAL_ROUTE = 14
export HOLD_MARGIN_ECO = 3
export HOLD_MARGIN_INPUTS_ECO = 14

# Hold trim at the ECO, in ps of hold slack beyond the uncertainty
export HOLD_TRIM_MARGIN = 5
export HOLD_TRIM_MARGIN_INPUTS = 14
export HOLD_TRIM_MARGIN_OUTPUTS = 17

# Setup margins of the clock tree and global route repairs, in ps at SS
export SETUP_MARGIN_CTS = 12
export SETUP_MARGIN_GLOBAL_ROUTE = 12

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Global route
# The stock global route stops on any overflow that its extra iterations leave.
# Its repair is done in the hook instead, with hold apart from setup.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/route_post_global.tcl

# Leakage recovery at the ECO
# Most that the router read setup better than sign-off at an endpoint, in ps
export VT_RECOVER_SIGNOFF_LOSS = 3
