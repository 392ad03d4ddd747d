# Release 1.1 ECO sources: a patched copy of the frozen RTL and benches

ECO = bist_groups
ECO_DIR = $(BUILD)/eco/$(ECO)

# The RTL patch must be there. The test patch is applied when it is there.
ECO_PATCHES = eco/$(ECO)/rtl.patch $(wildcard eco/$(ECO)/test.patch)
ECO_SOURCES = $(shell find rtl tb tests -name __pycache__ -prune -o -type f -print | LC_ALL=C sort) design.json

.PHONY: eco-copy eco-synth

# Patched copy
# Every path of the copy's design.json that starts in rtl/, tb/ or tests/ names the file in the
# copy, so that sign-off and synthesis, which run from the repository root, read the patched
# sources. A failed step removes that design.json, so that the next call starts again.
eco-copy: $(ECO_DIR)/design.json

$(ECO_DIR)/copy.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_DIR)/design.json: $(ECO_DIR)/copy.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests $@
	cp --parents $(ECO_SOURCES) $(ECO_DIR)/ || { rm -f $@; exit 1; }
	for file in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch --forward --force -d $(ECO_DIR) -i $(CURDIR)/$$file || { rm -f $@; exit 1; }; \
	done
	sed -E 's#"(rtl|tb|tests)/#"$(ECO_DIR)/\1/#g' $@ > $@.new || { rm -f $@; exit 1; }
	mv $@.new $@

# Synthesis of the copy, by the same rule and script as the frozen design
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))')

eco-synth: eco-copy
	$(MAKE) synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)"
