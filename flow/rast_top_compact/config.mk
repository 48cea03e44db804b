COMPACT_REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

include $(COMPACT_REPO_DIR)/flow/rast_top/config.mk

# the compact derivative: release 1.2's function with half-width queue memories, its own netlist and memory
# derates, release 1.2's slice
export SYNTH_NETLIST_FILES = $(COMPACT_REPO_DIR)/build/compact/top/synth/rast_top.v
export SDC_FILE = $(COMPACT_REPO_DIR)/constraints/rast_top_compact.func.sdc
SLICE_VIEWS = $(COMPACT_REPO_DIR)/build/slice/views
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(SLICE_VIEWS)/rast_slice.lef

# outline: 126 steps of 2.16 um of core height, the width from the depth columns, the front end and the slice array
export DIE_AREA = 0 0 641.358 276.48
export CORE_AREA = 2.16 2.16 639.198 274.32
export MACRO_PLACEMENT_TCL = $(COMPACT_REPO_DIR)/flow/rast_top_compact/floorplan.tcl

# the ECO's hold margins by class as the grade's, whose final parasitics the derivative also takes from OpenROAD
export CLOCK_HOLD_UNCERTAINTY = 8
export ECO_MACRO_HOLD_MARGIN = 8
export ECO_SKEW_ROUNDS = 2

# the top's own chain inputs keep their port buffers once stitched (run 046b lost scan_in[44]'s)
export KEEP_SCAN_PORT_BUFFERS = scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_in[36] scan_in[37] scan_in[38] \
                                scan_in[39] scan_in[40] scan_in[41] scan_in[42] scan_in[43] scan_in[44]
# the kit's slew limit on the delay cells that hold repair puts on the queues' shared inputs, and their buffer (run 046b)
export ECO_DELAY_CELL_SLEW = 320
export ECO_SLEW_BUFFER = BUFx2_ASAP7_75t_L
