# release 1.2: the AHB change as a patch on a copy of the frozen sources, and a metal-only change of release 1.1's routed top

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_PATCH = eco/release_1.2.patch
ECO_SOURCES = $(shell find rtl tb tests designs -type f | sort)

.PHONY: eco-source
eco-source: $(ECO_SRC)/rast_top.json

$(ECO)/source.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCH) eco/design_json.py,)

# the copy under build/ is what the change's synthesis, simulation and equivalence read
$(ECO_SRC)/rast_top.json: $(ECO)/source.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests designs $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	python3 eco/design_json.py $(ECO_SRC)/designs/rast_top.json $(ECO_SRC) $@

# synthesis of the patched copy, as release 1.1's top was synthesized
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/rast_top.json"))["files"]))' 2>/dev/null)
ECO_SYNTH = $(ECO)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/rast_top.v

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/rast_top.json FORCE
	$(call stamp,$(ECO_RTL) constraints/rast_top.func.sdc tools/synth.tcl,$(SS_LIBERTY) $(MEMORY_LIBERTY) $(KIT_LEF))

$(ECO_SYNTH)/rast_top.v: $(ECO_SYNTH)/inputs.sha
	rm -f $@
	SYNTH_TOP=rast_top SYNTH_RTL='$(ECO_RTL)' SYNTH_BLACKBOXES=rast_slice SYNTH_SDC=constraints/rast_top.func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_LIBERTY='$(SS_LIBERTY) $(MEMORY_LIBERTY)' SYNTH_LEF='$(KIT_LEF)' \
	$(call synthesize,$(ECO_SYNTH)) > $(ECO_SYNTH)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }
	cat $(ECO_SYNTH)/counts.rpt

# metal-only change of release 1.1's final top: spare cells reconnected as eco/release_1.2.connections lists,
# only the touched nets routed again, then the stock final report, netlist, parasitics and GDS
ECO_ORFS_DIR = $(ECO)/orfs
ECO_RESULTS = $(ECO_ORFS_DIR)/results/asap7/rast_top/eco
ECO_FINAL = $(ECO)/final
ECO_ORFS = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(ECO_ORFS_DIR) FLOW_VARIANT=eco

# The connections are 11 um at most. Routed up to M4, one of them moved a wire of ahb_hrdata[15] on M3 to M5;
# held to M2 and M3 they change those layers, M1 and their vias, and no other net.
ECO_SIGNAL_LAYERS = M2-M3

.PHONY: eco-layout
eco-layout: $(ECO_FINAL)/rast_top.gds

$(ECO)/layout.sha: $(TOP_FINAL)/rast_top.gds FORCE
	$(call stamp,$(TOP_FINAL)/rast_top.odb $(TOP_FINAL)/rast_top.sdc eco/release_1.2.connections flow/rast_top_eco/metal_eco.tcl $(TOP_FLOW_FILES),$(ECO_ORFS) $(ECO_SIGNAL_LAYERS))

$(ECO_FINAL)/rast_top.gds: $(ECO)/layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(TOP_FINAL)/rast_top.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_FINAL)/rast_top.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rast_top_eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	ECO_CONNECTIONS=$(CURDIR)/eco/release_1.2.connections ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) > $(ECO)/layout.log 2>&1 || { tail -30 $(ECO)/layout.log; exit 1; }
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds > $(ECO)/final.log 2>&1 || { tail -30 $(ECO)/final.log; exit 1; }
	for kind in odb def v sdc spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/rast_top.$$kind; done
	cp $(ECO_RESULTS)/6_final.gds $@

# the registers that the change alters, and the nets of release 1.1's synthesized top that can take it
.PHONY: eco-cone
eco-cone: $(ECO_SYNTH)/rast_top.v $(TOP_SYNTH)/rast_top.v
	mkdir -p $(ECO)/cone
	EQUIV_LIBERTY='$(SS_LIBERTY) $(MEMORY_LIBERTY)' EQUIV_RTL='$(ECO_RTL)' SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_CPUS=$(EQUIV_CPUS) bash tools/eco_cone.sh $(ECO)/cone $(TOP_SYNTH)/rast_top.v $(ECO_SYNTH)/rast_top.v > $(ECO)/cone/record.txt; \
	status=$$?; cat $(ECO)/cone/record.txt; exit $$status

# the change's views for an integrator: abstract LEF and one timing model a corner, each in a session of its own
ECO_VIEWS = $(ECO)/views
ECO_VIEW_RUN = $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl $(TOP_VIEW_LIBS) \
	VIEW_ODB=$(CURDIR)/$(ECO_FINAL)/rast_top.odb VIEW_SPEF=$(CURDIR)/$(ECO_FINAL)/rast_top.spef \
	VIEW_SDC=$(CURDIR)/$(TOP_VIEWS)/rast_top.views.sdc
.PHONY: eco-views
eco-views: $(ECO_VIEWS)/rast_top.lef $(foreach corner,SS TT FF,$(ECO_VIEWS)/rast_top_$(corner).lib)

$(ECO_VIEWS)/rast_top_%.lib: $(ECO_FINAL)/rast_top.gds $(TOP_VIEWS)/rast_top.views.sdc $(SLICE_VIEWS)/rast_slice_%.lib flow/common/write_views.tcl
	mkdir -p $(dir $@)
	$(ECO_VIEW_RUN) RUN_LOG_NAME_STEM=views_$* CORNERS=$(call view_corner,$*) VIEW_LIB=$(CURDIR)/$@ > $(ECO_VIEWS)/views_$*.log 2>&1 || { tail -30 $(ECO_VIEWS)/views_$*.log; exit 1; }

