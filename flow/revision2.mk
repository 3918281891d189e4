# Revision 2: 32-bit event and drop counters
# The patch in eco/counters/ is applied to a copy of the sources, and REVISION=2 lays the copy out in a folder of its
# own with the same scripts and settings as revision 1.

REVISION ?= 1
REVISION_PATCH := eco/counters/counters.patch
REVISION_SRC := build/revision2/src
REVISION_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) design.json design_bonham_mpd8.json)

ifeq ($(REVISION),2)
BUILD_DIR := $(BUILD_DIR)/revision2
FLOW_DIR := $(BUILD_DIR)/flow
VIEWS_DIR := $(BUILD_DIR)/views
DESIGN_JSON := $(REVISION_SRC)/$(DESIGN_JSON)
CONFIG := signoff/$(DESIGN_NAME)_revision2.toml
PLACED_PICTURE := $(BUILD_DIR)/pictures/placed.png
ROUTED_PICTURE := runs/revision2_$(DESIGN_NAME)_routed.png
CONGESTION_PICTURE := $(BUILD_DIR)/pictures/congestion.png
VIEWS_KEPT := views/revision2
SIGNOFF_OUT := build/signoff/$(DESIGN_NAME)_revision2
LEVEL_SIGNOFF_RUNS := revision2-runs
endif

.PHONY: revision2-src

# Apply the patch to a copy of the sources, with the design descriptions pointing at the copy
$(REVISION_SRC)/inputs.sha256: FORCE
	$(call write_stamp,$@,$(REVISION_PATCH) $(REVISION_SOURCES),)

$(REVISION_SRC)/applied: $(REVISION_SRC)/inputs.sha256
	rm -rf $(REVISION_SRC)/rtl $(REVISION_SRC)/tb $(REVISION_SRC)/model
	mkdir -p $(REVISION_SRC)
	cp -r rtl tb model design.json design_bonham_mpd8.json $(REVISION_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(REVISION_SRC) < $(REVISION_PATCH)
	$(PYTHON) flow/counters_design.py --source $(REVISION_SRC) design.json design_bonham_mpd8.json
	touch $@

revision2-src: $(REVISION_SRC)/applied

# Synthesis reads the patched copy
ifeq ($(REVISION),2)
$(FLOW_DIR)/synth/inputs.sha256: $(REVISION_SRC)/applied
endif
