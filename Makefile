# BONHAM-MPD build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

include flow/fill.mk
include tools/tools.mk
CONFIG ?= signoff/$(DESIGN_NAME).toml
include tools/sim.mk
include tools/views.mk
include tools/counter_sim.mk

.PHONY: all cases check-cases bench early check-supply check-route equiv-routed scan-routed clock-routed ci signoff level-ci level-signoff

all: placed

# Regenerate the test cases of both sizes from the reference model
CASE_CHANNELS := 4 8
cases:
	@for channels in $(CASE_CHANNELS); do $(PYTHON) model/gen_cases.py --channels $$channels || exit 1; done

# Check the model and that the committed cases of both sizes are its output
check-cases:
	@for channels in $(CASE_CHANNELS); do \
	    $(PYTHON) model/check_model.py --channels $$channels || exit 1; \
	    $(PYTHON) model/gen_cases.py --channels $$channels --check || exit 1; \
	done

# Run the testbench through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/bench

# Check constraints on the placed design
early: placed
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/legalize/$(DESIGN_NAME).def --out $(BUILD_DIR)/signoff/early

# Every supply pin on its net, and each grid connected
check-supply: placed
	PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SRAM_MASTER=$(SRAM_MASTER) \
	    SUPPLY_DEF=$(FLOW_DIR)/legalize/$(DESIGN_NAME).def $(REPORT_TOOL) flow/check_supply.tcl

# Fail on router violations or negative slack that the pending list does not name
check-route: route
	$(PYTHON) flow/check_route.py --reports $(FLOW_DIR)/$(ROUTED_STAGE)/reports --pending signoff/pending

# Prove the routed netlist equal to the RTL
equiv-routed: route
	$(MAKE) equiv EQUIV_STAGE=$(ROUTED_STAGE)

# Shift through every chain of the routed netlist
scan-routed: route
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/$(ROUTED_STAGE)/$(DESIGN_NAME).v SCAN_DIR=$(BUILD_DIR)/scan/route

# Insertion delay and skew on extracted wires at every corner
clock-routed: route
	$(MAKE) clock-report CLOCK_REPORT_STAGE=$(ROUTED_STAGE)

# Routed layout picture
$(ROUTED_PICTURE): $(ROUTED_DB) flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=200 \
	    $(PICTURE_TOOL) flow/picture_routed.tcl

# Abut each committed abstract to itself and to the other macro, west | east
.PHONY: check-abutment
ABUTMENT_PAIRS := bonham_mpd:bonham_mpd bonham_mpd8:bonham_mpd8 bonham_mpd:bonham_mpd8 bonham_mpd8:bonham_mpd
check-abutment: flow/check_abutment.py flow/check_lef.py views/bonham_mpd.lef views/bonham_mpd8.lef
	@status=0; for pair in $(ABUTMENT_PAIRS); do \
	    west=$${pair%:*}; east=$${pair#*:}; \
	    $(PYTHON) flow/check_abutment.py --west views/$$west.lef $$west --east views/$$east.lef $$east || status=1; \
	done; exit $$status

# The kit's density rules on the final GDS, a recorded check beside sign-off
.PHONY: density-check extra-rules
density-check: gds
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_density.toml --only drc --out build/signoff/density_$(DESIGN_NAME)

# Each layer's merged drawn and fill area over the outline, the estimate that stands beside the deck's verdicts where
# the deck gives no figure
.PHONY: density-estimate
density-estimate: gds
	@mkdir -p build/signoff
	$(GDS_PYTHON) flow/layer_density.py --gds $(GDS_FILE) --top $(DESIGN_NAME) > build/signoff/density_estimate_$(DESIGN_NAME).txt
	cat build/signoff/density_estimate_$(DESIGN_NAME).txt

# The kit's extra rules on the final GDS, from a copy of the shared settings with them turned on and a longer patience.
# At the derivative's size one rule part ran for over 83 minutes, so run this alone.
EXTRA_RULES_PATIENCE ?= 30
EXTRA_RULES_DIR := build/signoff/extra_rules_$(DESIGN_NAME)
extra-rules: gds
	mkdir -p $(dir $(EXTRA_RULES_DIR))
	grep -q '^patience = ' signoff/$(DESIGN_NAME).base.toml
	grep -q '^extra_rules = false' signoff/$(DESIGN_NAME).base.toml
	sed -e 's/^patience = .*/patience = $(EXTRA_RULES_PATIENCE)/' -e 's/^extra_rules = false/extra_rules = true/' \
	    signoff/$(DESIGN_NAME).base.toml > $(EXTRA_RULES_DIR).toml
	$(SIGNOFF) run $(EXTRA_RULES_DIR).toml --only drc --out $(EXTRA_RULES_DIR)

# Timing with the fill counted, on a copy of the routed DEF in which every metal fill piece of the final GDS is a wire of
# a grounded net. Sign-off's extraction leaves out fill that the database holds as fill, but counts grounded wires.
# Grounded fill gives each net at least the capacitance that the real, floating fill gives it.
.PHONY: fill-timing
FILL_GROUND_DIR := build/signoff/fill_ground_$(DESIGN_NAME)
FILL_GROUND_DEF := $(FILL_GROUND_DIR)/$(DESIGN_NAME).def
$(FILL_GROUND_DEF): $(GDS_FILE) $(ROUTED_DB) flow/fill_def.py flow/fill.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) flow/fill_def.py --def $(ROUTED_DEF) --gds $(GDS_FILE) --top $(DESIGN_NAME) --as ground --out $@

