# BONHAM-MPD build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bonham_mpd.toml

include tools/tools.mk
include tools/sim.mk
include tools/views.mk

.PHONY: all cases check-cases bench early check-supply check-route equiv-routed scan-routed clock-routed ci signoff

all: placed

# Regenerate the test cases from the reference model
cases:
	$(PYTHON) model/gen_cases.py

# Check the model and that the committed cases are its output
check-cases:
	$(PYTHON) model/check_model.py
	$(PYTHON) model/gen_cases.py --check

# Run the testbench through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Check constraints on the placed design
early: placed
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/legalize/$(DESIGN_NAME).def --out build/signoff/early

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
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW_DIR)/$(ROUTED_STAGE)/$(DESIGN_NAME).v SCAN_DIR=build/scan/route

# Insertion delay and skew on extracted wires at every corner
clock-routed: route
	$(MAKE) clock-report CLOCK_REPORT_STAGE=$(ROUTED_STAGE)

# Routed layout picture
runs/routed.png: $(ROUTED_DB) flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_FILE=$@ PICTURE_WIDTH=200 \
	    $(PICTURE_TOOL) flow/picture_routed.tcl

# Everything that continuous integration runs
ci: check-cases bench xsim placed early check-supply check-route equiv-routed scan-routed views check-lef

# Whole sign-off and the project's own checks; SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_FLAGS ?=
signoff: gds views check-views check-lef runs/routed.png check-floorplan check-supply check-route clock-routed equiv-routed scan-routed xsim
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/bonham_mpd
