include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
SIGNOFF_DIR ?= /opt/signoff
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BUILD = build

# speed grade: empty for release 1.2 at 1.45 GHz; GRADE=1g50 builds the 1.50 GHz grade with its own constraints
# and flow settings, in the build folder that grade/grade.mk gives it
GRADE ?=
GRADE_SUFFIX = $(if $(GRADE),_$(GRADE))
SLICE_SDC = constraints/rast_slice$(GRADE_SUFFIX).func.sdc
TOP_SDC = constraints/rast_top$(GRADE_SUFFIX).func.sdc

.PHONY: all top-synth top-floorplan top-place top-cts top-grt top-timing top-views top-image clean-top slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-views slice-prf-ports slice-timing slice-image clean-slice FORCE
all: slice-place

# kit views for synthesis: SS corner, LVT first
VT_LIBERTY = $(foreach part,AO_$(1)_SS_nldm_211120.lib.gz INVBUF_$(1)_SS_nldm_220122.lib.gz OA_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib SIMPLE_$(1)_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(part))
SS_LIBERTY = $(call VT_LIBERTY,LVT) $(call VT_LIBERTY,RVT) $(call VT_LIBERTY,SLVT)
KIT_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# a stamp is rewritten only when the content of its inputs changes, so stages follow content, not dates; the new
# content goes to a file of the shell's own and is renamed over the stamp, so two makes that stamp the same file at
# once (CI's two chains both ask for the patched sources) never read each other's half-written copy
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; { echo '$(TOOL_VERSIONS)'; echo '$(subst ',,$(2))'; sha256sum $(1); } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ changed"; fi
endef

# slice sources
SLICE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/rast_slice.json"))["files"]))')
SLICE_SYNTH = $(BUILD)/slice/synth
SLICE = $(BUILD)/slice
SLICE_ORFS_DIR = $(SLICE)/orfs
SLICE_RESULTS = $(SLICE_ORFS_DIR)/results/asap7/rast_slice/base
SLICE_FLOW_FILES = $(wildcard flow/rast_slice/*) $(addprefix flow/common/,scan_swap.tcl scan_stitch.tcl scan_reorder.tcl cts_repair.tcl spare_cells.tcl) $(SLICE_SETTINGS_TCL)

# cells the layout never uses: the kit's slow and weak cells, RVT, flip-flops without a scan twin, latches and clock gates
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFHQN* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICG*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rast_slice/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(SLICE_ORFS_DIR) FLOW_HOME=$(FLOW_HOME) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LAYOUT_FLOW_ARGS) $(SLICE_LAYOUT_ARGS)
ifneq ($(GRADE),)
SLICE_ORFS += DESIGN_CONFIG=$(CURDIR)/flow/rast_slice$(GRADE_SUFFIX)/config.mk
SLICE_FLOW_FILES += $(wildcard flow/rast_slice$(GRADE_SUFFIX)/*) flow/common/final_extract.tcl
endif

# the grade's final parasitics, extracted by OpenROAD from the final DEF with the kit's rules and cut resistances
# The router's own extraction read up to 11% more capacitance than sign-off's and merged long wires otherwise, so
# that an SRAM read net read 41 ps faster (run 041). Sign-off extracts with OpenROAD. The SPEF's date is blanked, so
# that a rebuild writes the same file.
EXTRACT_CUT_RESISTANCE = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
define final_extract
	EXTRACT_LEFS='$(2)' EXTRACT_DEF=$(1).def EXTRACT_SPEF=$(1).spef EXTRACT_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	EXTRACT_CUT_RESISTANCE='$(EXTRACT_CUT_RESISTANCE)' openroad -no_init -no_splash -exit -threads $(LAYOUT_THREADS) \
	flow/common/final_extract.tcl > $(1).spef.log 2>&1 || { tail -20 $(1).spef.log; exit 1; }
	sed -i '1,10s/^\*DATE .*/*DATE ""/' $(1).spef
endef

# odb to def
define save_def
	ODB_FILE=$(1) DEF_FILE=$(2) VERILOG_FILE=$(2:.def=.v) $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS) flow/common/write_def.tcl > $(2).log 2>&1
endef

# slice synthesis
slice-synth: $(SLICE_SYNTH)/rast_slice.v

$(SLICE_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(SS_LIBERTY) $(KIT_LEF))

$(SLICE_SYNTH)/rast_slice.v: $(SLICE_SYNTH)/inputs.sha
	rm -f $@
	SYNTH_TOP=rast_slice SYNTH_RTL='$(SLICE_RTL)' SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_LIBERTY='$(SS_LIBERTY)' SYNTH_LEF='$(KIT_LEF)' \
	$(call synthesize,$(SLICE_SYNTH)) > $(SLICE_SYNTH)/synth.log 2>&1 || { tail -20 $(SLICE_SYNTH)/synth.log; exit 1; }
	cat $(SLICE_SYNTH)/counts.rpt

# slice floorplan: outline, pins, scan swap, taps and grid
slice-floorplan: $(SLICE)/rast_slice.floorplan.def

