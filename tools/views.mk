# Hand-off views

VIEWS_THREADS ?= 4
VIEWS_TOOL := laypnr -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CHECK_TOOL := sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_KEPT := views
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typ fast
VIEWS_DB := $(ROUTED_DB)
VIEWS_MODEL_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(DESIGN_NAME)_$(mode)_model.sdc)
VIEWS_SDCS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEWS_LIBS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .gds) $(VIEWS_SDCS) $(VIEWS_SPEFS) $(VIEWS_LIBS)

.PHONY: views check-views check-views-built check-lef views-commit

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

# Parasitics, one corner a session
define views_parasitics
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DB)
	@mkdir -p $(VIEWS_WORK)/$(1)
	@rm -f $$@
	STAGE_DIR=$(VIEWS_WORK)/$(1) STAGE_INPUT_DB=$(VIEWS_DB) SDC_FILE=$(VIEWS_WORK)/$(DESIGN_NAME)_func_model.sdc \
	    CORNERS=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_MODE=func VIEWS_PART=parasitics \
	    $(VIEWS_TOOL) -log $(VIEWS_WORK)/$(1)/log flow/views.tcl
	@test -s $$@
endef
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

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

# Port timing of each model against flat timing of the routed netlist on its wires, in each mode and corner
VIEWS_CHECK := $(PYTHON) flow/check_views.py --sta "$(VIEWS_CHECK_TOOL)" --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
    --top $(DESIGN_NAME) $(foreach mode,$(VIEWS_MODES),--sdc $(mode)=$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc) \
    --views $(VIEWS_DIR) --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --work $(VIEWS_WORK)/check
check-views: $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_DIR)/$(DESIGN_NAME).v flow/check_views.py flow/port_timing.tcl
	$(VIEWS_CHECK)

# The same on the views as they stand, with nothing built first
check-views-built:
	$(VIEWS_CHECK)

# Pin sides, twins, obstructions and layers of the abstract
check-lef: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v flow/check_lef.py
	$(PYTHON) flow/check_lef.py $(VIEWS_DIR)/$(DESIGN_NAME).lef --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v --top $(DESIGN_NAME)

# Copy the abstract, the timing models and the constraints into the repository
views-commit: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_LIBS) $(VIEWS_SDCS)
	@mkdir -p $(VIEWS_KEPT)
	cp $^ $(VIEWS_KEPT)/
