# Tool commands and flow rules

include flow/config.mk

# Tools
THREADS ?= 8
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr -no_init -no_splash -threads $(THREADS) -exit
PICTURE_TOOL := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON ?= python3
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# Design
FLOW_DIR := build/flow
CHANNELS ?= 8
SDC_FILE := constraints/bonham_mpd.sdc
DESIGN_JSON ?= design.json
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).v
NUMBERS := $(FLOW_DIR)/floorplan/numbers.tcl
export CHANNELS THREADS SDC_FILE
export SYNTH_NETLIST := $(NETLIST)
export FLOORPLAN_NUMBERS := $(NUMBERS)
export LAYOUT_SETUP_HOOK := tools/layout_setup.tcl
export REPAIR_DESIGN_HOOK := tools/repair_design.tcl

# Rewrite a stamp only when the content of its inputs changes, so that make's dates follow content
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(1) changed"; fi
endef

.PHONY: synth floorplan place placed check-floorplan picture FORCE

# Synthesis
$(FLOW_DIR)/synth/inputs.sha256: FORCE
	$(call write_stamp,$@,tools/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE),$(SYNTH_VERSION) CHANNELS=$(CHANNELS))

$(NETLIST): $(FLOW_DIR)/synth/inputs.sha256
	{ DESIGN_TOP=$(DESIGN_NAME) SYNTH_DIR=$(FLOW_DIR)/synth RTL_FILES="$(RTL_FILES)" \
	    $(SYNTH_TOOL) tools/synth.tcl 2>&1; echo $$? > $(FLOW_DIR)/synth/status; } | tee $(FLOW_DIR)/synth/log
	@exit $$(cat $(FLOW_DIR)/synth/status)

synth: $(NETLIST)

# Floorplan numbers
$(FLOW_DIR)/floorplan/numbers.sha256: FORCE $(NETLIST)
	$(call write_stamp,$@,flow/floorplan.py flow/config.mk $(NETLIST) $(LEF_FILES),)

$(NUMBERS): $(FLOW_DIR)/floorplan/numbers.sha256
	$(PYTHON) flow/floorplan.py --settings flow/config.mk --netlist $(NETLIST) --lef $(LEF_FILES) \
	    --tcl $@ --json $(FLOW_DIR)/floorplan/floorplan.json

# Layout stages, each from the database of the one before
LAYOUT_COMMON := flow/load.tcl flow/config.mk $(SDC_FILE) $(LAYOUT_SETUP_HOOK)

define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha256: FORCE $(2)
	$$(call write_stamp,$$@,flow/$(1).tcl $(LAYOUT_COMMON) $(2),$(LAYOUT_VERSION) THREADS=$(THREADS))

$(FLOW_DIR)/$(1)/$(DESIGN_NAME).odb: $(FLOW_DIR)/$(1)/inputs.sha256 $(2)
	STAGE_DIR=$(FLOW_DIR)/$(1) $(if $(3),STAGE_INPUT_DB=$(3)) \
	    $(LAYOUT_TOOL) -log $(FLOW_DIR)/$(1)/log flow/$(1).tcl
	@test -s $$@
endef

$(eval $(call layout_stage,floorplan,$(NETLIST) $(NUMBERS),))
$(eval $(call layout_stage,macros,$(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb $(NUMBERS),$(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,pins,$(FLOW_DIR)/macros/$(DESIGN_NAME).odb $(NUMBERS),$(FLOW_DIR)/macros/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,scan,$(FLOW_DIR)/pins/$(DESIGN_NAME).odb,$(FLOW_DIR)/pins/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,clock_gates,$(FLOW_DIR)/scan/$(DESIGN_NAME).odb,$(FLOW_DIR)/scan/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,grid,$(FLOW_DIR)/clock_gates/$(DESIGN_NAME).odb,$(FLOW_DIR)/clock_gates/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/grid/$(DESIGN_NAME).odb,$(FLOW_DIR)/grid/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,stitch,$(FLOW_DIR)/global_place/$(DESIGN_NAME).odb,$(FLOW_DIR)/global_place/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,legalize,$(FLOW_DIR)/stitch/$(DESIGN_NAME).odb $(REPAIR_DESIGN_HOOK),$(FLOW_DIR)/stitch/$(DESIGN_NAME).odb))

floorplan: $(FLOW_DIR)/grid/$(DESIGN_NAME).odb

place: $(FLOW_DIR)/global_place/$(DESIGN_NAME).odb

placed: $(FLOW_DIR)/legalize/$(DESIGN_NAME).odb check-floorplan runs/placed.png

# Floorplan and scan rules on the placed design
check-floorplan: $(FLOW_DIR)/legalize/$(DESIGN_NAME).odb
	$(PYTHON) flow/check_floorplan.py --settings flow/config.mk --def $(FLOW_DIR)/legalize/$(DESIGN_NAME).def \
	    --netlist $(NETLIST) --lef $(LEF_FILES)

# Layout picture
runs/placed.png: $(FLOW_DIR)/legalize/$(DESIGN_NAME).odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/legalize/$(DESIGN_NAME).def PICTURE_FILE=$@ PICTURE_WIDTH=360 \
	    $(PICTURE_TOOL) flow/picture.tcl

picture: runs/placed.png
