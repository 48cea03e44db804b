# installed tools
SYNTH_EXE ?= gatesyn
LAYOUT_EXE ?= $(shell command -v laypnr)
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

# one run takes at most eight threads
SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# versions, hashed into every stage stamp
TOOL_VERSIONS = $(shell $(SYNTH_EXE) --version 2>/dev/null | head -1; $(LAYOUT_EXE) -version 2>/dev/null | head -1)

# synthesis
# $(call synthesize,OUTDIR) with SYNTH_TOP, SYNTH_RTL, SYNTH_SDC and SYNTH_BLACKBOXES in the environment
synthesize = $(SYNTH_EXE) --run-record $(1)/run.json $(TOOLS_DIR)synth.tcl $(1) $(SYNTH_THREADS)

# layout flow options of the router
LAYOUT_FLOW_ARGS = OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

# top only: the router's own repair settings, sourced as a hook before each stage that repairs, since the
# stock flow reads none of the router's own variables. Without them the repair at global route buffered
# 27,000 nets into and over the slices against crosstalk, which no limit asks for (run 007).
TOP_SETTINGS_TCL = $(abspath $(TOOLS_DIR)layout_settings.tcl)
TOP_LAYOUT_ARGS = LAYOUT_SETTINGS_TCL=$(TOP_SETTINGS_TCL) \
	$(foreach stage,FLOORPLAN GLOBAL_PLACE RESIZE REPAIR_TIMING_POST_PLACE GLOBAL_ROUTE DETAIL_ROUTE,PRE_$(stage)_TCL=$(TOP_SETTINGS_TCL))

# slice only: the router's repair keeps the logic as synthesized, sourced before each stage that repairs and by
# the clock tree and ECO hooks
SLICE_SETTINGS_TCL = $(abspath $(TOOLS_DIR)slice_settings.tcl)
SLICE_LAYOUT_ARGS = LAYOUT_SETTINGS_TCL=$(SLICE_SETTINGS_TCL) \
	$(foreach stage,GLOBAL_PLACE RESIZE REPAIR_TIMING_POST_PLACE GLOBAL_ROUTE DETAIL_ROUTE,PRE_$(stage)_TCL=$(SLICE_SETTINGS_TCL))

# slice clock tree
# The tree builder spends skew on data paths unless bounded, and 30 ps keeps the port registers near the mean arrival.
# Every gated register sits behind the RTL's RVT ICGx1 and two buffer levels, and the free ones are balanced to them,
# so the tree takes large SLVT buffers in clusters of 20 sinks to stay within the slice's 200 ps of insertion at SS.
SLICE_CTS_ARGS = CTS_ARGS='-max_skew 30 -sink_clustering_size 20 -root_buf BUFx24_ASAP7_75t_SL -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}'

# equivalence
# $(call equivalence,OUTDIR,NETLIST) with EQUIV_TOP, EQUIV_RTL, EQUIV_LIBERTY, EQUIV_CLOCKS and, where needed,
# EQUIV_BLACKBOXES, EQUIV_CONSTANTS and EQUIV_RESETS (name=value), EQUIV_RESET_CYCLES, EQUIV_OPTIONS (key=value
# lines of the job), EQUIV_REMOVE_PORTS, EQUIV_SYNTH_NETLIST (a layout netlist is then proved through it) and
# EQUIV_PLANT in the environment
EQUIV_THREADS ?= 4
EQUIV_CPUS ?= 0-3
EQUIV_WALL ?= 1800
equivalence = SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_CPUS=$(EQUIV_CPUS) \
	EQUIV_WALL=$(EQUIV_WALL) EQUIV_PLANT='$(EQUIV_PLANT)' bash $(TOOLS_DIR)equiv.sh $(1) $(2)
