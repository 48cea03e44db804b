# release 1.2 must stay as built: its final files against the committed digests
RELEASE_1_2_DIGESTS ?= runs/release_1.2_digests.txt

.PHONY: release-1.2-check release-1.3-check dropin-check

release-1.2-check:
	python3 flow/common/release_digests.py check $(BUILD) $(RELEASE_1_2_DIGESTS)

# and so must the 1.50 GHz grade of release 1.3, both of its levels
RELEASE_1_3_DIGESTS ?= runs/release_1.3_digests.txt
release-1.3-check:
	python3 flow/common/release_digests.py check $(BUILD) $(RELEASE_1_3_DIGESTS) --levels 1g50/slice/final/rast_slice 1g50/top/final/rast_top

# the 1g50 grade must drop in where release 1.2 sits: the same abstracts, the same M8 and M9
# straps and die, and the same feed points
DROPIN_GRADE ?= $(GRADE_NAME)
DROPIN_SLICE_LEF ?= $(BUILD)/$(DROPIN_GRADE)/slice/views/rast_slice.lef
DROPIN_TOP_LEF ?= $(BUILD)/$(DROPIN_GRADE)/top/views/rast_top.lef
DROPIN_TOP_DEF ?= $(BUILD)/$(DROPIN_GRADE)/top/final/rast_top.def
DROPIN_TOP_SOURCES ?= $(BUILD)/$(DROPIN_GRADE)/top/orfs/reports/asap7/rast_top/base/power_sources.toml
RELEASE_SLICE_LEF ?= $(BUILD)/slice/views/rast_slice.lef
RELEASE_TOP_LEF ?= $(BUILD)/eco/views/rast_top.lef
RELEASE_TOP_DEF ?= $(BUILD)/eco/final/rast_top.def
RELEASE_TOP_SOURCES ?= signoff/rast_top.sources.toml
DROPIN_VIA_LEF ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
DROPIN_LABELS = "release 1.2" $(DROPIN_GRADE)

# both levels run, so one failure does not hide the other. The slice's supplies stop at M6,
# so only its LEF is compared.
dropin-check:
	status=0; \
	python3 checks/dropin.py rast_slice --labels $(DROPIN_LABELS) \
		--lef $(RELEASE_SLICE_LEF) $(DROPIN_SLICE_LEF) || status=1; \
	python3 checks/dropin.py rast_top --labels $(DROPIN_LABELS) \
		--lef $(RELEASE_TOP_LEF) $(DROPIN_TOP_LEF) \
		--def $(RELEASE_TOP_DEF) $(DROPIN_TOP_DEF) --via-lef $(DROPIN_VIA_LEF) \
		--sources $(RELEASE_TOP_SOURCES) $(DROPIN_TOP_SOURCES) || status=1; \
	exit $$status
