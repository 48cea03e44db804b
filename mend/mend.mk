# release 1.5: no register access starts while the core is in reset, as a patch on the copies of releases 1.2 and
# 1.4 and a metal-only change of each product's routed top (release 1.2's ECO top, the grade's top, the derivative's
# top). The rules below the product targets run in the make of each product, whose settings they take.

MEND_ROOT ?= $(BUILD)/mend
MEND_PATCH = mend/release_1.5.patch
MEND_SRC = $(MEND_ROOT)/src
MEND_COMPACT_SRC = $(MEND_ROOT)/compact_src
MEND_GRADE_DESIGN = $(MEND_ROOT)/designs/rast_top_1g50.json

# sources: release 1.2's patched copy and the derivative's, each with the change applied
.PHONY: mend-source
mend-source: $(MEND_SRC)/rast_top.json $(MEND_COMPACT_SRC)/rast_top.json $(MEND_GRADE_DESIGN)

$(MEND_ROOT)/source.sha: $(ECO_SRC)/rast_top.json $(COMPACT_SRC)/rast_top.json FORCE
	$(call stamp,$(shell find $(ECO_SRC) $(COMPACT_SRC) -type f | sort) $(MEND_PATCH) eco/design_json.py compact/design_json.py,)

$(MEND_SRC)/rast_top.json: $(MEND_ROOT)/source.sha
	rm -rf $(MEND_SRC)
	mkdir -p $(MEND_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/designs $(MEND_SRC)/
	patch -d $(MEND_SRC) -p1 --no-backup-if-mismatch --quiet < $(MEND_PATCH)
	python3 eco/design_json.py $(MEND_SRC)/designs/rast_top.json $(MEND_SRC) $@

$(MEND_COMPACT_SRC)/rast_top.json: $(MEND_ROOT)/source.sha $(MEND_SRC)/rast_top.json
	rm -rf $(MEND_COMPACT_SRC)
	mkdir -p $(MEND_COMPACT_SRC)
	cp -r $(COMPACT_SRC)/rtl $(COMPACT_SRC)/tb $(COMPACT_SRC)/tests $(COMPACT_SRC)/designs $(MEND_COMPACT_SRC)/
	patch -d $(MEND_COMPACT_SRC) -p1 --no-backup-if-mismatch --quiet < $(MEND_PATCH)
	python3 compact/design_json.py $(MEND_SRC)/rast_top.json $(MEND_COMPACT_SRC) $@ flow/rast_top_$(COMPACT_NAME)/config.mk

$(MEND_GRADE_DESIGN): $(MEND_SRC)/rast_top.json grade/design_json.py
	mkdir -p $(dir $@)
	python3 grade/design_json.py $< $@ $(GRADE_PERIOD_NS) constraints/rast_top_$(GRADE_NAME).func.sdc flow/rast_top_$(GRADE_NAME)/config.mk

# the change against the copies it starts from: only the register block and the bench may differ
MEND_CHANGED = rtl/rast_regs.sv tb/rast_tb.sv
.PHONY: mend-diff
mend-diff: mend-source
	status=0; \
	for pair in "$(ECO_SRC) $(MEND_SRC)" "$(COMPACT_SRC) $(MEND_COMPACT_SRC)"; do \
	  set -- $$pair; \
	  changed=$$(diff -rq $$1 $$2 | sed -n "s|^Files $$1/\([^ ]*\) and .* differ$$|\1|p" | grep -vx rast_top.json | sort | tr '\n' ' '); \
	  only=$$(diff -rq $$1 $$2 | grep -v '^Files ' || true); \
	  echo "$$2 against $$1: $$changed"; \
	  if [ "$$changed" != "$(sort $(MEND_CHANGED)) " ] || [ -n "$$only" ]; then \
	    echo "FAIL mend-diff: $$2 changes more or other files than $(MEND_CHANGED) $$only"; status=1; fi; \
	done; \
	[ $$status -eq 0 ] && echo "pass mend-diff: $(words $(MEND_CHANGED)) files differ in each copy"; exit $$status

# the three products: each runs the rules below in its own make, on its own routed top
MEND_RELEASE_MAKE = $(MAKE) --no-print-directory MEND_ROOT=$(MEND_ROOT) MEND_DIR=$(MEND_ROOT) MEND_BASE=$(ECO_FINAL) \
	MEND_DESIGN=$(MEND_SRC)/rast_top.json MEND_CONNECTIONS=mend/rast_top.connections \
	MEND_SPARES_BEFORE=eco/release_1.2.connections MEND_KEY=mend MEND_WIDE_NETS=net4319 MEND_WIDE_LAYERS=M2-M6
MEND_GRADE_MAKE = $(GRADE_MAKE) MEND_ROOT=$(MEND_ROOT) MEND_DESIGN=$(MEND_SRC)/rast_top.json \
	MEND_CONNECTIONS=mend/rast_top_1g50.connections MEND_KEY=mend_1g50 MEND_WIDE_NETS=net24372 MEND_WIDE_LAYERS=M2-M6
MEND_COMPACT_MAKE = $(COMPACT_MAKE) MEND_ROOT=$(MEND_ROOT) MEND_DESIGN=$(MEND_COMPACT_SRC)/rast_top.json \
	MEND_CONNECTIONS=mend/rast_top_compact.connections MEND_KEY=mend_compact \
	TOP_SCAN_MODELS='$(COMPACT_MODELS)' MEND_SCAN_PLUSARGS=+macro_clock_off \
	MEND_FLAT_TIMING='FLAT_TIMING_SHIFT_SDC=constraints/rast_top_compact.shift.sdc FLAT_TIMING_QUEUE_MACRO=fakeram_256x64 FLAT_TIMING_SRAMS=40'

.PHONY: mend-layout grade-mend-layout compact-mend-layout mend-all mend-checks grade-mend-checks compact-mend-checks mend-checks-all
mend-layout: mend-source eco-layout eco-views
	$(MEND_RELEASE_MAKE) mend-synth-one mend-layout-one mend-views-one

grade-mend-layout: mend-source grade-top
	$(MEND_GRADE_MAKE) mend-synth-one mend-layout-one mend-views-one

compact-mend-layout: mend-source compact-top
	$(MEND_COMPACT_MAKE) mend-synth-one mend-layout-one mend-views-one

mend-all: mend-layout grade-mend-layout compact-mend-layout

mend-checks: mend-layout
	$(MEND_RELEASE_MAKE) mend-checks-one

grade-mend-checks: grade-mend-layout
	$(MEND_GRADE_MAKE) mend-checks-one

compact-mend-checks: compact-mend-layout
	$(MEND_COMPACT_MAKE) mend-checks-one

mend-checks-all: mend-diff mend-checks grade-mend-checks compact-mend-checks

# CI's part: the layout checks of each change, then its working copies removed
.PHONY: mend-ci grade-mend-ci compact-mend-ci
mend-ci: mend-layout
	$(MEND_RELEASE_MAKE) mend-layout-checks-one mend-ci-prune-one

grade-mend-ci: grade-mend-layout
	$(MEND_GRADE_MAKE) mend-layout-checks-one mend-ci-prune-one

compact-mend-ci: compact-mend-layout
	$(MEND_COMPACT_MAKE) mend-layout-checks-one mend-ci-prune-one

# rules of one product: its start (the routed top), the change's connections and the patched description
MEND_DIR ?= $(BUILD)/mend
MEND_BASE ?= $(TOP_FINAL)
MEND_SYNTH = $(MEND_DIR)/synth
MEND_FINAL = $(MEND_DIR)/final
MEND_VIEWS = $(MEND_DIR)/views
MEND_ORFS_DIR = $(MEND_DIR)/orfs
MEND_RESULTS = $(MEND_ORFS_DIR)/results/asap7/rast_top/mend
MEND_ORFS = $(TOP_ORFS) WORK_HOME=$(CURDIR)/$(MEND_ORFS_DIR) FLOW_VARIANT=mend
MEND_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MEND_DESIGN)"))["files"]))' 2>/dev/null)

