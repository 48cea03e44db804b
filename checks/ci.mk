# continuous integration: function of both levels, the flow at full size,
# early sign-off of each placed level and the project's own checks

KIT_LEF_DIR = $(PLATFORM_DIR)/lef
CHECK_LEFS = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_CHECK_LEFS = $(CHECK_LEFS) $(KIT_LEF_DIR)/fakeram7_256x256.lef $(KIT_LEF_DIR)/$(QUEUE_MACRO).lef \
	$(CURDIR)/$(SLICE)/views/rast_slice.lef
SIGNOFF_JOBS ?= 8


.PHONY: test signoff function-slice function-top function-eco layout-slice layout-top layout-eco route-drc-eco route-drc-slice route-drc-top equiv-check-top early-slice early-top floorplan-check-slice floorplan-check-top flat-timing

# Three chains run side by side, each a serial make with the flow's pinned thread counts: release 1.1 and 1.2 in the
# foreground; in the background the 1.50 GHz grade under its own build folder and then the compact derivative's layout,
# whose top stands on release 1.2's slice; and beside them the derivative's source diff, unit test and bench. Their
# output is printed when they end. They share the patched sources and release 1.2's slice views, made first. Each chain
# stops at its own first failure and not at another's; the drop-in comparison reads both grades' views and runs after
# them in any case, and the target fails if anything did.
CI_GRADE_LOG = $(BUILD)/ci_grade.log
CI_COMPACT_LOG = $(BUILD)/ci_compact.log
CI_COMPACT_FUNCTION_LOG = $(BUILD)/ci_compact_function.log
test:
	$(MAKE) --no-print-directory eco-source slice-views compact-source mend-source ci-prune-slice
	status=0; \
	{ $(MAKE) --no-print-directory test-grade > $(CI_GRADE_LOG) 2>&1; grade=$$?; \
	  $(MAKE) --no-print-directory test-compact > $(CI_COMPACT_LOG) 2>&1; compact=$$?; \
	  [ $$grade -eq 0 ] && [ $$compact -eq 0 ]; } & side=$$!; \
	$(MAKE) --no-print-directory test-compact-function > $(CI_COMPACT_FUNCTION_LOG) 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory test-release || status=1; \
	wait $$side || { status=1; echo "CI: the grade's or the derivative's layout chain failed"; }; \
	wait $$function || { status=1; echo "CI: the derivative's function chain failed"; }; \
	echo "CI: output of the grade's chain ($(CI_GRADE_LOG))"; cat $(CI_GRADE_LOG); \
	echo "CI: output of the derivative's layout chain ($(CI_COMPACT_LOG))"; cat $(CI_COMPACT_LOG); \
	echo "CI: output of the derivative's function chain ($(CI_COMPACT_FUNCTION_LOG))"; cat $(CI_COMPACT_FUNCTION_LOG); \
	$(MAKE) --no-print-directory dropin-check || status=1; \
	exit $$status

.PHONY: test-release test-grade
test-release: function-top function-slice layout-slice route-drc-slice early-slice floorplan-check-slice top-place early-top top-final top-views ci-prune-top floorplan-check-top layout-top route-drc-top sources-check-top slice-equiv equiv-check-top xstate slice-scan-shift top-scan-shift \
	function-mend eco-layout eco-views ci-prune-eco layout-eco route-drc-eco eco-floorplan-check eco-equiv-check release-1.2-check \
	mend-diff mend-layout layout-mend mend-ci

test-grade: grade-slice grade-top grade-ci-prune grade-layout-slice grade-layout-top grade-route-drc grade-floorplan-check grade-equiv release-1.3-check \
	grade-mend-layout grade-layout-mend grade-mend-ci

