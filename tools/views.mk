# Hand-off views

VIEWS_THREADS ?= 4
VIEWS_TOOL := laypnr -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CHECK_TOOL := sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_KEPT ?= views
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast
VIEWS_DB := $(ROUTED_DB)
VIEWS_GDS := $(GDS_FILE)
VIEWS_LAYOUT := $(ROUTED_DEF)
VIEWS_MODEL_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(DESIGN_NAME)_$(mode)_model.sdc)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .gds) $(VIEWS_SDCS) $(VIEWS_SPEFS) $(VIEWS_LIBS)

.PHONY: views check-views check-views-built check-views-signoff check-views-signoff-built check-lef views-commit views-sums check-sums

views: $(VIEWS_FILES)

# Constraints of the timing models: the hand-off constraints without their driving cells
# The driving cells are left out because the model would count the clock driver's delay into every arc.
$(VIEWS_WORK)/$(DESIGN_NAME)_%_model.sdc: constraints/handoff_%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_WORK)/inputs.sha256: FORCE $(VIEWS_DB) $(VIEWS_MODEL_SDCS)
	$(call write_stamp,$@,flow/views.tcl $(LAYOUT_COMMON) $(EXTRACT_HOOK) $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(VIEWS_DB) $(VIEWS_MODEL_SDCS),$(LAYOUT_VERSION))

# Abstract and netlist
$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DB)
	@mkdir -p $(VIEWS_WORK)/abstract
	@rm -f $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v
	STAGE_DIR=$(VIEWS_WORK)/abstract STAGE_INPUT_DB=$(VIEWS_DB) SDC_FILE=$(VIEWS_WORK)/$(DESIGN_NAME)_func_model.sdc \
	    CORNERS=typ VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=func VIEWS_PART=abstract \
	    $(VIEWS_TOOL) -log $(VIEWS_WORK)/abstract/log flow/views.tcl
	@test -s $(VIEWS_DIR)/$(DESIGN_NAME).lef && test -s $(VIEWS_DIR)/$(DESIGN_NAME).v
	sed -i '1s|^# generated-by: .*|# Abstract of the routed $(DESIGN_NAME), written by make views|' $(VIEWS_DIR)/$(DESIGN_NAME).lef

# Parasitics, one corner a session, from the layout tool's extraction, or copied from sign-off's
# The copy gets a fixed date line, so that the view rebuilds to the same bytes.
VIEWS_SPEF_SOURCE ?= layout
SIGNOFF_VIEWS_DIR := $(BUILD_DIR)/signoff/extraction_views
ifeq ($(VIEWS_SPEF_SOURCE),signoff)
define views_parasitics
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef: $(SIGNOFF_VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef
	@mkdir -p $$(@D)
	sed '/^\*DATE /s/.*/*DATE "from the sign-off extraction"/' $$< > $$@
	@test -s $$@
endef
else
define views_parasitics
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DB)
	@mkdir -p $(VIEWS_WORK)/$(1)
	@rm -f $$@
	STAGE_DIR=$(VIEWS_WORK)/$(1) STAGE_INPUT_DB=$(VIEWS_DB) SDC_FILE=$(VIEWS_WORK)/$(DESIGN_NAME)_func_model.sdc \
	    CORNERS=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=func VIEWS_PART=parasitics \
	    $(VIEWS_TOOL) -log $(VIEWS_WORK)/$(1)/log flow/views.tcl
	@test -s $$@
endef
endif
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_parasitics,$(corner))))

# Timing models, one mode and corner a session
# With several corners loaded, every model would get the slow corner's clock to output.
define views_model
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_$(2).spef
	@mkdir -p $(VIEWS_WORK)/$(1)_$(2)
	@rm -f $$@
	STAGE_DIR=$(VIEWS_WORK)/$(1)_$(2) STAGE_INPUT_DB=$(VIEWS_DB) SDC_FILE=$(VIEWS_WORK)/$(DESIGN_NAME)_$(1)_model.sdc \
	    CORNERS=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=$(1) VIEWS_PART=model \
	    $(VIEWS_TOOL) -log $(VIEWS_WORK)/$(1)_$(2)/log flow/views.tcl
	@test -s $$@
	sed -i '1s|^/\* generated-by: .* \*/$$$$|/* Timing model of the routed $(DESIGN_NAME), $(1) mode, $(2) corner, written by make views */|' $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# Hand-off constraints and layout
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/handoff_%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Port timing of each model against flat timing of the routed netlist on its wires, in each mode and corner
VIEWS_CHECK_COMMON := $(PYTHON) flow/check_views.py --sta "$(VIEWS_CHECK_TOOL)" --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
    --top $(DESIGN_NAME) $(foreach mode,$(VIEWS_MODES),--sdc $(mode)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
    --views $(VIEWS_DIR) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)
VIEWS_CHECK := $(VIEWS_CHECK_COMMON) --work $(VIEWS_WORK)/check
check-views: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_DIR)/$(DESIGN_NAME).v flow/check_views.py flow/port_timing.tcl
	$(VIEWS_CHECK)

