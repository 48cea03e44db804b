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
