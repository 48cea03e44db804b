# release 1.3: the 1.50 GHz grade of both levels, built from release 1.2's patched sources with the grade's own
# constraints and flow settings, under its own build folder

GRADE_NAME = 1g50
GRADE_BUILD = $(BUILD)/$(GRADE_NAME)
GRADE_MAKE = $(MAKE) --no-print-directory GRADE=$(GRADE_NAME) BUILD=$(GRADE_BUILD) TOP_DESIGN=$(ECO_SRC)/rast_top.json

.PHONY: grade-slice grade-top grade-slice-synth grade-top-synth grade-retime grade-designs

# design descriptions of the grade for sign-off: the core clock at the grade's period, so that the bench and the
# workload's power run at it, and the grade's constraints
GRADE_PERIOD_NS = 0.666667
GRADE_DESIGNS = $(GRADE_BUILD)/designs
grade-designs: $(GRADE_DESIGNS)/rast_slice.json $(GRADE_DESIGNS)/rast_top.json

$(GRADE_DESIGNS)/rast_slice.json: designs/rast_slice.json grade/design_json.py
	mkdir -p $(dir $@)
	python3 grade/design_json.py $< $@ $(GRADE_PERIOD_NS) constraints/rast_slice_$(GRADE_NAME).func.sdc flow/rast_slice_$(GRADE_NAME)/config.mk

$(GRADE_DESIGNS)/rast_top.json: $(ECO_SRC)/rast_top.json grade/design_json.py
	mkdir -p $(dir $@)
	python3 grade/design_json.py $< $@ $(GRADE_PERIOD_NS) constraints/rast_top_$(GRADE_NAME).func.sdc flow/rast_top_$(GRADE_NAME)/config.mk

grade-slice-synth:
	$(GRADE_MAKE) slice-synth

grade-slice: grade-designs
	$(GRADE_MAKE) slice-final slice-views slice-prf-ports

# the top takes release 1.2's function, the frozen RTL with the change applied
grade-top-synth: eco-source
	$(GRADE_MAKE) top-synth

grade-top: eco-source grade-slice
	$(GRADE_MAKE) top-final top-views

# release 1.2's final slice and ECO top timed at the grade's period, for the grade's plan: every endpoint's worst
# path at SS and at FF, one corner a session, summed up by path class
RETIME = $(GRADE_BUILD)/retime
RETIME_SLICE_ODB ?= $(SLICE_FINAL)/rast_slice.odb
RETIME_SLICE_SPEF ?= $(SLICE_FINAL)/rast_slice.spef
RETIME_TOP_ODB ?= $(ECO_FINAL)/rast_top.odb
RETIME_TOP_SPEF ?= $(ECO_FINAL)/rast_top.spef
retime_run = RUN_SCRIPT=$(CURDIR)/flow/common/retime.tcl RUN_LOG_NAME_STEM=retime_$(2) CORNERS=$(call view_corner,$(2)) \
	VIEW_ODB=$(abspath $(3)) VIEW_SPEF=$(abspath $(4)) MODE_SDC=$(CURDIR)/$(5) RETIME_ENDS=$(abspath $(RETIME))/$(1)_$(2).tsv \
	> $(RETIME)/$(1)_$(2).log 2>&1 || { tail -20 $(RETIME)/$(1)_$(2).log; exit 1; }
grade-retime: flow/common/retime.tcl grade/path_classes.py
	mkdir -p $(RETIME)
	$(SLICE_ORFS) run $(call retime_run,rast_slice,SS,$(RETIME_SLICE_ODB),$(RETIME_SLICE_SPEF),constraints/rast_slice_$(GRADE_NAME).func.sdc)
	$(SLICE_ORFS) run $(call retime_run,rast_slice,FF,$(RETIME_SLICE_ODB),$(RETIME_SLICE_SPEF),constraints/rast_slice_$(GRADE_NAME).func.sdc)
	$(TOP_ORFS) run $(call retime_run,rast_top,SS,$(RETIME_TOP_ODB),$(RETIME_TOP_SPEF),constraints/rast_top_$(GRADE_NAME).func.sdc)
	$(TOP_ORFS) run $(call retime_run,rast_top,FF,$(RETIME_TOP_ODB),$(RETIME_TOP_SPEF),constraints/rast_top_$(GRADE_NAME).func.sdc)
	python3 grade/path_classes.py $(RETIME) > $(RETIME)/summary.txt
	cat $(RETIME)/summary.txt

