.PHONY: correlation-slice correlation-top

CORR_SLICE_ODB ?= $(SLICE_FINAL)/rast_slice.odb
CORR_SLICE_SPEF ?= $(SLICE_FINAL)/rast_slice.spef
CORR_SLICE_SIGNOFF ?= $(BUILD)/signoff/rast_slice
CORR_SLICE_SDC ?= constraints/rast_slice.func.sdc
CORR_SLICE_OUT ?= $(BUILD)/correlation/slice

CORR_TOP_ODB ?= $(ECO_FINAL)/rast_top.odb
CORR_TOP_SPEF ?= $(ECO_FINAL)/rast_top.spef
CORR_TOP_SIGNOFF ?= $(BUILD)/signoff/rast_top_eco
CORR_TOP_SDC ?= constraints/rast_top.func.sdc
CORR_TOP_VIEWS ?= $(SLICE_VIEWS)
CORR_TOP_OUT ?= $(BUILD)/correlation/top

# endpoints from sign-off: the worst CORR_COUNT of each side, and the worst CORR_PER_CLASS of each class
CORR_COUNT ?= 50
CORR_PER_CLASS ?= 10
CORR_THREADS ?= 4

# The project's ORFS calls name WORK_HOME under $(CURDIR), which breaks with an absolute BUILD, so the sessions
# give it again through abspath. A later assignment on make's command line wins.
CORR_SLICE_ORFS = $(SLICE_ORFS) WORK_HOME=$(abspath $(SLICE_ORFS_DIR)) NUM_CORES=$(CORR_THREADS)
CORR_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(abspath $(ECO_ORFS_DIR)) FLOW_VARIANT=eco NUM_CORES=$(CORR_THREADS) \
	SLICE_VIEWS=$(abspath $(CORR_TOP_VIEWS))
CORR_SLICE_NAME = slice
CORR_TOP_NAME = top

# the cut resistances (ohm) that sign-off sets before its extraction, for a session that extracts afresh
CORR_CUTS = V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3

# Further sessions beside the flow's and sign-off's SPEF, each the flow's session with one change, named in
# CORR_FIXES (make correlation-top CORR_FIXES='order cuts'):
#   order    the SPEF read before the SDC and again after it, as sign-off reads them
#   cuts     a fresh extraction of the final database with sign-off's cut resistances
#   liberty  sign-off's altered Liberty in place of the kit's files it holds
#   merge    a fresh extraction as for cuts, with CORR_MERGE_ARGS
#   replica  sign-off's SPEF in sign-off's order, which leaves the timer, the Liberty and the mode
CORR_FIXES ?=
CORR_EXTRACT_ARGS ?=
CORR_MERGE_ARGS ?= -max_res 300
CORR_FIX_order = CORR_ORDER=signoff
CORR_FIX_cuts = CORR_SPEF=extract
CORR_FIX_liberty = CORR_LIBERTY=signoff
CORR_FIX_merge = CORR_SPEF=extract CORR_EXTRACT_ARGS='$(CORR_MERGE_ARGS)'
CORR_FIX_replica = CORR_ORDER=signoff

corr_spef = $(abspath $(if $(filter signoff replica,$(2)),$(CORR_$(1)_SIGNOFF)/parasitics/$(3).spef,$(CORR_$(1)_SPEF)))

# one session: one level, one source of parasitics, one corner
define corr_session
$$(CORR_$(1)_OUT)/facts_$(2)_$(3).tsv: $$(CORR_$(1)_OUT)/ends_$(3).tsv $$(CORR_$(1)_ODB) $$(CORR_$(1)_SPEF) $$(CORR_$(1)_SDC) flow/common/correlate.tcl
	rm -f $$@
	$$(CORR_$(1)_ORFS) run RUN_SCRIPT=$$(abspath flow/common/correlate.tcl) RUN_LOG_NAME_STEM=correlate_$(2)_$(3) \
	CORNERS=$$(call view_corner,$(3)) CORR_ODB=$$(abspath $$(CORR_$(1)_ODB)) CORR_SDC=$$(abspath $$(CORR_$(1)_SDC)) \
	CORR_SPEF=$$(call corr_spef,$(1),$(2),$(3)) CORR_SIGNOFF=$$(abspath $$(CORR_$(1)_SIGNOFF)) CORR_ENDPOINTS=$$(abspath $$<) CORR_FACTS=$$(abspath $$@) \
	CORR_CUTS='$$(CORR_CUTS)' CORR_EXTRACT_ARGS='$$(CORR_EXTRACT_ARGS)' $$(CORR_FIX_$(2)) \
	> $$(@:.tsv=.log) 2>&1 || { tail -30 $$(@:.tsv=.log); exit 1; }
	test -s $$@ || { tail -30 $$(@:.tsv=.log); exit 1; }
endef

define corr_level
$$(CORR_$(1)_OUT)/ends_SS.tsv $$(CORR_$(1)_OUT)/ends_FF.tsv &: $$(CORR_$(1)_SIGNOFF)/timing/func/SS/sta.tsv $$(CORR_$(1)_SIGNOFF)/timing/func/FF/sta.tsv flow/common/correlate.py
	python3 flow/common/correlate.py pick $$(CORR_$(1)_NAME) $$(CORR_$(1)_SIGNOFF) $$(CORR_$(1)_OUT) $$(CORR_COUNT) $$(CORR_PER_CLASS)

$$(foreach source,flow signoff $$(CORR_FIXES),$$(foreach corner,SS FF,$$(eval $$(call corr_session,$(1),$$(source),$$(corner)))))

correlation-$$(CORR_$(1)_NAME): $$(foreach source,flow signoff $$(CORR_FIXES),$$(foreach corner,SS FF,$$(CORR_$(1)_OUT)/facts_$$(source)_$$(corner).tsv))
	python3 flow/common/correlate.py table $$(CORR_$(1)_NAME) $$(CORR_$(1)_SIGNOFF) $$(CORR_$(1)_OUT) $$(CORR_FIXES)
endef

$(eval $(call corr_level,SLICE))
$(eval $(call corr_level,TOP))
