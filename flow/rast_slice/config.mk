export DESIGN_NAME = rast_slice
export DESIGN_NICKNAME = rast_slice
export PLATFORM = asap7
export FLOW_DIR = $(PROJECT_DIR)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/slice/synth/rast_slice.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rast_slice.func.sdc

# libraries: LVT base, RVT and SLVT where timing needs them
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# hook variables stay set in every stage
export KEEP_VARS = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/rast_slice/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/rast_slice/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/rast_slice/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/spare_cells.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# spare cells for metal-only changes, fixed before placement: the functions the logic uses most, LVT,
# on a grid in each region of rows that keeps every point within SPARE_DISTANCE (um) of a group
export SPARE_GROUP = INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
                     AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 \
                     AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_DISTANCE = 12

# scan
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = {scan_in[0] scan_out[0] clk} {scan_in[1] scan_out[1] clk} {scan_in[2] scan_out[2] clk} {scan_in[3] scan_out[3] clk}

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export PLACE_DENSITY = 0.68
export TNS_END_PERCENT = 100

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/cts_repair.tcl
export CLOCK_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5

# ECO on the routed database
export ECO_SETUP_MARGIN = 10

# filler cells, LVT like the rows' taps
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# timing views, one corner a session
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES)