# CI's disk. CI of 4fbd742 stopped on a full disk in the ECO top's final stage: with the derivative's chain, a whole CI
# build had grown to 31 GB. Once a level's final files, timing reports and views are made, and before sign-off judges
# them, CI removes what only the next stage of the same run reads: the flow's stage databases and working
# copies beside its final files (every file of the flow's results folder but 6_final.*), the database saved after
# each stage and the stage timing parasitics. The stage DEFs and netlists, the final files, views, reports and logs
# stay, so every later target of the run finds what it reads and no stage is redone. Only CI's targets remove
# anything; make signoff and the layout targets keep every file.
define ci_prune
	@test -d $(2) || { echo "FAIL CI: $(2) is missing, nothing to remove"; exit 1; }
	@before=$$(du -sk $(1) | cut -f1); \
	find $(2) -maxdepth 1 -type f ! -name '6_final.*' -delete; \
	rm -f $(foreach stage,floorplan place cts grt route eco,$(1)/$(3).$(stage).odb) $(1)/timing_*.spef; \
	after=$$(du -sk $(1) | cut -f1); \
	echo "CI: removed $$(( (before - after) / 1024 )) MB of stage databases from $(1), $$(( after / 1024 )) MB left"
endef
.PHONY: ci-prune-slice ci-prune-top ci-prune-eco grade-ci-prune
ci-prune-slice:
	$(call ci_prune,$(SLICE),$(SLICE_RESULTS),rast_slice)

ci-prune-top:
	$(call ci_prune,$(TOP),$(TOP_RESULTS),rast_top)

ci-prune-eco:
	$(call ci_prune,$(ECO),$(ECO_RESULTS),rast_top)

# the grade's two levels, once both have their final files and views
grade-ci-prune:
	$(GRADE_MAKE) ci-prune-slice ci-prune-top

function-top:
	signoff run signoff/rast_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_function

# release 1.2's function: the patched copy's RTL, bench and model
function-eco: eco-source
	signoff run signoff/rast_top_eco.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_eco_function

# release 1.5's function, which CI runs in place of release 1.2's: the bench holds release 1.2's tests and the core
# reset during a read's acknowledge
function-mend: mend-source
	signoff run signoff/rast_top_mend.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_mend_function

function-slice:
	signoff run signoff/rast_slice.toml --only lock,design,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_function

# the slice routes, so its placement, grid, routing and slack are judged on the final layout
layout-slice: slice-final
	signoff run signoff/rast_slice.toml --only placement,macros,grid,routing,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_slice_layout

# the top routes to GDS too, and its placement, grid, routing and slack are judged the same way
layout-top: top-final
	signoff run signoff/rast_top.toml --only placement,macros,grid,routing,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_top_layout

# release 1.2's layout stage, judged on what it may change, its placement and its slack. Sign-off's routing check
# takes about 13 minutes at the top and would take CI over 50; make signoff runs it, and CI has the router's DRC count
# and frozen's check of the cells and the layers that the change must leave as they were.
layout-eco: eco-layout eco-synth
	signoff run signoff/rast_top_eco.toml --only frozen,placement,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_eco_layout

# release 1.5's metal-only changes, judged as release 1.2's
.PHONY: layout-mend grade-layout-mend compact-layout-mend
layout-mend: mend-layout
	signoff run signoff/rast_top_mend.toml --only frozen,placement,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_mend_layout

grade-layout-mend: grade-mend-layout
	signoff run signoff/rast_top_1g50_mend.toml --only frozen,placement,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_grade_mend_layout

compact-layout-mend: compact-mend-layout
	signoff run signoff/rast_top_compact_mend.toml --only frozen,placement,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_compact_mend_layout

# the 1.50 GHz grade's layouts, judged as release 1.2's levels are; the top's routing check is left to make signoff
# for time, as for the ECO top, and CI has the router's DRC count of both levels
.PHONY: grade-layout-slice grade-layout-top
grade-layout-slice: grade-slice
	signoff run signoff/rast_slice_1g50.toml --only placement,macros,grid,routing,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_grade_slice_layout

grade-layout-top: grade-top
	signoff run signoff/rast_top_1g50.toml --only placement,macros,grid,slack -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_grade_top_layout

# the router's own DRC count after the last detailed route of each level
SLICE_ROUTE_DRC = $(BUILD)/slice/orfs/reports/asap7/rast_slice/base/5_eco_drc.rpt
TOP_ROUTE_DRC = $(BUILD)/top/orfs/reports/asap7/rast_top/base/5_eco_drc.rpt
route-drc-slice: slice-final
	python3 checks/route_drc.py $(SLICE_ROUTE_DRC) > $(BUILD)/slice/route_drc.log 2>&1; \
	status=$$?; cat $(BUILD)/slice/route_drc.log; python3 checks/pending_filter.py route_drc_slice $$status $(BUILD)/slice/route_drc.log