# synthesis of the patched copy, as the product's top was synthesized
.PHONY: mend-synth-one mend-layout-one mend-views-one mend-checks-one
mend-synth-one: $(MEND_SYNTH)/rast_top.v

$(MEND_SYNTH)/inputs.sha: FORCE
	$(call stamp,$(MEND_RTL) $(TOP_SDC) tools/synth.tcl,$(SS_LIBERTY) $(MEMORY_LIBERTY) $(KIT_LEF))

$(MEND_SYNTH)/rast_top.v: $(MEND_SYNTH)/inputs.sha
	rm -f $@
	SYNTH_TOP=rast_top SYNTH_RTL='$(MEND_RTL)' SYNTH_BLACKBOXES=rast_slice SYNTH_SDC=$(TOP_SDC) \
	SYNTH_SDC_DIR=$(SIGNOFF_DIR) SYNTH_LIBERTY='$(SS_LIBERTY) $(MEMORY_LIBERTY)' SYNTH_LEF='$(KIT_LEF)' \
	$(call synthesize,$(MEND_SYNTH)) > $(MEND_SYNTH)/synth.log 2>&1 || { tail -20 $(MEND_SYNTH)/synth.log; exit 1; }
	cat $(MEND_SYNTH)/counts.rpt

# the spare cells reconnected as the product's list gives, only the touched nets routed again on M2 and M3, then
# the stock final report, netlist and GDS; the grades that extract their final parasitics with OpenROAD do so here
mend-layout-one: $(MEND_FINAL)/rast_top.gds

