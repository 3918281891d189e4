# Tool commands and flow rules

include flow/config.mk

# Level: the released 4-channel macro, or a derivative whose settings replace some of flow/config.mk
LEVEL ?= bonham_mpd
BUILD_DIR := build
FLOW_DIR := build/flow
VIEWS_DIR := build/views
PLACED_PICTURE := runs/placed.png
ROUTED_PICTURE := runs/routed.png
CONGESTION_PICTURE := build/pictures/congestion.png
SETTINGS_FILES := flow/config.mk
CHANNELS ?= 4
DESIGN_JSON ?= design.json
ifneq ($(LEVEL),bonham_mpd)
include flow/$(LEVEL).mk
endif
include flow/revision2.mk

# Tools
THREADS ?= 8
SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr -no_init -no_splash -threads $(THREADS) -exit
PICTURE_TOOL := openroad -no_init -no_splash -threads $(THREADS) -exit
REPORT_TOOL := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON ?= python3
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# Design
SDC_FILE := constraints/bonham_mpd.sdc
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
LEF_FILES := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_MASTER).lef
NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).v
NUMBERS := $(FLOW_DIR)/floorplan/numbers.tcl
export CHANNELS THREADS SDC_FILE
export SYNTH_NETLIST := $(NETLIST)
export FLOORPLAN_NUMBERS := $(NUMBERS)
export LAYOUT_SETUP_HOOK := tools/layout_setup.tcl
export REPAIR_DESIGN_HOOK := tools/repair_design.tcl
export EXTRACT_HOOK := tools/extract.tcl
export CLOCK_TREE_HOOK := tools/clock_tree.tcl
export ROUTED_REPAIR_HOOK := tools/routed_repair.tcl
export COUNTERS_ROUTE_HOOK := tools/counters_route.tcl
export COUNTERS_REPAIR_HOOK := tools/counters_repair.tcl

# The routed layout that every later step reads
ROUTED_STAGE := eco
ROUTED_DB := $(FLOW_DIR)/$(ROUTED_STAGE)/$(DESIGN_NAME).odb
ROUTED_DEF := $(FLOW_DIR)/$(ROUTED_STAGE)/$(DESIGN_NAME).def

# Rewrite a stamp only when the content of its inputs changes, so that make's dates follow content
define write_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new.$$PPID
	@if cmp -s $(1).new.$$PPID $(1); then rm $(1).new.$$PPID; else mv $(1).new.$$PPID $(1); echo "stamp: $(1) changed"; fi
endef

.PHONY: synth floorplan place placed check-floorplan picture congestion-picture cts clock-report global-route route gds equiv mutant-proof FORCE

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
	$(call write_stamp,$@,flow/floorplan.py $(SETTINGS_FILES) $(NETLIST) $(LEF_FILES),)

$(NUMBERS): $(FLOW_DIR)/floorplan/numbers.sha256
	$(PYTHON) flow/floorplan.py --settings $(SETTINGS_FILES) --netlist $(NETLIST) --lef $(LEF_FILES) \
	    --tcl $@ --json $(FLOW_DIR)/floorplan/floorplan.json

# Layout stages, each from the database of the one before
LAYOUT_COMMON := flow/load.tcl flow/wire_rc.tcl flow/corner_parasitics.tcl flow/corners.tcl flow/cell_counts.tcl flow/timing_report.tcl flow/sram_clocks.tcl $(SETTINGS_FILES) $(SDC_FILE) $(LAYOUT_SETUP_HOOK)

# The hooks ($(4)) count only through the stamp, so a new checkout beside an old build redoes nothing
define layout_stage
$(FLOW_DIR)/$(1)/inputs.sha256: FORCE $(2)
	$$(call write_stamp,$$@,flow/$(1).tcl $(LAYOUT_COMMON) $(2) $(4),$(LAYOUT_VERSION) THREADS=$(THREADS))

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
$(eval $(call layout_stage,port_registers,$(FLOW_DIR)/grid/$(DESIGN_NAME).odb,$(FLOW_DIR)/grid/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,capture_registers,$(FLOW_DIR)/port_registers/$(DESIGN_NAME).odb,$(FLOW_DIR)/port_registers/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,global_place,$(FLOW_DIR)/capture_registers/$(DESIGN_NAME).odb,$(FLOW_DIR)/capture_registers/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,stitch,$(FLOW_DIR)/global_place/$(DESIGN_NAME).odb,$(FLOW_DIR)/global_place/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,legalize,$(FLOW_DIR)/stitch/$(DESIGN_NAME).odb,$(FLOW_DIR)/stitch/$(DESIGN_NAME).odb,$(REPAIR_DESIGN_HOOK)))