route-drc-top: top-final
	python3 checks/route_drc.py $(TOP_ROUTE_DRC) > $(BUILD)/top/route_drc.log 2>&1; \
	status=$$?; cat $(BUILD)/top/route_drc.log; python3 checks/pending_filter.py route_drc_top $$status $(BUILD)/top/route_drc.log

ECO_ROUTE_DRC = $(BUILD)/eco/orfs/reports/asap7/rast_top/eco/6_eco_drc.rpt
route-drc-eco: eco-layout
	python3 checks/route_drc.py $(ECO_ROUTE_DRC) > $(BUILD)/eco/route_drc.log 2>&1; \
	status=$$?; cat $(BUILD)/eco/route_drc.log; python3 checks/pending_filter.py route_drc_eco $$status $(BUILD)/eco/route_drc.log

# the top's equivalence, held to signoff/pending like the other own checks
equiv-check-top: top-final
	$(MAKE) --no-print-directory top-equiv > $(BUILD)/top/equiv_check.log 2>&1; \
	status=$$?; grep -E '^equivalence ' $(BUILD)/top/equiv_check.log; \
	python3 checks/pending_filter.py equiv_top $$( [ $$status -eq 0 ] && echo 0 || echo 1 ) $(BUILD)/top/equiv_check.log

early-slice: slice-place
	signoff run signoff/rast_slice.toml --early $(BUILD)/slice/rast_slice.place.def --out $(BUILD)/signoff/ci_slice_early

early-top: top-place slice-views
	signoff run signoff/rast_top.toml --early $(BUILD)/top/rast_top.place.def --out $(BUILD)/signoff/ci_top_early

# the floorplan as it stands in the final layout: outline, pins, wires, chains and spare cells
floorplan-check-slice: slice-final
	LEVEL=rast_slice CONFIG=flow/rast_slice/config.mk DEF=$(BUILD)/slice/final/rast_slice.def LEFS='$(CHECK_LEFS)' \
	openroad -exit -no_splash -threads 4 checks/floorplan_check.tcl > $(BUILD)/slice/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note|floorplan check)' $(BUILD)/slice/floorplan_check.log; \
	python3 checks/pending_filter.py floorplan_check_slice $$status $(BUILD)/slice/floorplan_check.log

TOP_SLICE_CHECK_LOG ?= $(SLICE)/floorplan_check.log
floorplan-check-top: top-final
	LEVEL=rast_top CONFIG=flow/rast_top/config.mk SLICE_CHECK_LOG=$(TOP_SLICE_CHECK_LOG) $(if $(FLOORPLAN_PLAN),FLOORPLAN_PLAN=$(FLOORPLAN_PLAN)) DEF=$(BUILD)/top/final/rast_top.def LEFS='$(TOP_CHECK_LEFS)' \
	openroad -exit -no_splash -threads 4 checks/floorplan_check.tcl > $(BUILD)/top/floorplan_check.log 2>&1; \
	status=$$?; grep -E '^(pass|FAIL|note|floorplan check)' $(BUILD)/top/floorplan_check.log; \
	python3 checks/pending_filter.py floorplan_check_top $$status $(BUILD)/top/floorplan_check.log

# flat timing of the top through the slice netlists and parasitics
# The final layouts are taken as they stand, so a missing one fails the check rather than starting a layout.
flat-timing:
	checks/run_flat_timing.sh $(CHECKS)/flat