fill-timing: $(FILL_GROUND_DEF) $(VIEWS_LIBS) $(VIEWS_SDCS) $(VIEWS_DIR)/$(DESIGN_NAME).v
	grep -q '^def = ' signoff/$(DESIGN_NAME).base.toml
	sed 's|^def = .*|def = "$(FILL_GROUND_DEF)"|' signoff/$(DESIGN_NAME).base.toml > $(FILL_GROUND_DIR)/config.toml
	$(SIGNOFF) run $(FILL_GROUND_DIR)/config.toml -j $(VIEWS_THREADS) --only parasitics,slack,clocks --out $(FILL_GROUND_DIR)/run
	@mkdir -p $(FILL_GROUND_DIR)/extraction
	cp $(FILL_GROUND_DIR)/run/report.json $(FILL_GROUND_DIR)/extraction/report.json
	cp $(FILL_GROUND_DIR)/run/layout/final.v $(FILL_GROUND_DIR)/extraction/$(DESIGN_NAME).v
	$(foreach corner,slow typ fast,cp $(FILL_GROUND_DIR)/run/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
	    $(FILL_GROUND_DIR)/extraction/$(DESIGN_NAME)_$(corner).spef &&) true
	@status=0; $(MAKE) check-views-signoff-built VIEWS_EXTRACTIONS=signoff SIGNOFF_VIEWS_DIR=$(FILL_GROUND_DIR)/extraction \
	    ROUTED_DEF=$(FILL_GROUND_DEF) VIEWS_WORK=$(FILL_GROUND_DIR)/work || status=1; \
	for corner in $(CLOCK_REPORT_CORNERS); do \
	    CLOCK_REPORT_DEF=$(FILL_GROUND_DEF) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_EXTRACT=1 \
	    CLOCK_REPORT_FILE=$(FILL_GROUND_DIR)/clock_$$corner.rpt $(REPORT_TOOL) flow/clock_report.tcl || status=1; \
	done; exit $$status

# Timing with the fill counted as floating, on the layout tool's extraction of a copy of the routed DEF that holds the
# fill pieces as fill. The models are held to flat timing on it, and the clock report runs on it at each corner.
.PHONY: fill-float
FILL_FLOAT_DIR := $(BUILD_DIR)/fill_float
FILL_FLOAT_DEF := $(FILL_FLOAT_DIR)/$(DESIGN_NAME).def
FILL_FLOAT_GDS := $(GDS_FILE)
FILL_FLOAT_DB := $(ROUTED_DB)
FILL_FLOAT_LAYOUT := $(ROUTED_DEF)
$(FILL_FLOAT_DEF): $(FILL_FLOAT_GDS) $(FILL_FLOAT_DB) flow/fill_def.py flow/fill.py
	@mkdir -p $(@D)
	$(GDS_PYTHON) flow/fill_def.py --def $(FILL_FLOAT_LAYOUT) --gds $(FILL_FLOAT_GDS) --top $(DESIGN_NAME) --as fill --out $@