# The same on the views as they stand, with nothing built first
check-views-built:
	$(VIEWS_CHECK)

# Sign-off's own netlist and SPEFs of the routed layout, from a run of the parasitics check alone
SIGNOFF_EXTRACTION_DIR := $(BUILD_DIR)/signoff/extraction
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SIGNOFF_EXTRACTION := $(addprefix $(SIGNOFF_EXTRACTION_DIR)/,report.json layout/final.v \
    $(foreach corner,slow typ fast,parasitics/$(SIGNOFF_CORNER_$(corner)).spef))
$(SIGNOFF_EXTRACTION) &: $(VIEWS_DB)
	$(SIGNOFF) run $(CONFIG) -j $(VIEWS_THREADS) --only parasitics --out $(SIGNOFF_EXTRACTION_DIR)

# Copy them out of the run folder, under the names of the views
# The copies of the project in which the sign-off command plants faults leave out its run folders, even files that a
# fault needs, so the check and its fault read these copies.
SIGNOFF_VIEWS := $(addprefix $(SIGNOFF_VIEWS_DIR)/,report.json $(DESIGN_NAME).v $(foreach corner,slow typ fast,$(DESIGN_NAME)_$(corner).spef))
$(SIGNOFF_VIEWS) &: $(SIGNOFF_EXTRACTION)
	@mkdir -p $(SIGNOFF_VIEWS_DIR)
	cp $(SIGNOFF_EXTRACTION_DIR)/report.json $(SIGNOFF_VIEWS_DIR)/report.json
	cp $(SIGNOFF_EXTRACTION_DIR)/layout/final.v $(SIGNOFF_VIEWS_DIR)/$(DESIGN_NAME).v
	cp $(SIGNOFF_EXTRACTION_DIR)/parasitics/$(SIGNOFF_CORNER_slow).spef $(SIGNOFF_VIEWS_DIR)/$(DESIGN_NAME)_slow.spef
	cp $(SIGNOFF_EXTRACTION_DIR)/parasitics/$(SIGNOFF_CORNER_typ).spef $(SIGNOFF_VIEWS_DIR)/$(DESIGN_NAME)_typ.spef
	cp $(SIGNOFF_EXTRACTION_DIR)/parasitics/$(SIGNOFF_CORNER_fast).spef $(SIGNOFF_VIEWS_DIR)/$(DESIGN_NAME)_fast.spef

# Port timing of each model against flat timing on the layout tool's SPEFs and on sign-off's, side by side
VIEWS_EXTRACTIONS ?= layout signoff
VIEWS_CHECK_SIGNOFF := $(VIEWS_CHECK_COMMON) --extractions $(VIEWS_EXTRACTIONS) \
    --signoff-netlist $(SIGNOFF_VIEWS_DIR)/$(DESIGN_NAME).v --signoff-report $(SIGNOFF_VIEWS_DIR)/report.json \
    --signoff-layout $(VIEWS_LAYOUT) \
    $(foreach corner,$(VIEWS_CORNERS),--signoff-spef $(corner)=$(SIGNOFF_VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef) \
    --work $(VIEWS_WORK)/check_signoff
check-views-signoff: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_DIR)/$(DESIGN_NAME).v $(SIGNOFF_VIEWS) \
    flow/check_views.py flow/port_timing.tcl
	$(VIEWS_CHECK_SIGNOFF)

# The same on the views and the extraction as they stand, with nothing built first
check-views-signoff-built:
	$(VIEWS_CHECK_SIGNOFF)

# Pin sides, twins, obstructions and layers of the abstract
check-lef: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v flow/check_lef.py
	$(PYTHON) flow/check_lef.py $(VIEWS_DIR)/$(DESIGN_NAME).lef --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --top $(DESIGN_NAME)

# Copy the abstract, the timing models and the constraints into the repository
views-commit: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_LIBS) $(VIEWS_SDCS)
	@mkdir -p $(VIEWS_KEPT)
	cp $^ $(VIEWS_KEPT)/

# SHA-256 of the views that are handed over from a build and not kept in the repository
VIEWS_SUMS := $(VIEWS_KEPT)/$(DESIGN_NAME).sha256
VIEWS_SUMMED := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .v) $(VIEWS_SPEFS)

# Write the sums of the built views into the repository
views-sums: $(VIEWS_SUMMED)
	@mkdir -p $(VIEWS_KEPT)
	cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_SUMMED)) > $(CURDIR)/$(VIEWS_SUMS)

# Compare the built views with the kept sums
check-sums: $(VIEWS_SUMMED) $(VIEWS_SUMS)
	@echo "check-sums: $(notdir $(VIEWS_SUMMED)) against $(VIEWS_SUMS)"
	@cd $(VIEWS_DIR) && sha256sum $(notdir $(VIEWS_SUMMED)) | diff $(CURDIR)/$(VIEWS_SUMS) - \
	    || { echo "check-sums: FAIL, the views above differ from $(VIEWS_SUMS)"; exit 1; }
	@echo "check-sums: PASS, $(words $(VIEWS_SUMMED)) views match"
