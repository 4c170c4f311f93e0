# Layout flow settings of the 1,228.8 MHz grade of kumquat_bsel
# The released grade's settings, floorplan, pins, macros, grid and repair steps
# included, read from flow/config.mk. Only what the grade changes follows: its
# netlist, constraints and build folder, the scan_out registers of the scan
# stitching, and the settings that closing at 813.8 ps needs.

export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOORPLAN_MK = $(PROJECT_ROOT)/build/1229/flow/floorplan.mk
include $(PROJECT_ROOT)/flow/config.mk

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/1229/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_ROOT)/constraints/1229/func.sdc
export REPAIR_SDC_FILE = $(PROJECT_ROOT)/constraints/1229/func.sdc
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints/1229

# Scan: each chain ends in the scan_en gate, a register and the port buffer
export SCAN_OUT_REGISTER = 1

# Placement: the reset synchronizer's first stage at the rst_n pin
# rst_n has 289.8 ps inside the block at this period. Placed by its fanout, its
# register left 100 um of wire on the pin's net, 12.8 fF that the four-copy strip
# drives four times from one port.
export PORT_REGISTERS_AT_PINS = rst_n

# Timing repair
# The router reads a chain input's hold up to 7.03 ps above sign-off's
# extraction here, against 6 ps in the released grade, so the inputs' budgets
# start 8 ps earlier for every repair before the ECO.
export HOLD_INPUT_EXTRACTION_LOSS = 8

# ECO: leakage recovery and closing reports on sign-off's extraction
# The router's own extraction reads the wires' capacitance about 16 % above
# sign-off's. The port budgets count from an east repeater register that shares
# its leaf buffer with most chain_out registers, so the router reads those
# outputs' hold above sign-off. The ECO therefore reads sign-off's extraction
# after routing too, with the inputs at their sign-off budget.
export ECO_SIGNOFF_EXTRACTION = 1
