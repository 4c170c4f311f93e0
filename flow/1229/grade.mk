# Make settings of the 1,228.8 MHz grade, read by the Makefile when GRADE=1229
# Same top, RTL, bench, model, floorplan and pins as the released grade; its own
# design file, constraints, flow settings, sign-off configuration and build folder.

BUILD_DIR := $(PROJECT_ROOT)/build/1229
FUNC_SDC := constraints/1229/func.sdc
SHIFT_SDC := constraints/1229/shift.sdc
FLOW_CONFIG := $(PROJECT_ROOT)/flow/1229/config.mk
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME)_1229.toml

# The own checks read the grade's constraints and period from these
export CONSTRAINTS_DIR := $(PROJECT_ROOT)/constraints/1229
export HARNESS_PERIOD_PS := 813.8
export XCHECK_PERIOD_NS := 0.8138

# The grade's scan outputs are driven from registers, as the released grade's
# are after its ECO, so its own checks run from the check root that the ECO's
# checks use, on the grade's final layout.
CHECK_ROOT := $(PROJECT_ROOT)/build/eco/tree
CHECKED_LAYOUT := grade-layout

# Deliberate faults that name the grade's own files and nets
VIEWS_DEF_CASE := tests/cases/views/other_grade_def.sed
HARNESS_FEED_THROUGH_CASE := tests/cases/harness/scan_out_gate_feed_through.v.sed