# own checks of the grade, as release 1.2's: the floorplan as it stands, the feed points, the router's DRC count,
# equivalence of both final netlists with the patched RTL, scan shift through every chain, four-state reset of
# the patched RTL, flat timing through the slices, and the drop-in comparison with release 1.2
.PHONY: grade-floorplan-check grade-route-drc grade-equiv grade-scan-shift grade-xstate grade-flat-timing grade-checks
grade-floorplan-check: eco-source
	status=0; \
	$(GRADE_MAKE) floorplan-check-slice || status=1; \
	$(GRADE_MAKE) floorplan-check-top || status=1; \
	$(GRADE_MAKE) sources-check-top || status=1; \
	exit $$status

grade-route-drc: eco-source
	status=0; \
	$(GRADE_MAKE) route-drc-slice || status=1; \
	$(GRADE_MAKE) route-drc-top || status=1; \
	exit $$status

grade-equiv: eco-source
	status=0; \
	$(GRADE_MAKE) slice-equiv || status=1; \
	$(GRADE_MAKE) equiv-check-top || status=1; \
	exit $$status

grade-scan-shift: eco-source
	status=0; \
	$(GRADE_MAKE) slice-scan-shift || status=1; \
	$(GRADE_MAKE) top-scan-shift || status=1; \
	exit $$status

# the grade carries release 1.2's RTL, so its four-state check reads the same patched copy
grade-xstate: eco-source
	SIM_EXE=$(SIM_EXE) XSTATE_DESIGN=$(ECO_SRC)/rast_top.json checks/run_xstate.sh $(GRADE_BUILD)/checks/xstate

grade-flat-timing:
	FLAT_TIMING_TOP_NETLIST=$(GRADE_BUILD)/top/final/rast_top.v FLAT_TIMING_TOP_SPEF=$(GRADE_BUILD)/top/final/rast_top.spef \
	FLAT_TIMING_SLICE_NETLIST=$(GRADE_BUILD)/slice/final/rast_slice.v FLAT_TIMING_SLICE_SPEF=$(GRADE_BUILD)/slice/final/rast_slice.spef \
	FLAT_TIMING_FUNC_SDC=constraints/rast_top_$(GRADE_NAME).func.sdc checks/run_flat_timing.sh $(GRADE_BUILD)/checks/flat

grade-checks: grade-floorplan-check grade-route-drc grade-equiv grade-scan-shift grade-xstate grade-flat-timing dropin-check

