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
	TOP_DESIGN=$(COMPACT_SRC)/rast_top.json QUEUE_MACRO=fakeram_256x64 TOP_SLICE_VIEW_PREREQUISITES=
.PHONY: compact-top-synth compact-top
compact-top-synth: compact-source
	$(COMPACT_MAKE) top-synth

compact-top: compact-source slice-views
	$(COMPACT_MAKE) top-final top-views

# one stage of the derivative's top while working: make compact-stage STAGE_TARGET=top-place
compact-stage: compact-source
	$(COMPACT_MAKE) $(STAGE_TARGET)
.PHONY: compact-stage