$(SLICE)/floorplan.sha: $(SLICE_SYNTH)/rast_slice.v FORCE
	$(call stamp,$(SLICE_SYNTH)/rast_slice.v $(SLICE_SDC) $(SLICE_FLOW_FILES),$(SLICE_ORFS))

$(SLICE)/rast_slice.floorplan.def: $(SLICE)/floorplan.sha $(SLICE_SYNTH)/rast_slice.v
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_SYNTH)/rast_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan > $(SLICE)/floorplan.log 2>&1 || { tail -30 $(SLICE)/floorplan.log; exit 1; }
	cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE)/rast_slice.floorplan.odb
	$(call save_def,$(SLICE)/rast_slice.floorplan.odb,$@)

# slice placement: stitch after a first placement, then timing-driven placement, repair and legalisation
slice-place: $(SLICE)/rast_slice.place.def

$(SLICE)/place.sha: $(SLICE)/rast_slice.floorplan.def FORCE
	$(call stamp,$(SLICE)/rast_slice.floorplan.def $(SLICE_FLOW_FILES),$(SLICE_ORFS))

$(SLICE)/rast_slice.place.def: $(SLICE)/place.sha $(SLICE)/rast_slice.floorplan.def
	$(SLICE_ORFS) do-place > $(SLICE)/place.log 2>&1 || { tail -30 $(SLICE)/place.log; exit 1; }
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE)/rast_slice.place.odb
	$(call save_def,$(SLICE)/rast_slice.place.odb,$@)
	$(MAKE) --no-print-directory slice-timing STAGE=place

# slice clock tree, with repair against the constraints read again on the built tree
slice-cts: $(SLICE)/rast_slice.cts.def

$(SLICE)/cts.sha: $(SLICE)/rast_slice.place.def FORCE
	$(call stamp,$(SLICE)/rast_slice.place.def $(SLICE_FLOW_FILES),$(SLICE_ORFS) $(SLICE_CTS_ARGS))

$(SLICE)/rast_slice.cts.def: $(SLICE)/cts.sha $(SLICE)/rast_slice.place.def
	$(SLICE_ORFS) $(SLICE_CTS_ARGS) do-cts > $(SLICE)/cts.log 2>&1 || { tail -30 $(SLICE)/cts.log; exit 1; }
	cp $(SLICE_RESULTS)/4_cts.odb $(SLICE)/rast_slice.cts.odb
	$(call save_def,$(SLICE)/rast_slice.cts.odb,$@)
	$(MAKE) --no-print-directory slice-timing STAGE=cts

# slice global route, with repair on the routes, judged before detailed routing
slice-grt: $(SLICE)/rast_slice.grt.def

$(SLICE)/grt.sha: $(SLICE)/rast_slice.cts.def FORCE
	$(call stamp,$(SLICE)/rast_slice.cts.def $(SLICE_FLOW_FILES),$(SLICE_ORFS))

$(SLICE)/rast_slice.grt.def: $(SLICE)/grt.sha $(SLICE)/rast_slice.cts.def
	$(SLICE_ORFS) do-5_1_grt > $(SLICE)/grt.log 2>&1 || { tail -30 $(SLICE)/grt.log; exit 1; }
	cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE)/rast_slice.grt.odb
	$(call save_def,$(SLICE)/rast_slice.grt.odb,$@)
	$(MAKE) --no-print-directory slice-timing STAGE=grt

# slice detailed route and filler cells
slice-route: $(SLICE)/rast_slice.route.def

$(SLICE)/route.sha: $(SLICE)/rast_slice.grt.def FORCE
	$(call stamp,$(SLICE)/rast_slice.grt.def $(SLICE_FLOW_FILES),$(SLICE_ORFS))

$(SLICE)/rast_slice.route.def: $(SLICE)/route.sha $(SLICE)/rast_slice.grt.def
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(SLICE)/route.log 2>&1 || { tail -30 $(SLICE)/route.log; exit 1; }
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE)/rast_slice.route.odb
	$(call save_def,$(SLICE)/rast_slice.route.odb,$@)
	$(MAKE) --no-print-directory slice-timing STAGE=route

# slice ECO: the last misses repaired on the routed database with extracted parasitics, and only the touched nets routed again
slice-eco: $(SLICE)/rast_slice.eco.def

$(SLICE)/eco.sha: $(SLICE)/rast_slice.route.def FORCE
	$(call stamp,$(SLICE)/rast_slice.route.def $(SLICE_FLOW_FILES) flow/common/eco.tcl,$(SLICE_ORFS))

$(SLICE)/rast_slice.eco.def: $(SLICE)/eco.sha $(SLICE)/rast_slice.route.def
	cp $(SLICE)/rast_slice.route.odb $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > $(SLICE)/eco.log 2>&1 || { tail -30 $(SLICE)/eco.log; exit 1; }
	cp $(SLICE_RESULTS)/5_eco.odb $(SLICE)/rast_slice.eco.odb
	$(call save_def,$(SLICE)/rast_slice.eco.odb,$@)
	$(MAKE) --no-print-directory slice-timing STAGE=eco

# slice final database, netlist, parasitics and GDS
SLICE_FINAL = $(SLICE)/final
slice-final: $(SLICE_FINAL)/rast_slice.gds

