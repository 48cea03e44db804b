export DESIGN_NAME = rast_top
export DESIGN_NICKNAME = rast_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(REPO_DIR)/build/top/synth/rast_top.v
export SDC_FILE ?= $(REPO_DIR)/constraints/rast_top.func.sdc
export TOP_SDC_FILE = $(SDC_FILE)
export CLOCK_SDC_FILE = $(SDC_FILE)

# macros
SLICE_VIEWS ?= $(REPO_DIR)/build/slice/views
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_VIEWS)/rast_slice.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(SLICE_VIEWS)/rast_slice_SS.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/rast_slice_merge.gds
export GDS_ALLOW_EMPTY = fakeram.*

# hook variables stay set in every stage
export KEEP_VARS = 1
export SKIP_REPORT_METRICS = 1

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/rast_slice_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(SLICE_VIEWS)/rast_slice_FF.lib

# floorplan
# The flow's repair at the floorplan times on wire-load models, which read -475 ps here, and sized 43,000
# cells to RVT, a threshold the layout does not use. The synthesis buffers are removed instead, as timing-driven
# placement would do anyway.
export REMOVE_ABC_BUFFERS = 1
export DIE_AREA = 0 0 573.696 358.56
export CORE_AREA = 2.16 2.16 571.536 356.4
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/pdn_post.tcl
# reset inputs buffered before placement and kept from repairs
export KEEP_PORT_BUFFERS = rst_n hresetn
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_L

# spare cells for metal-only changes, fixed before placement: the functions the logic uses most, LVT,
# on a grid in each region of rows that keeps every point within SPARE_DISTANCE (um) of a group
export SPARE_GROUP = INVx1_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
                     AND2x2_ASAP7_75t_L 1 OR2x2_ASAP7_75t_L 1 AO21x1_ASAP7_75t_L 1 OA21x2_ASAP7_75t_L 1 \
                     AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 1 AO32x1_ASAP7_75t_L 1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_DISTANCE = 40

# scan
# Eight chains on clk and the hclk domain's own. Chains 0 to 31 belong to the slices and are wired in the RTL.
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_CHAINS = {scan_in[32] scan_out[32] clk} {scan_in[33] scan_out[33] clk} \
                     {scan_in[34] scan_out[34] clk} {scan_in[35] scan_out[35] clk} \
                     {scan_in[36] scan_out[36] clk} {scan_in[37] scan_out[37] clk} \
                     {scan_in[38] scan_out[38] clk} {scan_in[39] scan_out[39] clk} \
                     {scan_in[40] scan_out[40] clk} {scan_in[41] scan_out[41] clk} \
                     {scan_in[42] scan_out[42] clk} {scan_in[43] scan_out[43] clk} \
                     {scan_in[44] scan_out[44] hclk}
export SCAN_HEAD_PATTERNS = *sync_stage1* *sync_stage2*
# chains end on a flip-flop without a clock gate, whose clock is nearest the mean (port skew at sign-off)
export SCAN_TAIL_UNGATED = 1
# the walk along the tree's leaves keeps each chain's last flip-flop, whose output may also feed logic
export SCAN_KEEP_TAIL = 1

# pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# placement
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl
export PLACE_DENSITY = 0.55

# clock tree
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# the slice's own mean insertion at SS, from its final layout, to which the top's sinks are balanced
export SLICE_CLOCK_INSERTION ?= 170
# At 40 ps the SRAMs were clocked 140 ps before the latest register in the flat timing of run 012, over the
# specification's 120 ps of skew. 10 ps brings them about 30 ps later.
export SRAM_CLOCK_ADVANCE = 10
export STRIP_CLOCK_DELAY = 45
# the allocation loop's registers, all on one west clock group
export CLOCK_LOOP_SINKS = u_front.u_alloc.g_ring* u_front.head_*
# the rings' release stage, fixed beside the front end column: bits of a register file index
export RELEASE_INDEX_BITS = 4
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# filler cells, LVT like the rows' taps
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# ECO on the routed database
export ECO_SETUP_MARGIN = 25
export CLOCK_SETUP_UNCERTAINTY = 20.7
export ECO_MACRO_MARGIN = 30
export ECO_RECOVER_SLACK = 105
# rounds of repair and routing at most, the first included; a further one runs only where an end is under
# HOLD_SLACK_MARGIN once routed
export ECO_ROUNDS = 3
# Hold margin of the ECO alone. Sign-off read the final top of run 037c up to 7.4 ps worse in hold at FF than the
# flow's extraction (-2.0 against +5.4 ps, a scan hop from a queue's buffer_head into a south strip register), its clock
# arrivals later on the long feeds of the strip and SRAM branches; release 1.0's hold repair had hidden that under the
# slack it kept in hand. Earlier stages keep HOLD_SLACK_MARGIN.
export ECO_HOLD_MARGIN = 12
# useful skew: registers under ECO_SKEW_BELOW after repair, one LVT buffer in front of the clock pin
export ECO_SKEW_BELOW = 5
export ECO_SKEW_KEEP = 30
export ECO_SKEW_HOLD = 15
export ECO_SKEW_CELL = BUFx2_ASAP7_75t_L

# reports
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_pre.tcl
