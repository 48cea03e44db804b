include $(PROJECT_DIR)/flow/rast_slice/config.mk

# the 1.50 GHz grade: its own netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/1g50/slice/synth/rast_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rast_slice_1g50.func.sdc

# release 1.2's core (die 97.956 x 73.98 um less the 1.08 um margin on each side)
export SLICE_CORE_SIZE = 95.796 71.82