$(ECO_VIEWS)/rast_top.lef: $(ECO_FINAL)/rast_top.gds $(TOP_VIEWS)/rast_top.views.sdc flow/common/write_views.tcl
	mkdir -p $(dir $@)
	$(ECO_VIEW_RUN) RUN_LOG_NAME_STEM=views_lef CORNERS=slow VIEW_LEF=$(CURDIR)/$@ > $(ECO_VIEWS)/views_lef.log 2>&1 || { tail -30 $(ECO_VIEWS)/views_lef.log; exit 1; }

# own checks of the change's top: equivalence with the patched RTL, scan shift through every chain, four-state
# reset of the patched RTL, the floorplan as it stands and flat timing through the slices
.PHONY: eco-equiv eco-equiv-check eco-scan-shift eco-xstate eco-floorplan-check eco-flat-timing eco-checks
eco-equiv: $(ECO_SRC)/rast_top.json
	EQUIV_TOP=rast_top EQUIV_RTL='$(ECO_RTL)' EQUIV_LIBERTY='$(SS_LIBERTY) $(MEMORY_LIBERTY)' EQUIV_BLACKBOXES=rast_slice \
	EQUIV_CLOCKS='clk hclk' EQUIV_RESETS='rst_n=0 hresetn=0' EQUIV_RESET_CYCLES=1 EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_SYNTH_NETLIST=$(ECO_SYNTH)/rast_top.v EQUIV_OPTIONS='cloned_gates=allow settle_on=two_clocks' \
	$(call equivalence,$(EQUIV)/eco,$(ECO_FINAL)/rast_top.v)

eco-equiv-check: eco-layout eco-synth
	$(MAKE) --no-print-directory eco-equiv > $(ECO)/equiv_check.log 2>&1; \
	status=$$?; grep -E '^equivalence ' $(ECO)/equiv_check.log; \
	python3 checks/pending_filter.py equiv_eco $$( [ $$status -eq 0 ] && echo 0 || echo 1 ) $(ECO)/equiv_check.log

eco-scan-shift: eco-layout
	SIM_EXE=$(SIM_EXE) SCAN_MODELS='tests/models/fakeram7_256x256.v tests/models/fakeram_256x128.v' \
	checks/run_scan_shift.sh rast_top $(CHECKS)/eco $(ECO_FINAL)/rast_top.v $(SLICE_FINAL)/rast_slice.v

eco-xstate: eco-source
	SIM_EXE=$(SIM_EXE) XSTATE_DESIGN=$(ECO_SRC)/rast_top.json checks/run_xstate.sh $(CHECKS)/eco_xstate

eco-floorplan-check: eco-layout
	LEVEL=rast_top CONFIG=flow/rast_top/config.mk SLICE_CHECK_LOG=$(BUILD)/slice/floorplan_check.log DEF=$(ECO_FINAL)/rast_top.def LEFS='$(TOP_CHECK_LEFS)' \
	SPARES_IN_USE=eco/release_1.2.connections \
	openroad -exit -no_splash -threads 4 checks/floorplan_check.tcl > $(ECO)/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note|floorplan check)' $(ECO)/floorplan_check.log; \
	python3 checks/pending_filter.py floorplan_check_eco $$status $(ECO)/floorplan_check.log

eco-flat-timing:
	FLAT_TIMING_TOP_NETLIST=$(ECO_FINAL)/rast_top.v FLAT_TIMING_TOP_SPEF=$(ECO_FINAL)/rast_top.spef checks/run_flat_timing.sh $(CHECKS)/eco_flat

eco-checks: eco-floorplan-check eco-equiv-check eco-xstate eco-scan-shift eco-flat-timing

# the flow's timing of the change's top, and release 1.1's ten worst endpoints of each group before and after it
.PHONY: eco-timing
eco-timing: eco-layout
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_final \
	STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_TREE=1 STAGE_PARASITICS=extracted MODE_SDC=$(CURDIR)/constraints/rast_top.func.sdc \
	TIMING_REPORT=$(CURDIR)/$(ECO)/timing_final > $(ECO)/timing_final.log 2>&1 || { tail -30 $(ECO)/timing_final.log; exit 1; }
	grep -E "^(slow|fast): setup|^cells " $(ECO)/timing_final.log
	python3 eco/path_compare.py $(TOP)/timing_final $(ECO)/timing_final 10 1.0 | tee $(ECO)/path_compare.txt

# picture of the change: the slave's corner of the ECO top with the rerouted nets highlighted
ECO_IMAGE_NETS = net374 net375 net384 net385 net390 _018481_ spare_1_low eco_refuse_size eco_refuse_address0 eco_refuse_address1
.PHONY: eco-image
eco-image: doc/images/rast_top_eco.png

doc/images/rast_top_eco.png: $(ECO_FINAL)/rast_top.def flow/rast_top_eco/image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=600 IMAGE_AREA='0 58 26 80' IMAGE_NETS='$(ECO_IMAGE_NETS)' \
	LAYOUT_LEF='$(TOP_IMAGE_LEF)' openroad -no_init -threads 2 -exit flow/rast_top_eco/image.tcl > $(ECO)/image.log 2>&1 || { tail -20 $(ECO)/image.log; exit 1; }