# every level from its sources: release 1.1's top, release 1.2's metal-only change of it, the 1.50 GHz grade of
# both levels, the compact derivative's top and release 1.5's metal-only change of each of the three tops, then the
# whole sign-off with the release bars of the levels that release 1.5 ships (both slices and the three changed
# tops), the own checks and both earlier releases' digests. The starts of the changes are signed off at their own
# releases and checked here by their digests and own checks. The two slices are signed off side by side, then the
# tops one at a time, each after its slice, whose report it reads; every step runs, and the target fails if any of
# them did. A top sign-off's own process holds about 11 GB beside its jobs: three side by side ran out of the
# machine's 47 GB in run 043, and two side by side in run 050, so the tops run alone.
SIGNOFF_LOGS = $(BUILD)/signoff/logs
SIGNOFF_SIDE_JOBS ?= 5
SIGNOFF_LEVELS = rast_slice rast_slice_1g50 rast_top_mend rast_top_1g50_mend rast_top_compact_mend
signoff: slice-final slice-views slice-prf-ports top-final top-views eco-layout eco-views eco-synth handoff-1.2 grade-slice grade-top \
	grade-handoff compact-top compact-handoff mend-all handoff
	status=0; mkdir -p $(SIGNOFF_LOGS); \
	signoff run signoff/rast_slice.toml --release -j $(SIGNOFF_SIDE_JOBS) > $(SIGNOFF_LOGS)/rast_slice.log 2>&1 & slice=$$!; \
	signoff run signoff/rast_slice_1g50.toml --release -j $(SIGNOFF_SIDE_JOBS) > $(SIGNOFF_LOGS)/rast_slice_1g50.log 2>&1 & grade=$$!; \
	wait $$slice || status=1; wait $$grade || status=1; \
	for level in rast_top_mend rast_top_1g50_mend rast_top_compact_mend; do \
	  signoff run signoff/$$level.toml --release -j $(SIGNOFF_SIDE_JOBS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	done; \
	for level in $(SIGNOFF_LEVELS); do cat $(SIGNOFF_LOGS)/$$level.log; done; \
	for check in floorplan-check-slice floorplan-check-top sources-check-top route-drc-slice route-drc-top slice-equiv equiv-check-top xstate slice-scan-shift top-scan-shift flat-timing \
	  eco-cone eco-floorplan-check route-drc-eco eco-equiv-check eco-xstate eco-scan-shift eco-flat-timing eco-timing release-1.2-check \
	  grade-checks grade-correlation release-1.3-check compact-checks compact-unit compact-correlation mend-checks-all; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# coarse depth bounds (Barmouth-RAST specification, Coarse depth), proved on the RTL's depth store with the traversal
# free but for its registered hold: an update is written at most 26 cycles after it is taken, and a steal holds the
# traversal for at most three cycles; the same model with a bound of 25 must fail
DEPTH_PROOF = $(BUILD)/formal/depth_latency
DEPTH_PROOF_RTL = rtl/rast_pkg.sv rtl/rast_clock_gate.sv rtl/rast_sram_256x256.sv rtl/rast_depth_store.sv tests/models/ICGx1_ASAP7_75t_R.v
.PHONY: depth-latency-proof
depth-latency-proof:
	rm -rf $(DEPTH_PROOF)
	mkdir -p $(DEPTH_PROOF)
	cp checks/depth_latency/* $(DEPTH_PROOF)/
	printf '%s\n' $(abspath $(DEPTH_PROOF_RTL)) fakeram7_256x256_stub.sv clock_toggle_stub.sv depth_latency_check.sv > $(DEPTH_PROOF)/files.txt
	(cd $(DEPTH_PROOF) && timeout 600 sby -f depth_latency.sby prove26 > prove26.log 2>&1); status=$$?; \
	grep -E 'DONE \((PASS|FAIL|ERROR|UNKNOWN)' $(DEPTH_PROOF)/prove26.log | tail -1; \
	[ $$status -eq 0 ] || { echo "FAIL depth-latency-proof: the bound of 26 cycles is not proved (exit $$status)"; exit 1; }
	(cd $(DEPTH_PROOF) && timeout 600 sby -f depth_latency.sby prove25 > prove25.log 2>&1); status=$$?; \
	grep -E 'DONE \((PASS|FAIL|ERROR|UNKNOWN)' $(DEPTH_PROOF)/prove25.log | tail -1; \
	grep -q 'DONE (FAIL' $(DEPTH_PROOF)/prove25.log || { echo "FAIL depth-latency-proof: a bound of 25 cycles did not fail (exit $$status)"; exit 1; }
	echo "pass depth-latency-proof: written within 26 cycles, steals at most three cycles long and seven apart; 25 fails"