# release 1.3's hand-off set of the grade, one folder a level, with the files named as in release 1.2's set so that
# the manifest marks each as the same as release 1.2's or changed; the grade's functional SDCs stand under release
# 1.2's names. Release 1.5's grade set, which `make handoff` gathers, is marked against it.
GRADE_HANDOFF = $(BUILD)/handoff_release_1.3
GRADE_SLICE = $(GRADE_BUILD)/slice
GRADE_TOP = $(GRADE_BUILD)/top
.PHONY: grade-handoff
grade-handoff: handoff-1.2
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_HANDOFF)/rast_slice $(GRADE_HANDOFF)/rast_top
	cp $(GRADE_SLICE)/final/rast_slice.gds $(GRADE_SLICE)/views/rast_slice.lef $(foreach corner,SS TT FF,$(GRADE_SLICE)/views/rast_slice_$(corner).lib) \
	  $(GRADE_SLICE)/final/rast_slice.v $(GRADE_SLICE)/final/rast_slice.spef constraints/rast_slice.shift.sdc \
	  $(GRADE_SLICE)/reports/prf_ports_SS.rpt $(GRADE_SLICE)/reports/prf_ports_FF.rpt $(GRADE_HANDOFF)/rast_slice/
	cp constraints/rast_slice_$(GRADE_NAME).func.sdc $(GRADE_HANDOFF)/rast_slice/rast_slice.func.sdc
	cp $(GRADE_TOP)/final/rast_top.gds $(GRADE_TOP)/views/rast_top.lef $(foreach corner,SS TT FF,$(GRADE_TOP)/views/rast_top_$(corner).lib) \
	  $(GRADE_TOP)/final/rast_top.v $(GRADE_TOP)/final/rast_top.spef constraints/rast_top.shift.sdc $(GRADE_HANDOFF)/rast_top/
	cp constraints/rast_top_$(GRADE_NAME).func.sdc $(GRADE_HANDOFF)/rast_top/rast_top.func.sdc
	python3 flow/common/pin_table.py $(GRADE_HANDOFF)/rast_slice/rast_slice.lef > $(GRADE_HANDOFF)/rast_slice/rast_slice.pins.txt
	python3 flow/common/pin_table.py $(GRADE_HANDOFF)/rast_top/rast_top.lef > $(GRADE_HANDOFF)/rast_top/rast_top.pins.txt
	python3 flow/common/manifest.py $(GRADE_HANDOFF) $(GRADE_HANDOFF)/MANIFEST.txt --previous $(HANDOFF_1_2) --previous-name "release 1.2"
	grep -E ' (same|changed|new) +rast_' $(GRADE_HANDOFF)/MANIFEST.txt

# the flow's timing of the grade's final slice and release 1.5's top against sign-off's, endpoint by endpoint; the flow's session reads
# its parasitics before the constraints, as the grade's ECO takes its port references
GRADE_CORRELATION = $(GRADE_BUILD)/correlation
.PHONY: grade-correlation
grade-correlation:
	status=0; \
	$(GRADE_MAKE) correlation-slice CORR_FIXES=order CORR_SLICE_SIGNOFF=$(BUILD)/signoff/rast_slice_$(GRADE_NAME) \
	  CORR_SLICE_SDC=constraints/rast_slice_$(GRADE_NAME).func.sdc CORR_SLICE_OUT=$(GRADE_CORRELATION)/slice || status=1; \
	$(GRADE_MAKE) correlation-top CORR_FIXES=order CORR_TOP_SIGNOFF=$(BUILD)/signoff/rast_top_$(GRADE_NAME)_mend \
	  CORR_TOP_ODB=$(GRADE_BUILD)/mend/final/rast_top.odb CORR_TOP_SPEF=$(GRADE_BUILD)/mend/final/rast_top.spef \
	  CORR_TOP_SDC=constraints/rast_top_$(GRADE_NAME).func.sdc CORR_TOP_OUT=$(GRADE_CORRELATION)/top || status=1; \
	exit $$status

# pictures of the grade's final slice and top
.PHONY: grade-image
grade-image: doc/images/rast_slice_1g50.png doc/images/rast_top_1g50.png

doc/images/rast_slice_1g50.png: $(GRADE_SLICE)/final/rast_slice.def flow/common/save_image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ $(SLICE_IMAGE) > $(GRADE_SLICE)/image_final.log 2>&1 || { tail -20 $(GRADE_SLICE)/image_final.log; exit 1; }

doc/images/rast_top_1g50.png: $(GRADE_TOP)/final/rast_top.def flow/common/save_image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=600 \
	LAYOUT_LEF='$(filter-out $(SLICE_VIEWS)/rast_slice.lef,$(TOP_IMAGE_LEF)) $(GRADE_SLICE)/views/rast_slice.lef' \
	openroad -no_init -threads 2 -exit flow/common/save_image.tcl > $(GRADE_TOP)/image_final.log 2>&1 || { tail -20 $(GRADE_TOP)/image_final.log; exit 1; }