$(SLICE)/final.sha: $(SLICE)/rast_slice.eco.def FORCE
	$(call stamp,$(SLICE)/rast_slice.eco.def $(SLICE_FLOW_FILES),$(SLICE_ORFS))

$(SLICE_FINAL)/rast_slice.gds: $(SLICE)/final.sha $(SLICE)/rast_slice.eco.def
	rm -f $(SLICE_RESULTS)/6_*
	cp $(SLICE)/rast_slice.eco.odb $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(SLICE)/final.log 2>&1 || { tail -30 $(SLICE)/final.log; exit 1; }
	mkdir -p $(SLICE_FINAL)
	for kind in odb def v sdc spef; do cp $(SLICE_RESULTS)/6_final.$$kind $(SLICE_FINAL)/rast_slice.$$kind; done
ifneq ($(GRADE),)
	$(call final_extract,$(SLICE_FINAL)/rast_slice,$(CHECK_LEFS))
endif
	cp $(SLICE_RESULTS)/6_final.gds $@
	$(MAKE) --no-print-directory slice-timing STAGE=final

# slice views for the top: abstract LEF and one timing model a corner, each in a session with that corner alone
SLICE_VIEWS = $(SLICE)/views
VIEW_CORNERS = SS:slow TT:typ FF:fast
view_corner = $(word 2,$(subst :, ,$(filter $(1):%,$(VIEW_CORNERS))))
SLICE_VIEW_RUN = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	VIEW_ODB=$(CURDIR)/$(SLICE_FINAL)/rast_slice.odb VIEW_SPEF=$(CURDIR)/$(SLICE_FINAL)/rast_slice.spef \
	VIEW_SDC=$(CURDIR)/$(SLICE_VIEWS)/rast_slice.views.sdc
slice-views: $(SLICE_VIEWS)/rast_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/rast_slice_$(corner).lib) $(SLICE_VIEWS)/rast_slice_merge.gds

$(SLICE_VIEWS)/rast_slice.views.sdc: $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(SLICE_VIEWS)/rast_slice_%.lib: $(SLICE_FINAL)/rast_slice.gds $(SLICE_VIEWS)/rast_slice.views.sdc flow/common/write_views.tcl
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_$* CORNERS=$(call view_corner,$*) VIEW_LIB=$(CURDIR)/$@ > $(SLICE_VIEWS)/views_$*.log 2>&1 || { tail -30 $(SLICE_VIEWS)/views_$*.log; exit 1; }

# the slice's GDS for the top's merge: its own cell, with the standard cells left to the kit's GDS
$(SLICE_VIEWS)/rast_slice_merge.gds: $(SLICE_FINAL)/rast_slice.gds flow/common/gds_cell_only.py
	mkdir -p $(dir $@)
	klayout -b -r flow/common/gds_cell_only.py -rd source=$< -rd block=rast_slice -rd target=$@

$(SLICE_VIEWS)/rast_slice.lef: $(SLICE_FINAL)/rast_slice.gds $(SLICE_VIEWS)/rast_slice.views.sdc flow/common/write_views.tcl
	$(SLICE_VIEW_RUN) RUN_LOG_NAME_STEM=views_lef CORNERS=slow VIEW_LEF=$(CURDIR)/$@ > $(SLICE_VIEWS)/views_lef.log 2>&1 || { tail -30 $(SLICE_VIEWS)/views_lef.log; exit 1; }

# worst setup and hold of the register file's read ports and its write port, at SS and FF
SLICE_REPORTS = $(SLICE)/reports
PRF_READ_PORTS = u_pipe_left.u_eval_0 u_pipe_left.u_eval_1 u_pipe_right.u_eval_0 u_pipe_right.u_eval_1
slice-prf-ports: $(SLICE_REPORTS)/prf_ports_SS.rpt $(SLICE_REPORTS)/prf_ports_FF.rpt

$(SLICE_REPORTS)/prf_ports_%.rpt: $(SLICE_FINAL)/rast_slice.gds $(SLICE_SDC) flow/common/prf_ports.tcl
	mkdir -p $(dir $@)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/prf_ports.tcl RUN_LOG_NAME_STEM=prf_ports_$* CORNERS=$(call view_corner,$*) \
	VIEW_ODB=$(CURDIR)/$(SLICE_FINAL)/rast_slice.odb VIEW_SPEF=$(CURDIR)/$(SLICE_FINAL)/rast_slice.spef \
	MODE_SDC=$(CURDIR)/$(SLICE_SDC) PRF_READ_PORTS='$(PRF_READ_PORTS)' PRF_REPORT=$(CURDIR)/$@ \
	> $(SLICE_REPORTS)/prf_ports_$*.log 2>&1 || { tail -30 $(SLICE_REPORTS)/prf_ports_$*.log; exit 1; }
	cat $@

