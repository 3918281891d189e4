# Counter ECO (revision 2)

COUNTERS_PATCH := eco/counters/counters.patch

# Setup slack that the repair of the new cells aims for on placement estimates, which read the new carry paths over
# 1 ns faster than the routed design. The derivative aims higher, since its drop counters sit farther from their read
# logic (run record "Counter ECO").
COUNTERS_SETUP_MARGIN.bonham_mpd := 1.2
COUNTERS_SETUP_MARGIN.bonham_mpd8 := 2.2
export COUNTERS_SETUP_MARGIN := $(COUNTERS_SETUP_MARGIN.$(DESIGN_NAME))

# Passes that move the new cells to shorten their wires, and rounds of repair, each timed on the places that the
# round before left. At 4 channels one round closed setup without refinement, so its signed-off layout stands.
COUNTERS_REFINE_PASSES.bonham_mpd := 0
COUNTERS_REFINE_PASSES.bonham_mpd8 := 4
COUNTERS_REPAIR_ROUNDS.bonham_mpd := 1
COUNTERS_REPAIR_ROUNDS.bonham_mpd8 := 3
export COUNTERS_REFINE_PASSES := $(COUNTERS_REFINE_PASSES.$(DESIGN_NAME))
export COUNTERS_REPAIR_ROUNDS := $(COUNTERS_REPAIR_ROUNDS.$(DESIGN_NAME))

COUNTERS_SRC := build/counters/src
COUNTERS_DIR := $(BUILD_DIR)/counters
COUNTERS_DESIGN_JSON := $(COUNTERS_SRC)/$(DESIGN_JSON)
COUNTERS_NETLIST := $(COUNTERS_DIR)/synth/$(DESIGN_NAME).v
COUNTERS_CHANGES := $(COUNTERS_DIR)/cones/changes.tcl
COUNTERS_DB := $(COUNTERS_DIR)/finish/$(DESIGN_NAME).odb
COUNTERS_DEF := $(COUNTERS_DIR)/finish/$(DESIGN_NAME).def
COUNTERS_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py) design.json design_bonham_mpd8.json)

.PHONY: counters-src counters-synth counters-cones counters counters-gds counters-picture

# Apply the patch to a copy of the released sources, with the design descriptions pointing at the copy
$(COUNTERS_SRC)/inputs.sha256: FORCE
	$(call write_stamp,$@,$(COUNTERS_PATCH) $(COUNTERS_SOURCES),)