$(eval $(call layout_stage,cts,$(FLOW_DIR)/legalize/$(DESIGN_NAME).odb,$(FLOW_DIR)/legalize/$(DESIGN_NAME).odb,$(CLOCK_TREE_HOOK)))
$(eval $(call layout_stage,global_route,$(FLOW_DIR)/cts/$(DESIGN_NAME).odb,$(FLOW_DIR)/cts/$(DESIGN_NAME).odb))
$(eval $(call layout_stage,detail_route,$(FLOW_DIR)/global_route/$(DESIGN_NAME).odb,$(FLOW_DIR)/global_route/$(DESIGN_NAME).odb,$(EXTRACT_HOOK)))
$(eval $(call layout_stage,eco,$(FLOW_DIR)/detail_route/$(DESIGN_NAME).odb,$(FLOW_DIR)/detail_route/$(DESIGN_NAME).odb,$(EXTRACT_HOOK) $(ROUTED_REPAIR_HOOK)))

floorplan: $(FLOW_DIR)/capture_registers/$(DESIGN_NAME).odb

place: $(FLOW_DIR)/global_place/$(DESIGN_NAME).odb

placed: $(FLOW_DIR)/legalize/$(DESIGN_NAME).odb check-floorplan $(PLACED_PICTURE)

# Floorplan and scan rules on the placed design
check-floorplan: $(FLOW_DIR)/legalize/$(DESIGN_NAME).odb
	$(PYTHON) flow/check_floorplan.py --settings $(SETTINGS_FILES) --def $(FLOW_DIR)/legalize/$(DESIGN_NAME).def \
	    --netlist $(NETLIST) --lef $(LEF_FILES)

# Layout picture
$(PLACED_PICTURE): $(FLOW_DIR)/legalize/$(DESIGN_NAME).odb flow/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/legalize/$(DESIGN_NAME).def PICTURE_FILE=$@ PICTURE_WIDTH=360 \
	    $(PICTURE_TOOL) flow/picture.tcl

picture: $(PLACED_PICTURE)

# Clock tree
cts: $(FLOW_DIR)/cts/$(DESIGN_NAME).odb

# Global route and the routes across the SRAM channels
global-route: $(FLOW_DIR)/global_route/$(DESIGN_NAME).odb
	$(PYTHON) flow/channel_congestion.py --guides $(FLOW_DIR)/global_route/route.guide \
	    --floorplan $(FLOW_DIR)/floorplan/floorplan.json --settings $(SETTINGS_FILES) --lef $(LEF_FILES) \
	    --report $(FLOW_DIR)/global_route/reports/channels.rpt

# Congestion picture of the global route, from the layout tool's guides
$(CONGESTION_PICTURE): $(FLOW_DIR)/global_route/$(DESIGN_NAME).odb flow/picture_congestion.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/global_route/$(DESIGN_NAME).def \
	    PICTURE_GUIDES=$(FLOW_DIR)/global_route/route.guide PICTURE_FILE=$@ PICTURE_WIDTH=360 \
	    $(PICTURE_TOOL) flow/picture_congestion.tcl

congestion-picture: $(CONGESTION_PICTURE)

# Insertion delay and skew at each corner, one corner a session, on placed wires or, after routing, extracted ones
CLOCK_REPORT_CORNERS := slow typ fast
CLOCK_REPORT_STAGE ?= cts
CLOCK_REPORT_EXTRACT := $(if $(filter detail_route eco,$(CLOCK_REPORT_STAGE)),1,0)
clock-report: $(FLOW_DIR)/$(CLOCK_REPORT_STAGE)/$(DESIGN_NAME).odb flow/clock_report.tcl flow/wire_rc.tcl flow/corner_parasitics.tcl flow/corners.tcl flow/sram_clocks.tcl
	@status=0; for corner in $(CLOCK_REPORT_CORNERS); do \
	    CLOCK_REPORT_DEF=$(FLOW_DIR)/$(CLOCK_REPORT_STAGE)/$(DESIGN_NAME).def CLOCK_REPORT_CORNER=$$corner \
	    CLOCK_REPORT_EXTRACT=$(CLOCK_REPORT_EXTRACT) CLOCK_REPORT_FILE=$(FLOW_DIR)/$(CLOCK_REPORT_STAGE)/reports/clock_$$corner.rpt \
	    $(REPORT_TOOL) flow/clock_report.tcl || status=1; \
	done; exit $$status