# FILL_FLOAT_INPUT=$(ROUTED_DEF) with another FILL_FLOAT_DIR gives the same figures without the fill.
FILL_FLOAT_INPUT ?= $(FILL_FLOAT_DEF)
fill-float: $(FILL_FLOAT_INPUT) $(VIEWS_LIBS) $(VIEWS_SDCS) $(VIEWS_DIR)/$(DESIGN_NAME).v flow/fill_extract.tcl
	@mkdir -p $(FILL_FLOAT_DIR)
	FILL_DEF=$(FILL_FLOAT_INPUT) FILL_FLOAT_DIR=$(FILL_FLOAT_DIR) $(LAYOUT_TOOL) -log $(FILL_FLOAT_DIR)/extract.log \
	    flow/fill_extract.tcl
	@for file in $(notdir $(VIEWS_LIBS) $(VIEWS_SDCS)) $(DESIGN_NAME).v; do \
	    ln -sfn $(abspath $(VIEWS_DIR))/$$file $(FILL_FLOAT_DIR)/$$file; done
	@status=0; $(VIEWS_CHECK_COMMON) --views $(FILL_FLOAT_DIR) --work $(FILL_FLOAT_DIR)/check || status=1; \
	for corner in $(CLOCK_REPORT_CORNERS); do \
	    CLOCK_REPORT_DEF=$(FILL_FLOAT_INPUT) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_EXTRACT=1 \
	    CLOCK_REPORT_FILE=$(FILL_FLOAT_DIR)/clock_$$corner.rpt $(LAYOUT_TOOL) flow/clock_report.tcl || status=1; \
	done; exit $$status

# Levels that continuous integration and sign-off build, one after the other
LEVELS := bonham_mpd bonham_mpd8

# Everything that continuous integration runs
ci: check-cases check-abutment
	@for level in $(LEVELS); do \
	    echo "ci: level $$level"; $(MAKE) level-ci LEVEL=$$level || exit 1; \
	    echo "ci: level $$level, revision 2"; $(MAKE) revision2-ci LEVEL=$$level REVISION=2 || exit 1; \
	done

level-ci: bench xsim placed early check-supply check-route equiv-routed scan-routed views check-lef

# Revision 2's testbench on the patched sources, the patched model's self-check, and the counter preset runs on the
# patched RTL and on its synthesized netlist
.PHONY: revision2-ci
revision2-ci: revision2-src $(NETLIST)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/bench
	cd $(REVISION_SRC) && $(PYTHON) model/check_model.py --channels $(or $(CHANNELS),8)
	$(MAKE) counter-presets
	$(MAKE) counter-presets COUNTER_NETLIST=$(NETLIST)

# Whole sign-off and the project's own checks of both revisions; SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_OUT ?= build/signoff/$(DESIGN_NAME)
signoff: check-abutment
	@for level in $(LEVELS); do for revision in 1 2; do \
	    echo "signoff: level $$level, revision $$revision"; $(MAKE) level-signoff LEVEL=$$level REVISION=$$revision || exit 1; \
	done; done

level-signoff: gds views check-sums check-views-signoff check-lef $(ROUTED_PICTURE) check-floorplan check-supply check-route clock-routed equiv-routed scan-routed xsim $(LEVEL_SIGNOFF_RUNS)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)

# Revision 2's counter preset runs and one climb past 65,535 events, on the routed netlist
.PHONY: revision2-runs
revision2-runs: $(FLOW_DIR)/$(ROUTED_STAGE)/$(DESIGN_NAME).v
	$(MAKE) counter-presets COUNTER_NETLIST=$(FLOW_DIR)/$(ROUTED_STAGE)/$(DESIGN_NAME).v
	$(MAKE) counter-climb COUNTER_NETLIST=$(FLOW_DIR)/$(ROUTED_STAGE)/$(DESIGN_NAME).v