# slice timing of a saved stage at every corner
STAGE ?= place
SLICE_STAGES = place:3_place:placement cts:4_cts:placement grt:5_1_grt:global_routing route:5_route:extracted eco:5_eco:extracted final:6_final:extracted
STAGE_FIELDS = $(subst :, ,$(filter $(STAGE):%,$(SLICE_STAGES)))
slice-timing:
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) \
	STAGE_ODB=$(word 2,$(STAGE_FIELDS)).odb STAGE_SDC=$(word 2,$(STAGE_FIELDS)).sdc STAGE_TREE=$(if $(filter place,$(STAGE)),0,1) \
	STAGE_PARASITICS=$(word 3,$(STAGE_FIELDS)) MODE_SDC=$(CURDIR)/$(SLICE_SDC) \
	TIMING_REPORT=$(CURDIR)/$(SLICE)/timing_$(STAGE) > $(SLICE)/timing_$(STAGE).log 2>&1 || { tail -30 $(SLICE)/timing_$(STAGE).log; exit 1; }
	grep -E "^(slow|fast): setup|^cells " $(SLICE)/timing_$(STAGE).log

# pictures of the placed and the final slice
SLICE_IMAGE = QT_QPA_PLATFORM=offscreen LAYOUT_LEF='$(KIT_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef' \
	IMAGE_WIDTH=440 openroad -no_init -threads 2 -exit flow/common/save_image.tcl
slice-image: doc/images/rast_slice_place.png doc/images/rast_slice.png

doc/images/rast_slice_place.png: $(SLICE)/rast_slice.place.def flow/common/save_image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ $(SLICE_IMAGE) > $(SLICE)/image_place.log 2>&1 || { tail -20 $(SLICE)/image_place.log; exit 1; }

doc/images/rast_slice.png: $(SLICE_FINAL)/rast_slice.def flow/common/save_image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ $(SLICE_IMAGE) > $(SLICE)/image_final.log 2>&1 || { tail -20 $(SLICE)/image_final.log; exit 1; }

clean-slice:
	rm -rf $(SLICE) $(SLICE_SYNTH)

