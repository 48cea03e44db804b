GRADE_REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(GRADE_REPO_DIR)/flow/rast_top/config.mk

# the 1.50 GHz grade: its own netlist, constraints and slices
export SYNTH_NETLIST_FILES = $(GRADE_REPO_DIR)/build/1g50/top/synth/rast_top.v
export SDC_FILE = $(GRADE_REPO_DIR)/constraints/rast_top_1g50.func.sdc
SLICE_VIEWS = $(GRADE_REPO_DIR)/build/1g50/slice/views
export CLOCK_SETUP_UNCERTAINTY = 20

# pins exactly where release 1.2 has them, placed with the floorplan, so the pin placer has none left to place
export FOOTPRINT_TCL = $(GRADE_REPO_DIR)/flow/rast_top_1g50/pins.tcl
export PIN_LIST = $(GRADE_REPO_DIR)/flow/rast_top_1g50/pins_release_1.2.txt

# ECO hold margins by class, from the flow's and sign-off's readings of the grade's routed top
export CLOCK_HOLD_UNCERTAINTY = 8
export ECO_MACRO_HOLD_MARGIN = 8
# a second skew buffer where one leaves a register short (run 042d)
export ECO_SKEW_ROUNDS = 2