# Netlist of a stage, for the equivalence check
$(FLOW_DIR)/%/$(DESIGN_NAME).v: $(FLOW_DIR)/%/$(DESIGN_NAME).odb flow/netlist.tcl
	STAGE_DIR=$(FLOW_DIR)/$* STAGE_INPUT_DB=$< NETLIST_FILE=$@ $(LAYOUT_TOOL) -log $(FLOW_DIR)/$*/netlist.log flow/netlist.tcl

# Equivalence of the last netlist with the RTL; only exit 0 passes
EQUIV_STAGE ?= legalize
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= $(THREADS)
equiv: $(FLOW_DIR)/$(EQUIV_STAGE)/$(DESIGN_NAME).v $(NETLIST)
	DESIGN_NAME=$(DESIGN_NAME) RTL_FILES="$(RTL_FILES)" STAGES_DIR=$(FLOW_DIR)/synth/stages EQUIV_WALL_S=$(EQUIV_WALL_S) \
	    THREADS=$(EQUIV_THREADS) \
	    bash tools/equivalence.sh $< $(FLOW_DIR)/equiv_$(EQUIV_STAGE)

# Proof that one drawn mutant changes no port after the minimum reset; only exit 0 passes
# MUTANT_DRAW is the output folder of a sign-off run of the mutants, MUTANT the number in its mutants.csv.
MUTANT_DRAW ?= $(BUILD_DIR)/signoff/bench
MUTANT_PROOF_WALL_S ?= 900
mutant-proof:
	@test -n "$(MUTANT)" || { echo "mutant-proof: give MUTANT=NUMBER"; exit 1; }
	PROOF_THREADS=4 PROOF_WALL_S=$(MUTANT_PROOF_WALL_S) \
	    bash tools/mutant_proofs/prove.sh $(MUTANT_DRAW) $(MUTANT) $(BUILD_DIR)/mutant_proofs/$(DESIGN_NAME)/m$(MUTANT)

# Detailed route and fill
route: $(ROUTED_DB)

# GDS merged in KLayout with the kit's cell layouts and the SRAM's
GDS_PYTHON ?= $(PYTHON_EXE)
GDS_MERGED := $(FLOW_DIR)/gds/$(DESIGN_NAME)_merged.gds
$(GDS_MERGED): $(ROUTED_DB) flow/merge_gds.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) flow/merge_gds.py --def $(ROUTED_DEF) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(LEF_FILES) --map $(PLATFORM_DIR)/sg13g2.map \
	    --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_MASTER).gds --top $(DESIGN_NAME) --out $@

# Metal and diffusion fill inside the rows' area, none over the SRAMs
GDS_FILE := $(FLOW_DIR)/gds/$(DESIGN_NAME).gds
$(GDS_FILE): $(GDS_MERGED) $(ROUTED_DB) flow/fill.py flow/fill_keepoff.py flow/fill.mk $(SETTINGS_FILES)
	$(GDS_PYTHON) flow/fill.py --gds $< --top $(DESIGN_NAME) --margin $(CORE_MARGIN_X) $(CORE_MARGIN_Y) \
	    --keep-out $(SRAM_MASTER) --def $(ROUTED_DEF) --lef $(LEF_FILES) --clocks $(FILL_CLOCKS) \
	    --quiet-ports $(FILL_QUIET_PORTS) --keep-off-ports $(FILL_KEEP_OFF_PORTS) \
	    --keep-off-clocks $(FILL_KEEP_OFF_CLOCKS) --resets $(FILL_RESETS) --keep-off-resets $(FILL_KEEP_OFF_RESETS) \
	    --refill $(FILL_REFILL) --out $@

gds: $(GDS_FILE)
