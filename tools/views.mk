# Hand-off views

VIEWS_THREADS ?= 4
VIEWS_TOOL := laypnr -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_CHECK_TOOL := sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_CORNERS := slow typ fast
VIEWS_DB := $(FLOW_DIR)/detail_route/$(DESIGN_NAME).odb
VIEWS_SDC := $(VIEWS_WORK)/$(DESIGN_NAME)_views.sdc
VIEWS_FILES := $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v .sdc .gds \
    $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))

.PHONY: views check-views

views: $(VIEWS_FILES)

# Constraints of the timing models
# The driving cells are left out because the model would count the clock driver's delay into every arc.
$(VIEWS_SDC): $(SDC_FILE)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_WORK)/inputs.sha256: FORCE $(VIEWS_DB) $(VIEWS_SDC)
	$(call write_stamp,$@,flow/views.tcl $(LAYOUT_COMMON) $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(VIEWS_DB) $(VIEWS_SDC),$(LAYOUT_VERSION))

# Abstract and netlist
$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DB)
	@mkdir -p $(VIEWS_WORK)/abstract
	@rm -f $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v
	STAGE_DIR=$(VIEWS_WORK)/abstract STAGE_INPUT_DB=$(VIEWS_DB) SDC_FILE=$(VIEWS_SDC) CORNERS=typ \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_PART=abstract $(VIEWS_TOOL) -log $(VIEWS_WORK)/abstract/log flow/views.tcl
	@test -s $(VIEWS_DIR)/$(DESIGN_NAME).lef && test -s $(VIEWS_DIR)/$(DESIGN_NAME).v

# Parasitics and timing model, one corner a session
define views_corner
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef &: $(VIEWS_WORK)/inputs.sha256 $(VIEWS_DB)
	@mkdir -p $(VIEWS_WORK)/$(1)
	@rm -f $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef
	STAGE_DIR=$(VIEWS_WORK)/$(1) STAGE_INPUT_DB=$(VIEWS_DB) SDC_FILE=$(VIEWS_SDC) CORNERS=$(1) \
	    VIEWS_DIR=$(VIEWS_DIR) VIEWS_PART=timing $(VIEWS_TOOL) -log $(VIEWS_WORK)/$(1)/log flow/views.tcl
	@test -s $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).lib && test -s $(VIEWS_DIR)/$(DESIGN_NAME)_$(1).spef
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# Hand-off constraints and layout
$(VIEWS_DIR)/$(DESIGN_NAME).sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(GDS_FILE)
	@mkdir -p $(@D)
	cp $< $@

# Port timing of each model against flat timing of the routed netlist on its wires
check-views: $(VIEWS_FILES) $(VIEWS_SDC) flow/check_views.py flow/port_timing.tcl
	$(PYTHON) flow/check_views.py --sta "$(VIEWS_CHECK_TOOL)" --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	    --top $(DESIGN_NAME) --sdc $(VIEWS_SDC) --views $(VIEWS_DIR) --corners $(VIEWS_CORNERS) \
	    --work $(VIEWS_WORK)/check
