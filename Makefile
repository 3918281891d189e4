# BONHAM-MPD build

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/bonham_mpd.toml

include tools/tools.mk
include tools/sim.mk

.PHONY: all cases check-cases bench early ci signoff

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

# Everything that continuous integration runs
ci: check-cases bench xsim placed early

# Whole sign-off
signoff: placed
	$(SIGNOFF) run $(CONFIG) --out build/signoff/bonham_mpd