$(MEND_DIR)/layout.sha: FORCE
	$(call stamp,$(MEND_BASE)/rast_top.odb $(MEND_BASE)/rast_top.sdc $(MEND_CONNECTIONS) flow/rast_top_eco/metal_eco.tcl $(TOP_FLOW_FILES),$(MEND_ORFS) $(ECO_SIGNAL_LAYERS) $(MEND_WIDE_NETS) $(MEND_WIDE_LAYERS))

$(MEND_FINAL)/rast_top.gds: $(MEND_DIR)/layout.sha
	rm -rf $(MEND_RESULTS) $(MEND_FINAL)
	mkdir -p $(MEND_RESULTS) $(MEND_FINAL)
	cp $(MEND_BASE)/rast_top.odb $(MEND_RESULTS)/5_route.odb
	cp $(MEND_BASE)/rast_top.sdc $(MEND_RESULTS)/5_route.sdc
	$(MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rast_top_eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_0_metal_eco \
	ECO_CONNECTIONS=$(CURDIR)/$(MEND_CONNECTIONS) ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) ECO_WIDE_NETS='$(MEND_WIDE_NETS)' ECO_WIDE_LAYERS=$(MEND_WIDE_LAYERS) > $(MEND_DIR)/layout.log 2>&1 || { tail -30 $(MEND_DIR)/layout.log; exit 1; }
	$(MEND_ORFS) do-6_final.sdc do-6_report do-gds > $(MEND_DIR)/final.log 2>&1 || { tail -30 $(MEND_DIR)/final.log; exit 1; }
	for kind in odb def v sdc spef; do cp $(MEND_RESULTS)/6_final.$$kind $(MEND_FINAL)/rast_top.$$kind; done
ifneq ($(GRADE),)
	$(call final_extract,$(MEND_FINAL)/rast_top,$(TOP_CHECK_LEFS))
endif
	cp $(MEND_RESULTS)/6_final.gds $@