$(COUNTERS_SRC)/applied: $(COUNTERS_SRC)/inputs.sha256
	rm -rf $(COUNTERS_SRC)/rtl $(COUNTERS_SRC)/tb $(COUNTERS_SRC)/model
	mkdir -p $(COUNTERS_SRC)
	cp -r rtl tb model design.json design_bonham_mpd8.json $(COUNTERS_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(COUNTERS_SRC) < $(COUNTERS_PATCH)
	$(PYTHON) flow/counters_design.py --source $(COUNTERS_SRC) design.json design_bonham_mpd8.json
	touch $@

counters-src: $(COUNTERS_SRC)/applied

# Synthesize the patched RTL with the released script
COUNTERS_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(COUNTERS_DESIGN_JSON)"))["files"]))')

$(COUNTERS_DIR)/synth/inputs.sha256: FORCE $(COUNTERS_SRC)/applied
	$(call write_stamp,$@,tools/synth.tcl $(COUNTERS_DESIGN_JSON) $(COUNTERS_RTL) $(SDC_FILE),$(SYNTH_VERSION) CHANNELS=$(CHANNELS))

$(COUNTERS_NETLIST): $(COUNTERS_DIR)/synth/inputs.sha256
	{ DESIGN_TOP=$(DESIGN_NAME) SYNTH_DIR=$(COUNTERS_DIR)/synth RTL_FILES="$(COUNTERS_RTL)" \
	    $(SYNTH_TOOL) tools/synth.tcl 2>&1; echo $$? > $(COUNTERS_DIR)/synth/status; } | tee $(COUNTERS_DIR)/synth/log
	@exit $$(cat $(COUNTERS_DIR)/synth/status)

counters-synth: $(COUNTERS_NETLIST)

# List the endpoints whose cones differ and the cells that the patched cones need
$(COUNTERS_CHANGES): $(NETLIST) $(COUNTERS_NETLIST) $(ROUTED_DB) flow/eco_cones.py
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --released $(NETLIST) --patched $(COUNTERS_NETLIST) --lef $(LEF_FILES) \
	    --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --scan-map $(SCAN_FLOP_MAP) --layout $(ROUTED_DEF:.def=.v) \
	    --tcl $@ --report $(COUNTERS_DIR)/cones/report.json

counters-cones: $(COUNTERS_CHANGES)

# ECO steps on the released routed database, each from the database of the one before
COUNTERS_COMMON := $(LAYOUT_COMMON) $(COUNTERS_CHANGES) flow/counters/gaps.tcl flow/counters/new_cells.tcl flow/counters.mk

define counters_step
$(COUNTERS_DIR)/$(1)/inputs.sha256: FORCE $(2) $(COUNTERS_CHANGES)
	$$(call write_stamp,$$@,flow/counters/$(1).tcl $(COUNTERS_COMMON) $(2),$(LAYOUT_VERSION) THREADS=$(THREADS))

$(COUNTERS_DIR)/$(1)/$(DESIGN_NAME).odb: $(COUNTERS_DIR)/$(1)/inputs.sha256 $(2)
	STAGE_DIR=$(COUNTERS_DIR)/$(1) STAGE_INPUT_DB=$(3) ECO_CHANGES=$(COUNTERS_CHANGES) \
	    $(LAYOUT_TOOL) -log $(COUNTERS_DIR)/$(1)/log flow/counters/$(1).tcl
	@test -s $$@
endef

$(eval $(call counters_step,connect,$(ROUTED_DB),$(ROUTED_DB)))
$(eval $(call counters_step,place,$(COUNTERS_DIR)/connect/$(DESIGN_NAME).odb,$(COUNTERS_DIR)/connect/$(DESIGN_NAME).odb))
$(eval $(call counters_step,repair,$(COUNTERS_DIR)/place/$(DESIGN_NAME).odb $(COUNTERS_REPAIR_HOOK),$(COUNTERS_DIR)/place/$(DESIGN_NAME).odb))
$(eval $(call counters_step,route,$(COUNTERS_DIR)/repair/$(DESIGN_NAME).odb $(COUNTERS_ROUTE_HOOK),$(COUNTERS_DIR)/repair/$(DESIGN_NAME).odb))
$(eval $(call counters_step,finish,$(COUNTERS_DIR)/route/$(DESIGN_NAME).odb $(EXTRACT_HOOK),$(COUNTERS_DIR)/route/$(DESIGN_NAME).odb))

counters: $(COUNTERS_DB)

# GDS of the ECO, merged and filled as the released layout's
COUNTERS_GDS_MERGED := $(COUNTERS_DIR)/gds/$(DESIGN_NAME)_merged.gds
COUNTERS_GDS := $(COUNTERS_DIR)/gds/$(DESIGN_NAME).gds
$(COUNTERS_GDS_MERGED): $(COUNTERS_DB) flow/merge_gds.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) flow/merge_gds.py --def $(COUNTERS_DEF) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEF_FILES) --map $(PLATFORM_DIR)/sg13g2.map \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds --top $(DESIGN_NAME) --out $@

$(COUNTERS_GDS): $(COUNTERS_GDS_MERGED) $(COUNTERS_DB) flow/fill.py flow/fill_keepoff.py flow/fill.mk $(SETTINGS_FILES)
	$(GDS_PYTHON) flow/fill.py --gds $< --top $(DESIGN_NAME) --margin $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
	    --keep-out $(SRAM_MASTER) --def $(COUNTERS_DEF) --lef $(LEF_FILES) --clocks $(FILL_CLOCKS) \
	    --quiet-ports $(FILL_QUIET_PORTS) --keep-off-ports $(FILL_KEEP_OFF_PORTS) \
	    --keep-off-clocks $(FILL_KEEP_OFF_CLOCKS) --resets $(FILL_RESETS) --keep-off-resets $(FILL_KEEP_OFF_RESETS) \
	    --refill $(FILL_REFILL) --out $@

counters-gds: $(COUNTERS_GDS)

# Routed picture with the ECO's cells marked
COUNTERS_PICTURE := runs/counters_$(DESIGN_NAME).png
$(COUNTERS_PICTURE): $(COUNTERS_DB) flow/picture_counters.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COUNTERS_DEF) PICTURE_RELEASED=$(COUNTERS_DIR)/connect/reports/released.txt \
	    PICTURE_FILE=$@ PICTURE_WIDTH=240 $(PICTURE_TOOL) flow/picture_counters.tcl

counters-picture: $(COUNTERS_PICTURE)
