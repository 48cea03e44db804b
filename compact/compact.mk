# release 1.4: the compact derivative, release 1.2's block with each queue on two half-width memories and every
# memory clock gated, in a shorter outline, under its own build folder

COMPACT_NAME = compact
COMPACT_BUILD = $(BUILD)/$(COMPACT_NAME)
COMPACT_SRC = $(COMPACT_BUILD)/src
COMPACT_PATCH = compact/release_1.4.patch

# the derivative's sources: release 1.2's patched copy with the derivative's change on top
.PHONY: compact-source compact-diff
compact-source: $(COMPACT_SRC)/rast_top.json

$(COMPACT_BUILD)/source.sha: $(ECO_SRC)/rast_top.json FORCE
	$(call stamp,$(ECO_SRC)/rast_top.json $(shell find $(ECO_SRC) -type f | sort) $(COMPACT_PATCH) compact/design_json.py,)

$(COMPACT_SRC)/rast_top.json: $(COMPACT_BUILD)/source.sha
	rm -rf $(COMPACT_SRC)
	mkdir -p $(COMPACT_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/tests $(ECO_SRC)/designs $(COMPACT_SRC)/
	patch -d $(COMPACT_SRC) -p1 --no-backup-if-mismatch --quiet < $(COMPACT_PATCH)
	python3 compact/design_json.py $(ECO_SRC)/rast_top.json $(COMPACT_SRC) $@ flow/rast_top_$(COMPACT_NAME)/config.mk

# the derivative against release 1.2's patched copy: only the two memory wrappers and the two modules that feed
# them their scan enable may differ
COMPACT_CHANGED = rtl/rast_sram_256x128.sv rtl/rast_sram_256x256.sv rtl/rast_queue.sv rtl/rast_depth_store.sv
compact-diff: compact-source
	diff -r $(ECO_SRC) $(COMPACT_SRC) > $(COMPACT_BUILD)/source.diff; test $$? -le 1
	diff -rq $(ECO_SRC) $(COMPACT_SRC) | sed -n 's|^Files $(ECO_SRC)/\([^ ]*\) and .* differ$$|\1|p' | grep -vx rast_top.json \
	  > $(COMPACT_BUILD)/source.changed || true
	diff -rq $(ECO_SRC) $(COMPACT_SRC) | grep -v '^Files ' > $(COMPACT_BUILD)/source.only || true
	cat $(COMPACT_BUILD)/source.changed $(COMPACT_BUILD)/source.only
	test "$$(sort $(COMPACT_BUILD)/source.changed | tr '\n' ' ')" = "$(sort $(COMPACT_CHANGED)) " -a ! -s $(COMPACT_BUILD)/source.only \
	  || { echo "FAIL compact-diff: the derivative changes more or other files than $(COMPACT_CHANGED)"; exit 1; }
	echo "pass compact-diff: $(words $(COMPACT_CHANGED)) files differ from release 1.2's patched copy"

# synthesis and layout of the derivative's top, on release 1.2's slice
COMPACT_MAKE = $(MAKE) --no-print-directory GRADE=$(COMPACT_NAME) BUILD=$(COMPACT_BUILD) SLICE=$(BUILD)/slice \
	TOP_DESIGN=$(COMPACT_SRC)/rast_top.json QUEUE_MACRO=fakeram_256x64 TOP_SLICE_VIEW_PREREQUISITES= \
	TOP_SOURCES_TOML=signoff/rast_top_compact.sources.toml FLOORPLAN_PLAN=compact
.PHONY: compact-top-synth compact-top
compact-top-synth: compact-source
	$(COMPACT_MAKE) top-synth

compact-top: compact-source slice-views
	$(COMPACT_MAKE) top-final top-views

# one stage of the derivative's top while working: make compact-stage STAGE_TARGET=top-place
compact-stage: compact-source
	$(COMPACT_MAKE) $(STAGE_TARGET)
.PHONY: compact-stage

# the derivative's memory models: the bench's queue read log is declared by release 1.2's model file and the
# half-width model fills it; both of the derivative's models check their gated clock, which the scan shift turns off,
# since the gates are open in shift by design
COMPACT_MODELS = tests/models/fakeram7_256x256_gated.v tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v
COMPACT_CHECK_MAKE = $(COMPACT_MAKE) TOP_SCAN_MODELS='$(COMPACT_MODELS)'

# own checks of the derivative, as release 1.2's top has them
.PHONY: compact-floorplan-check compact-route-drc compact-equiv compact-scan-shift compact-xstate compact-flat-timing \
	compact-sources compact-checks
# The top's check holds its chains to the slice's longest, from the slice's own check, which runs here into a log of the
# derivative's, since CI's release chain may write release 1.2's at the same time.
COMPACT_SLICE_CHECK_LOG = $(COMPACT_BUILD)/slice_floorplan_check.log
compact-floorplan-check: compact-source slice-final
	LEVEL=rast_slice CONFIG=flow/rast_slice/config.mk DEF=$(SLICE)/final/rast_slice.def LEFS='$(CHECK_LEFS)' \
	openroad -exit -no_splash -threads 4 checks/floorplan_check.tcl > $(COMPACT_SLICE_CHECK_LOG) 2>&1 || true
	status=0; \
	$(COMPACT_CHECK_MAKE) TOP_SLICE_CHECK_LOG=$(COMPACT_SLICE_CHECK_LOG) floorplan-check-top || status=1; \
	$(COMPACT_CHECK_MAKE) sources-check-top || status=1; \
	exit $$status

compact-sources: compact-source
	$(COMPACT_MAKE) top-sources

compact-route-drc: compact-source
	$(COMPACT_CHECK_MAKE) route-drc-top

compact-equiv: compact-source
	$(COMPACT_CHECK_MAKE) equiv-check-top

compact-scan-shift: compact-source
	SCAN_PLUSARGS=+macro_clock_off $(COMPACT_CHECK_MAKE) top-scan-shift

compact-xstate: compact-source
	SIM_EXE=$(SIM_EXE) XSTATE_DESIGN=$(COMPACT_SRC)/rast_top.json \
	XSTATE_MODELS='tests/models/ICGx1_ASAP7_75t_R.v $(COMPACT_MODELS)' checks/run_xstate.sh $(COMPACT_BUILD)/checks/xstate

compact-flat-timing:
	FLAT_TIMING_TOP_NETLIST=$(COMPACT_BUILD)/top/final/rast_top.v FLAT_TIMING_TOP_SPEF=$(COMPACT_BUILD)/top/final/rast_top.spef \
	FLAT_TIMING_FUNC_SDC=constraints/rast_top_compact.func.sdc FLAT_TIMING_SHIFT_SDC=constraints/rast_top_compact.shift.sdc \
	FLAT_TIMING_QUEUE_MACRO=fakeram_256x64 FLAT_TIMING_SRAMS=40 checks/run_flat_timing.sh $(COMPACT_BUILD)/checks/flat

compact-checks: compact-diff compact-floorplan-check compact-route-drc compact-equiv compact-scan-shift compact-xstate compact-flat-timing

# the flow's timing of release 1.5's derivative top against sign-off's, endpoint by endpoint, as for the grade
COMPACT_CORRELATION = $(COMPACT_BUILD)/correlation
COMPACT_SIGNOFF ?= $(BUILD)/signoff/rast_top_compact_mend
.PHONY: compact-correlation
compact-correlation: compact-source
	$(COMPACT_MAKE) correlation-top CORR_FIXES=order CORR_TOP_SIGNOFF=$(COMPACT_SIGNOFF) \
	  CORR_TOP_ODB=$(COMPACT_BUILD)/mend/final/rast_top.odb CORR_TOP_SPEF=$(COMPACT_BUILD)/mend/final/rast_top.spef \
	  CORR_TOP_SDC=constraints/rast_top_compact.func.sdc CORR_TOP_OUT=$(COMPACT_CORRELATION)/top

# release 1.4's hand-off set of the derivative, its top alone (the slice is release 1.2's), named as in release 1.2's
# set so that the manifest marks each file as the same as release 1.2's or changed; its SDCs stand under release 1.2's
# names. Release 1.5's derivative set, which `make handoff` gathers, is marked against it.
COMPACT_HANDOFF = $(BUILD)/handoff_release_1.4
COMPACT_TOP = $(COMPACT_BUILD)/top
.PHONY: compact-handoff
compact-handoff: handoff-1.2
	rm -rf $(COMPACT_HANDOFF)
	mkdir -p $(COMPACT_HANDOFF)/rast_top
	cp $(COMPACT_TOP)/final/rast_top.gds $(COMPACT_TOP)/views/rast_top.lef $(foreach corner,SS TT FF,$(COMPACT_TOP)/views/rast_top_$(corner).lib) \
	  $(COMPACT_TOP)/final/rast_top.v $(COMPACT_TOP)/final/rast_top.spef $(COMPACT_HANDOFF)/rast_top/
	cp constraints/rast_top_$(COMPACT_NAME).func.sdc $(COMPACT_HANDOFF)/rast_top/rast_top.func.sdc
	cp constraints/rast_top_$(COMPACT_NAME).shift.sdc $(COMPACT_HANDOFF)/rast_top/rast_top.shift.sdc
	python3 flow/common/pin_table.py $(COMPACT_HANDOFF)/rast_top/rast_top.lef > $(COMPACT_HANDOFF)/rast_top/rast_top.pins.txt
	python3 flow/common/manifest.py $(COMPACT_HANDOFF) $(COMPACT_HANDOFF)/MANIFEST.txt --previous $(HANDOFF_1_2) --previous-name "release 1.2"
	grep -E ' (same|changed|new) +rast_' $(COMPACT_HANDOFF)/MANIFEST.txt

# the derivative's layout in CI, judged as the grade's top is, and its function on the derivative's sources
.PHONY: compact-layout compact-function compact-unit test-compact test-compact-function
compact-layout: compact-top
	signoff run signoff/$(COMPACT_LEVEL).toml --only placement,macros,grid,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_compact_layout

compact-function: compact-source mend-source
	signoff run signoff/$(COMPACT_LEVEL)_mend.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_compact_function

COMPACT_LEVEL = rast_top_compact
test-compact: compact-top compact-ci-prune compact-layout compact-route-drc compact-floorplan-check compact-equiv \
	compact-mend-layout compact-layout-mend compact-mend-ci

# CI's disk, as for release 1.2's levels (checks/ci.mk): the derivative's top only, since its slice is release 1.2's
.PHONY: compact-ci-prune
compact-ci-prune:
	$(COMPACT_MAKE) ci-prune-top
test-compact-function: compact-diff mend-diff compact-unit compact-function

compact-unit: compact-source
	tests/unit/compact/run.sh $(COMPACT_BUILD)/unit

# picture of the derivative's final top
.PHONY: compact-image
compact-image: doc/images/rast_top_compact.png

doc/images/rast_top_compact.png: $(COMPACT_TOP)/final/rast_top.def flow/common/save_image.tcl
	mkdir -p $(dir $@)
	LAYOUT_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=700 \
	LAYOUT_LEF='$(KIT_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(SLICE_VIEWS)/rast_slice.lef' \
	openroad -no_init -threads 2 -exit flow/common/save_image.tcl > $(COMPACT_TOP)/image_final.log 2>&1 || { tail -20 $(COMPACT_TOP)/image_final.log; exit 1; }