# views for an integrator, each in a session of its own, from the product's view constraints
MEND_VIEW_RUN = $(MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl $(TOP_VIEW_LIBS) \
	VIEW_ODB=$(CURDIR)/$(MEND_FINAL)/rast_top.odb VIEW_SPEF=$(CURDIR)/$(MEND_FINAL)/rast_top.spef \
	VIEW_SDC=$(CURDIR)/$(TOP_VIEWS)/rast_top.views.sdc
mend-views-one: $(MEND_VIEWS)/rast_top.lef $(foreach corner,SS TT FF,$(MEND_VIEWS)/rast_top_$(corner).lib)

$(MEND_VIEWS)/rast_top_%.lib: $(MEND_FINAL)/rast_top.gds $(TOP_VIEWS)/rast_top.views.sdc flow/common/write_views.tcl
	mkdir -p $(dir $@)
	$(MEND_VIEW_RUN) RUN_LOG_NAME_STEM=views_$* CORNERS=$(call view_corner,$*) VIEW_LIB=$(CURDIR)/$@ > $(MEND_VIEWS)/views_$*.log 2>&1 || { tail -30 $(MEND_VIEWS)/views_$*.log; exit 1; }

$(MEND_VIEWS)/rast_top.lef: $(MEND_FINAL)/rast_top.gds $(TOP_VIEWS)/rast_top.views.sdc flow/common/write_views.tcl
	mkdir -p $(dir $@)
	$(MEND_VIEW_RUN) RUN_LOG_NAME_STEM=views_lef CORNERS=slow VIEW_LEF=$(CURDIR)/$@ > $(MEND_VIEWS)/views_lef.log 2>&1 || { tail -30 $(MEND_VIEWS)/views_lef.log; exit 1; }

# own checks: the router's DRC count, the floorplan with every spare cell in use and equivalence with the patched
# RTL (CI's set), then scan shift through every chain, four-state reset of the patched RTL and flat timing through
# the slices; every check runs, and the target fails if any of them did
MEND_CHECKS = $(MEND_DIR)/checks
MEND_SPARES = $(MEND_DIR)/spares_in_use.txt
.PHONY: mend-layout-checks-one mend-ci-prune-one
mend-layout-checks-one:
	status=0; mkdir -p $(MEND_CHECKS); \
	python3 checks/route_drc.py $(MEND_ORFS_DIR)/reports/asap7/rast_top/mend/6_eco_drc.rpt > $(MEND_CHECKS)/route_drc.log 2>&1; \
	drc=$$?; cat $(MEND_CHECKS)/route_drc.log; python3 checks/pending_filter.py route_drc_$(MEND_KEY) $$drc $(MEND_CHECKS)/route_drc.log || status=1; \
	cat $(MEND_SPARES_BEFORE) $(MEND_CONNECTIONS) > $(MEND_SPARES); \
	LEVEL=rast_slice CONFIG=flow/rast_slice/config.mk DEF=$(SLICE_FINAL)/rast_slice.def LEFS='$(CHECK_LEFS)' \
	openroad -exit -no_splash -threads 4 checks/floorplan_check.tcl > $(MEND_CHECKS)/slice_floorplan_check.log 2>&1; \
	LEVEL=rast_top CONFIG=flow/rast_top/config.mk SLICE_CHECK_LOG=$(MEND_CHECKS)/slice_floorplan_check.log \
	$(if $(FLOORPLAN_PLAN),FLOORPLAN_PLAN=$(FLOORPLAN_PLAN)) DEF=$(MEND_FINAL)/rast_top.def LEFS='$(TOP_CHECK_LEFS)' SPARES_IN_USE=$(MEND_SPARES) \
	openroad -exit -no_splash -threads 4 checks/floorplan_check.tcl > $(MEND_CHECKS)/floorplan_check.log 2>&1; \
	floorplan=$$?; grep -E '^(pass|FAIL|note|floorplan check)' $(MEND_CHECKS)/floorplan_check.log; \
	python3 checks/pending_filter.py floorplan_check_$(MEND_KEY) $$floorplan $(MEND_CHECKS)/floorplan_check.log || status=1; \
	$(MAKE) --no-print-directory mend-equiv-one > $(MEND_CHECKS)/equiv_check.log 2>&1; \
	equiv=$$?; grep -E '^equivalence ' $(MEND_CHECKS)/equiv_check.log; \
	python3 checks/pending_filter.py equiv_$(MEND_KEY) $$( [ $$equiv -eq 0 ] && echo 0 || echo 1 ) $(MEND_CHECKS)/equiv_check.log || status=1; \
	exit $$status

mend-checks-one:
	status=0; \
	$(MAKE) --no-print-directory mend-layout-checks-one || status=1; \
	SIM_EXE=$(SIM_EXE) SCAN_MODELS='$(TOP_SCAN_MODELS)' SCAN_PLUSARGS='$(MEND_SCAN_PLUSARGS)' \
	checks/run_scan_shift.sh rast_top $(MEND_CHECKS)/scan $(MEND_FINAL)/rast_top.v $(SLICE_FINAL)/rast_slice.v || status=1; \
	SIM_EXE=$(SIM_EXE) XSTATE_DESIGN=$(MEND_DESIGN) XSTATE_MODELS='tests/models/ICGx1_ASAP7_75t_R.v $(TOP_SCAN_MODELS)' \
	checks/run_xstate.sh $(MEND_CHECKS)/xstate || status=1; \
	FLAT_TIMING_TOP_NETLIST=$(MEND_FINAL)/rast_top.v FLAT_TIMING_TOP_SPEF=$(MEND_FINAL)/rast_top.spef \
	FLAT_TIMING_SLICE_NETLIST=$(SLICE_FINAL)/rast_slice.v FLAT_TIMING_SLICE_SPEF=$(SLICE_FINAL)/rast_slice.spef \
	FLAT_TIMING_FUNC_SDC=$(TOP_SDC) $(MEND_FLAT_TIMING) \
	checks/run_flat_timing.sh $(MEND_CHECKS)/flat || status=1; \
	exit $$status

# CI's disk (checks/ci.mk): the change's working copies once its final files and views are made
mend-ci-prune-one:
	$(call ci_prune,$(MEND_DIR),$(MEND_RESULTS),rast_top)

.PHONY: mend-equiv-one
mend-equiv-one:
	EQUIV_TOP=rast_top EQUIV_RTL='$(MEND_RTL)' EQUIV_LIBERTY='$(SS_LIBERTY) $(MEMORY_LIBERTY)' EQUIV_BLACKBOXES=rast_slice \
	EQUIV_CLOCKS='clk hclk' EQUIV_RESETS='rst_n=0 hresetn=0' EQUIV_RESET_CYCLES=1 EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_SYNTH_NETLIST=$(MEND_SYNTH)/rast_top.v EQUIV_OPTIONS='cloned_gates=allow settle_on=two_clocks' \
	$(call equivalence,$(MEND_DIR)/equiv,$(MEND_FINAL)/rast_top.v)

# hand-off sets of release 1.5, the delivered set of each product: the changed top, beside the slice of the release
# that it changes (the derivative's is release 1.2's, in build/handoff/rast_slice), with a manifest that marks each
# file as the same as in that release's set or changed
HANDOFF = $(BUILD)/handoff
MEND_GRADE_BUILD = $(GRADE_BUILD)/mend
MEND_COMPACT_BUILD = $(COMPACT_BUILD)/mend
define mend_handoff
	rm -rf $(1)
	mkdir -p $(1)/rast_top
	$(if $(7),cp -r $(5)/rast_slice $(1)/rast_slice)
	cp $(2)/final/rast_top.gds $(2)/views/rast_top.lef $(foreach corner,SS TT FF,$(2)/views/rast_top_$(corner).lib) \
	  $(2)/final/rast_top.v $(2)/final/rast_top.spef $(1)/rast_top/
	cp constraints/rast_top$(3).func.sdc $(1)/rast_top/rast_top.func.sdc
	cp constraints/rast_top$(4).shift.sdc $(1)/rast_top/rast_top.shift.sdc
	python3 flow/common/pin_table.py $(1)/rast_top/rast_top.lef > $(1)/rast_top/rast_top.pins.txt
	python3 flow/common/manifest.py $(1) $(1)/MANIFEST.txt --previous $(5) --previous-name "$(6)"
	grep -E ' (same|changed|new) +rast_' $(1)/MANIFEST.txt
endef
.PHONY: handoff
handoff: handoff-1.2 grade-handoff compact-handoff mend-all
	$(call mend_handoff,$(HANDOFF),$(MEND_ROOT),,,$(HANDOFF_1_2),release 1.2,slice)
	$(call mend_handoff,$(HANDOFF)_$(GRADE_NAME),$(MEND_GRADE_BUILD),_$(GRADE_NAME),,$(GRADE_HANDOFF),release 1.3,slice)
	$(call mend_handoff,$(HANDOFF)_$(COMPACT_NAME),$(MEND_COMPACT_BUILD),_$(COMPACT_NAME),_$(COMPACT_NAME),$(COMPACT_HANDOFF),release 1.4,)

# the changed corner of each top, with the change's nets highlighted
MEND_IMAGE_NETS = mend_read_enable
.PHONY: mend-images
mend-images: doc/images/rast_top_mend.png

doc/images/rast_top_mend.png: $(MEND_ROOT)/final/rast_top.def flow/rast_top_eco/image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=600 IMAGE_AREA='0 70 30 115' IMAGE_NETS='$(MEND_IMAGE_NETS) _019574_ net4319' \
	LAYOUT_LEF='$(TOP_IMAGE_LEF)' openroad -no_init -threads 2 -exit flow/rast_top_eco/image.tcl > $(MEND_ROOT)/image.log 2>&1 || { tail -20 $(MEND_ROOT)/image.log; exit 1; }

# the flow's timing of the changed top, on the router's extraction, at both corners
.PHONY: mend-timing mend-timing-one grade-mend-timing compact-mend-timing
mend-timing-one:
	$(MEND_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl RUN_LOG_NAME_STEM=timing_final \
	STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_TREE=1 STAGE_PARASITICS=extracted MODE_SDC=$(CURDIR)/$(TOP_SDC) \
	TIMING_REPORT=$(CURDIR)/$(MEND_DIR)/timing_final > $(MEND_DIR)/timing_final.log 2>&1 || { tail -30 $(MEND_DIR)/timing_final.log; exit 1; }
	grep -E "^(slow|fast): setup|^cells " $(MEND_DIR)/timing_final.log

mend-timing: mend-layout
	$(MEND_RELEASE_MAKE) mend-timing-one

grade-mend-timing: grade-mend-layout
	$(MEND_GRADE_MAKE) mend-timing-one

compact-mend-timing: compact-mend-layout
	$(MEND_COMPACT_MAKE) mend-timing-one