# top sources: the slice stays a black box, the memories come from their Liberty
TOP_DESIGN ?= designs/rast_top.json
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
# the grade's top is release 1.2's patched copy, which it must never take from the frozen sources
ifneq ($(GRADE),)
ifeq ($(filter build/%,$(TOP_DESIGN)),)
TOP_RTL = $(error the grade's top reads the patched copy's description, not $(TOP_DESIGN))
else ifeq ($(wildcard $(TOP_DESIGN)),)
TOP_RTL = $(error the grade's top reads $(TOP_DESIGN), which make eco-source writes)
endif
endif
TOP_SYNTH = $(BUILD)/top/synth
# the queue memories' macro: the compact derivative builds each queue from two half-width ones
QUEUE_MACRO ?= fakeram_256x128
MEMORY_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/$(QUEUE_MACRO).lib

# top synthesis
top-synth: $(TOP_SYNTH)/rast_top.v

$(TOP_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(SS_LIBERTY) $(MEMORY_LIBERTY) $(KIT_LEF))

$(TOP_SYNTH)/rast_top.v: $(TOP_SYNTH)/inputs.sha
	rm -f $@
	SYNTH_TOP=rast_top SYNTH_RTL='$(TOP_RTL)' SYNTH_BLACKBOXES=rast_slice SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_LIBERTY='$(SS_LIBERTY) $(MEMORY_LIBERTY)' SYNTH_LEF='$(KIT_LEF)' \
	$(call synthesize,$(TOP_SYNTH)) > $(TOP_SYNTH)/synth.log 2>&1 || { tail -20 $(TOP_SYNTH)/synth.log; exit 1; }
	cat $(TOP_SYNTH)/counts.rpt

# top layout: the slice's views, the SRAMs from the kit
TOP = $(BUILD)/top
TOP_ORFS_DIR = $(TOP)/orfs
TOP_RESULTS = $(TOP_ORFS_DIR)/results/asap7/rast_top/base
TOP_SLICE_VIEWS = $(addprefix $(SLICE_VIEWS)/,rast_slice.lef rast_slice_SS.lib rast_slice_FF.lib rast_slice_merge.gds)
# a top on another build's slice (the compact derivative's) reads its views as they stand and never rebuilds them
TOP_SLICE_VIEW_PREREQUISITES ?= $(TOP_SLICE_VIEWS)
TOP_FLOW_FILES = $(wildcard flow/rast_top/*) $(addprefix flow/common/,scan_swap.tcl scan_stitch.tcl scan_reorder.tcl spare_cells.tcl) $(TOP_SETTINGS_TCL)

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/rast_top/config.mk PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(CURDIR)/$(TOP_ORFS_DIR) FLOW_HOME=$(FLOW_HOME) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LAYOUT_FLOW_ARGS) $(TOP_LAYOUT_ARGS)
ifneq ($(GRADE),)
TOP_ORFS += DESIGN_CONFIG=$(CURDIR)/flow/rast_top$(GRADE_SUFFIX)/config.mk
TOP_FLOW_FILES += $(wildcard flow/rast_top$(GRADE_SUFFIX)/*) flow/common/port_reference.tcl flow/common/final_extract.tcl
# the ECO's port budgets take the reference pins that a session of each corner alone chooses on the routed top
TOP_PORT_REFERENCE = $(foreach corner,SS FF,$(TOP)/port_reference_$(corner).sdc)
TOP_ECO_ARGS = PORT_REFERENCE_FILES='$(abspath $(TOP_PORT_REFERENCE))'
endif

# top floorplan: outline, macros, scan swap, taps and grid
top-floorplan: $(TOP)/rast_top.floorplan.def

$(TOP)/floorplan.sha: $(TOP_SYNTH)/rast_top.v $(TOP_SLICE_VIEW_PREREQUISITES) FORCE
	$(call stamp,$(TOP_SYNTH)/rast_top.v $(TOP_SDC) $(TOP_SLICE_VIEWS) $(TOP_FLOW_FILES),$(TOP_ORFS))

$(TOP)/rast_top.floorplan.def: $(TOP)/floorplan.sha $(TOP_SYNTH)/rast_top.v
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_SYNTH)/rast_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan > $(TOP)/floorplan.log 2>&1 || { tail -30 $(TOP)/floorplan.log; exit 1; }
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP)/rast_top.floorplan.odb
	$(call save_def,$(TOP)/rast_top.floorplan.odb,$@)

# top placement: pins, stitch after a first placement, then timing-driven placement, repair and legalisation
top-place: $(TOP)/rast_top.place.def

$(TOP)/place.sha: $(TOP)/rast_top.floorplan.def FORCE
	$(call stamp,$(TOP)/rast_top.floorplan.def $(TOP_FLOW_FILES),$(TOP_ORFS))

$(TOP)/rast_top.place.def: $(TOP)/place.sha $(TOP)/rast_top.floorplan.def
	cp $(TOP)/rast_top.floorplan.odb $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place > $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; exit 1; }
	cp $(TOP_RESULTS)/3_place.odb $(TOP)/rast_top.place.odb
	$(call save_def,$(TOP)/rast_top.place.odb,$@)
	$(MAKE) --no-print-directory top-timing STAGE=place

# top clock tree: trunk, group trees, balance to the slices' flops, repair on the built tree
top-cts: $(TOP)/rast_top.cts.def

$(TOP)/cts.sha: $(TOP)/rast_top.place.def FORCE
	$(call stamp,$(TOP)/rast_top.place.def $(TOP_FLOW_FILES),$(TOP_ORFS))

$(TOP)/rast_top.cts.def: $(TOP)/cts.sha $(TOP)/rast_top.place.def
	cp $(TOP)/rast_top.place.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts > $(TOP)/cts.log 2>&1 || { tail -30 $(TOP)/cts.log; exit 1; }
	cp $(TOP_RESULTS)/4_cts.odb $(TOP)/rast_top.cts.odb
	$(call save_def,$(TOP)/rast_top.cts.odb,$@)
	$(MAKE) --no-print-directory top-timing STAGE=cts

# top global route, with repair on the routes
top-grt: $(TOP)/rast_top.grt.def

$(TOP)/grt.sha: $(TOP)/rast_top.cts.def FORCE
	$(call stamp,$(TOP)/rast_top.cts.def $(TOP_FLOW_FILES),$(TOP_ORFS))

$(TOP)/rast_top.grt.def: $(TOP)/grt.sha $(TOP)/rast_top.cts.def
	cp $(TOP)/rast_top.cts.odb $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-5_1_grt > $(TOP)/grt.log 2>&1 || { tail -30 $(TOP)/grt.log; exit 1; }
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP)/rast_top.grt.odb
	$(call save_def,$(TOP)/rast_top.grt.odb,$@)
	$(MAKE) --no-print-directory top-timing STAGE=grt

# top detailed route and filler cells
top-route: $(TOP)/rast_top.route.def

$(TOP)/route.sha: $(TOP)/rast_top.grt.def FORCE
	$(call stamp,$(TOP)/rast_top.grt.def $(TOP_FLOW_FILES),$(TOP_ORFS))

$(TOP)/rast_top.route.def: $(TOP)/route.sha $(TOP)/rast_top.grt.def
	cp $(TOP)/rast_top.grt.odb $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	cp $(TOP_RESULTS)/5_route.odb $(TOP)/rast_top.route.odb
	$(call save_def,$(TOP)/rast_top.route.odb,$@)
	$(MAKE) --no-print-directory top-timing STAGE=route

# top ECO: the last misses repaired on the routed database, only the touched nets routed again
port_reference_run = RUN_SCRIPT=$(CURDIR)/flow/common/port_reference.tcl RUN_LOG_NAME_STEM=port_reference_$(1) CORNERS=$(call view_corner,$(1)) \
	VIEW_ODB=$(CURDIR)/$(TOP)/rast_top.route.odb MODE_SDC=$(CURDIR)/$(TOP_SDC) PORT_REFERENCE=$(CURDIR)/$(TOP)/port_reference_$(1).sdc \
	> $(TOP)/port_reference_$(1).log 2>&1 || { tail -20 $(TOP)/port_reference_$(1).log; exit 1; }
top-eco: $(TOP)/rast_top.eco.def

$(TOP)/eco.sha: $(TOP)/rast_top.route.def FORCE
	$(call stamp,$(TOP)/rast_top.route.def $(TOP_FLOW_FILES),$(TOP_ORFS))

$(TOP)/rast_top.eco.def: $(TOP)/eco.sha $(TOP)/rast_top.route.def
	cp $(TOP)/rast_top.route.odb $(TOP_RESULTS)/5_route.odb
ifneq ($(GRADE),)
	$(TOP_ORFS) run $(call port_reference_run,SS)
	$(TOP_ORFS) run $(call port_reference_run,FF)
endif
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rast_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(TOP_ECO_ARGS) > $(TOP)/eco.log 2>&1 || { tail -30 $(TOP)/eco.log; exit 1; }
	cp $(TOP_RESULTS)/5_eco.odb $(TOP)/rast_top.eco.odb
	$(call save_def,$(TOP)/rast_top.eco.odb,$@)
	$(MAKE) --no-print-directory top-timing STAGE=eco

# top final database, netlist, parasitics and GDS
TOP_FINAL = $(TOP)/final
top-final: $(TOP_FINAL)/rast_top.gds

$(TOP)/final.sha: $(TOP)/rast_top.eco.def FORCE
	$(call stamp,$(TOP)/rast_top.eco.def $(TOP_FLOW_FILES),$(TOP_ORFS))

$(TOP_FINAL)/rast_top.gds: $(TOP)/final.sha $(TOP)/rast_top.eco.def
	rm -f $(TOP_RESULTS)/6_*
	cp $(TOP)/rast_top.eco.odb $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(TOP)/final.log 2>&1 || { tail -30 $(TOP)/final.log; exit 1; }
	mkdir -p $(TOP_FINAL)
	for kind in odb def v sdc spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_FINAL)/rast_top.$$kind; done
ifneq ($(GRADE),)
	$(call final_extract,$(TOP_FINAL)/rast_top,$(TOP_CHECK_LEFS))
endif
	cp $(TOP_RESULTS)/6_final.gds $@
	$(MAKE) --no-print-directory top-timing STAGE=final

# the top's hand-off views: abstract LEF and one timing model a corner, each in a session with that corner alone,
# from an SDC without driving cells; the slice's view of the same corner stands in for each slice
TOP_VIEWS = $(TOP)/views
TOP_VIEW_LIBS = TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(MEMORY_LIBERTY) $(CURDIR)/$(SLICE_VIEWS)/rast_slice_TT.lib'
TOP_VIEW_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl $(TOP_VIEW_LIBS) \
	VIEW_ODB=$(CURDIR)/$(TOP_FINAL)/rast_top.odb VIEW_SPEF=$(CURDIR)/$(TOP_FINAL)/rast_top.spef \
	VIEW_SDC=$(CURDIR)/$(TOP_VIEWS)/rast_top.views.sdc
top-views: $(TOP_VIEWS)/rast_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/rast_top_$(corner).lib)

$(TOP_VIEWS)/rast_top.views.sdc: $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(TOP_VIEWS)/rast_top_%.lib: $(TOP_FINAL)/rast_top.gds $(TOP_VIEWS)/rast_top.views.sdc $(if $(TOP_SLICE_VIEW_PREREQUISITES),$(SLICE_VIEWS)/rast_slice_%.lib) flow/common/write_views.tcl
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_$* CORNERS=$(call view_corner,$*) VIEW_LIB=$(CURDIR)/$@ > $(TOP_VIEWS)/views_$*.log 2>&1 || { tail -30 $(TOP_VIEWS)/views_$*.log; exit 1; }

$(TOP_VIEWS)/rast_top.lef: $(TOP_FINAL)/rast_top.gds $(TOP_VIEWS)/rast_top.views.sdc flow/common/write_views.tcl
	$(TOP_VIEW_RUN) RUN_LOG_NAME_STEM=views_lef CORNERS=slow VIEW_LEF=$(CURDIR)/$@ > $(TOP_VIEWS)/views_lef.log 2>&1 || { tail -30 $(TOP_VIEWS)/views_lef.log; exit 1; }

# the top's supply feed points at the assumed bumps, for sign-off's ir check, from the floorplan stage's list
TOP_POWER_SOURCES = $(TOP_ORFS_DIR)/reports/asap7/rast_top/base/power_sources.toml
.PHONY: top-sources sources-check-top
TOP_SOURCES_TOML ?= signoff/rast_top.sources.toml
top-sources: $(TOP)/rast_top.floorplan.def flow/common/power_sources_toml.py
	python3 flow/common/power_sources_toml.py $(TOP_POWER_SOURCES) $(TOP_SOURCES_TOML)

sources-check-top: top-final
	python3 flow/common/power_sources_toml.py $(TOP_POWER_SOURCES) $(TOP_SOURCES_TOML) --check

# release 1.2
include eco/eco.mk

# release 1.3: the 1.50 GHz grade
include grade/grade.mk

# release 1.4: the compact derivative
include compact/compact.mk

# release 1.5: the register access held through a core reset, in all three products
include mend/mend.mk

# release 1.2's hand-off set: the slice and release 1.2's top, the metal-only change of release 1.1's, with a manifest
# of sizes, digests and the commit that marks each file as the same as in release 1.1's set or changed; release 1.1's
# own set is gathered beside it. Release 1.5's sets, which `make handoff` gathers (mend/mend.mk), are marked against it.
HANDOFF_1_2 = $(BUILD)/handoff_release_1.2
HANDOFF_PREVIOUS = $(BUILD)/handoff_release_1.1
HANDOFF_SLICE = $(SLICE_FINAL)/rast_slice.gds $(SLICE_VIEWS)/rast_slice.lef $(foreach corner,SS TT FF,$(SLICE_VIEWS)/rast_slice_$(corner).lib) \
	$(SLICE_FINAL)/rast_slice.v $(SLICE_FINAL)/rast_slice.spef constraints/rast_slice.func.sdc constraints/rast_slice.shift.sdc \
	$(SLICE_REPORTS)/prf_ports_SS.rpt $(SLICE_REPORTS)/prf_ports_FF.rpt
HANDOFF_TOP = $(TOP_FINAL)/rast_top.gds $(TOP_VIEWS)/rast_top.lef $(foreach corner,SS TT FF,$(TOP_VIEWS)/rast_top_$(corner).lib) \
	$(TOP_FINAL)/rast_top.v $(TOP_FINAL)/rast_top.spef constraints/rast_top.func.sdc constraints/rast_top.shift.sdc
HANDOFF_ECO = $(ECO_FINAL)/rast_top.gds $(ECO_VIEWS)/rast_top.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/rast_top_$(corner).lib) \
	$(ECO_FINAL)/rast_top.v $(ECO_FINAL)/rast_top.spef constraints/rast_top.func.sdc constraints/rast_top.shift.sdc
.PHONY: handoff-1.2
handoff-1.2: $(HANDOFF_SLICE) $(HANDOFF_TOP) $(HANDOFF_ECO) flow/common/manifest.py flow/common/pin_table.py
	rm -rf $(HANDOFF_1_2) $(HANDOFF_PREVIOUS)
	mkdir -p $(HANDOFF_1_2)/rast_slice $(HANDOFF_1_2)/rast_top $(HANDOFF_PREVIOUS)/rast_slice $(HANDOFF_PREVIOUS)/rast_top
	cp $(HANDOFF_SLICE) $(HANDOFF_PREVIOUS)/rast_slice/
	cp $(HANDOFF_TOP) $(HANDOFF_PREVIOUS)/rast_top/
	cp $(HANDOFF_SLICE) $(HANDOFF_1_2)/rast_slice/
	cp $(HANDOFF_ECO) $(HANDOFF_1_2)/rast_top/
	for set in $(HANDOFF_PREVIOUS) $(HANDOFF_1_2); do \
	  python3 flow/common/pin_table.py $$set/rast_slice/rast_slice.lef > $$set/rast_slice/rast_slice.pins.txt || exit 1; \
	  python3 flow/common/pin_table.py $$set/rast_top/rast_top.lef > $$set/rast_top/rast_top.pins.txt || exit 1; \
	done
	python3 flow/common/manifest.py $(HANDOFF_PREVIOUS) $(HANDOFF_PREVIOUS)/MANIFEST.txt
	python3 flow/common/manifest.py $(HANDOFF_1_2) $(HANDOFF_1_2)/MANIFEST.txt --previous $(HANDOFF_PREVIOUS) --previous-name "release 1.1"
	grep -E ' (same|changed|new) +rast_top/' $(HANDOFF_1_2)/MANIFEST.txt

# top timing of a saved stage at both corners
top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) \
	STAGE_ODB=$(word 2,$(STAGE_FIELDS)).odb STAGE_SDC=$(word 2,$(STAGE_FIELDS)).sdc STAGE_TREE=$(if $(filter place,$(STAGE)),0,1) \
	STAGE_PARASITICS=$(word 3,$(STAGE_FIELDS)) MODE_SDC=$(CURDIR)/$(TOP_SDC) \
	TIMING_REPORT=$(CURDIR)/$(TOP)/timing_$(STAGE) > $(TOP)/timing_$(STAGE).log 2>&1 || { tail -30 $(TOP)/timing_$(STAGE).log; exit 1; }
	grep -E "^(slow|fast): setup|^cells " $(TOP)/timing_$(STAGE).log

# record of the top's repair cells at FF: the hold cells by load, by launching and capturing clock group and by
# register stage, the clock arrival of each group pair, the SRAM inputs' hold requirement, the rebuffers by net
HOLD_ODB ?= $(TOP_FINAL)/rast_top.odb
HOLD_SPEF ?= $(TOP_FINAL)/rast_top.spef
HOLD_OUT ?= $(TOP)/hold_record
HOLD_CORNER ?= fast
.PHONY: top-hold-record
top-hold-record:
	mkdir -p $(HOLD_OUT)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_record.tcl RUN_LOG_NAME_STEM=hold_record CORNERS=$(HOLD_CORNER) \
	VIEW_ODB=$(abspath $(HOLD_ODB)) VIEW_SPEF=$(if $(filter placement,$(HOLD_SPEF)),placement,$(abspath $(HOLD_SPEF))) MODE_SDC=$(CURDIR)/$(TOP_SDC) \
	HOLD_FACTS=$(abspath $(HOLD_OUT))/facts.tsv > $(HOLD_OUT)/facts.log 2>&1 || { tail -30 $(HOLD_OUT)/facts.log; exit 1; }
	python3 flow/common/hold_record.py $(HOLD_OUT)/facts.tsv > $(HOLD_OUT)/record.txt
	cat $(HOLD_OUT)/record.txt

# pictures of the placed top, with the density of its cells, and of the final top
TOP_IMAGE_LEF = $(KIT_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/$(QUEUE_MACRO).lef $(SLICE_VIEWS)/rast_slice.lef
top-image: doc/images/rast_top_place.png doc/images/rast_top.png

doc/images/rast_top.png: $(TOP_FINAL)/rast_top.def flow/common/save_image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=600 LAYOUT_LEF='$(TOP_IMAGE_LEF)' \
	openroad -no_init -threads 2 -exit flow/common/save_image.tcl > $(TOP)/image_final.log 2>&1 || { tail -20 $(TOP)/image_final.log; exit 1; }

doc/images/rast_top_place.png: $(TOP)/rast_top.place.def flow/rast_top/place_image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=600 \
	LAYOUT_LEF='$(KIT_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/$(QUEUE_MACRO).lef $(SLICE_VIEWS)/rast_slice.lef' \
	openroad -no_init -threads 2 -exit flow/rast_top/place_image.tcl > $(TOP)/image_place.log 2>&1 || { tail -20 $(TOP)/image_place.log; exit 1; }

clean-top:
	rm -rf $(TOP)/orfs $(TOP)/*.odb $(TOP)/*.def $(TOP)/*.sha

# equivalence of each level's last netlist with its RTL; where the layout stitched scan, scan_en is held low and scan_out is left out
# the netlists are taken as they stand, so that a check never starts a synthesis or a layout
.PHONY: slice-equiv top-equiv
EQUIV = $(BUILD)/equiv

slice-equiv:
	EQUIV_TOP=rast_slice EQUIV_RTL='$(SLICE_RTL)' EQUIV_LIBERTY='$(SS_LIBERTY)' EQUIV_CLOCKS=clk \
	EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out $(call equivalence,$(EQUIV)/slice,$(SLICE_FINAL)/rast_slice.v)

# the top's latest layout netlist, else its synthesized one; the slice stays a black box
# a layout netlist is proved in two steps through the synthesized netlist, whose register names the layout keeps
TOP_LAYOUT_NETLISTS = $(TOP)/final/rast_top.v $(foreach stage,eco route grt cts place,$(TOP)/rast_top.$(stage).v)
TOP_EQUIV_NETLIST ?= $(firstword $(wildcard $(TOP_LAYOUT_NETLISTS)) $(TOP_SYNTH)/rast_top.v)
TOP_EQUIV_LAYOUT = $(if $(filter $(TOP_SYNTH)/rast_top.v,$(TOP_EQUIV_NETLIST)),,EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_SYNTH_NETLIST=$(TOP_SYNTH)/rast_top.v)

top-equiv:
	EQUIV_TOP=rast_top EQUIV_RTL='$(TOP_RTL)' EQUIV_LIBERTY='$(SS_LIBERTY) $(MEMORY_LIBERTY)' EQUIV_BLACKBOXES=rast_slice \
	EQUIV_CLOCKS='clk hclk' EQUIV_RESETS='rst_n=0 hresetn=0' EQUIV_RESET_CYCLES=1 $(TOP_EQUIV_LAYOUT) \
	EQUIV_OPTIONS='cloned_gates=allow settle_on=two_clocks' \
	$(call equivalence,$(EQUIV)/top,$(TOP_EQUIV_NETLIST))

# own checks: a scan shift through every chain of a netlist, and no unknown control output after reset in the RTL
.PHONY: slice-scan-shift top-scan-shift xstate
CHECKS = $(BUILD)/checks
TOP_SCAN_MODELS ?= tests/models/fakeram7_256x256.v tests/models/fakeram_256x128.v
TOP_SCAN_NETLIST ?= $(firstword $(wildcard $(TOP)/final/rast_top.v $(foreach stage,eco route grt cts place,$(TOP)/rast_top.$(stage).v)) $(TOP)/rast_top.place.v)

slice-scan-shift:
	SIM_EXE=$(SIM_EXE) checks/run_scan_shift.sh rast_slice $(CHECKS)/slice $(SLICE_FINAL)/rast_slice.v

top-scan-shift:
	SIM_EXE=$(SIM_EXE) SCAN_MODELS='$(TOP_SCAN_MODELS)' \
	checks/run_scan_shift.sh rast_top $(CHECKS)/top $(TOP_SCAN_NETLIST) $(SLICE_FINAL)/rast_slice.v

xstate:
	SIM_EXE=$(SIM_EXE) checks/run_xstate.sh $(CHECKS)/xstate

.DELETE_ON_ERROR:
FORCE:

include checks/ci.mk
include checks/dropin.mk
include checks/correlation.mk
