# Revision 2: hand-off views and release checks of the ECO's layout

COUNTERS_VIEWS_DIR := $(COUNTERS_DIR)/views
COUNTERS_VIEWS_KEPT := views/revision2
COUNTERS_CONFIG := signoff/$(DESIGN_NAME)_counters.toml
COUNTERS_CHECKS_DIR := $(BUILD_DIR)/signoff/counters_checks_$(DESIGN_NAME)

# Run the views rules on the ECO's database, GDS and sign-off configuration
COUNTERS_VIEWS_MAKE = $(MAKE) VIEWS_DIR=$(COUNTERS_VIEWS_DIR) VIEWS_DB=$(COUNTERS_DB) VIEWS_LAYOUT=$(COUNTERS_DEF) \
    VIEWS_GDS=$(COUNTERS_GDS) VIEWS_KEPT=$(COUNTERS_VIEWS_KEPT) CONFIG=$(COUNTERS_CONFIG) \
    SIGNOFF_EXTRACTION_DIR=$(COUNTERS_DIR)/signoff/extraction SIGNOFF_VIEWS_DIR=$(COUNTERS_DIR)/signoff/extraction_views \
    FILL_FLOAT_DIR=$(COUNTERS_DIR)/fill_float FILL_FLOAT_GDS=$(COUNTERS_GDS) FILL_FLOAT_DB=$(COUNTERS_DB) \
    FILL_FLOAT_LAYOUT=$(COUNTERS_DEF)

.PHONY: counters-views counters-check-views counters-check-sums counters-views-commit counters-fill-float
.PHONY: counters-density-check counters-density-estimate counters-extra-rules

# Build the views, then hold the abstract's outline and pins to revision 1's
counters-views: $(COUNTERS_GDS)
	$(COUNTERS_VIEWS_MAKE) views
	$(PYTHON) flow/check_lef.py $(COUNTERS_VIEWS_DIR)/$(DESIGN_NAME).lef --netlist $(COUNTERS_VIEWS_DIR)/$(DESIGN_NAME).v \
	    --top $(DESIGN_NAME) --same-pins views/$(DESIGN_NAME).lef

# Port timing of the models against flat timing on both extractions
counters-check-views: counters-views
	$(COUNTERS_VIEWS_MAKE) check-views-signoff

# Keep the abstract, models and constraints, and the sums of the rest
counters-views-commit: counters-views
	$(COUNTERS_VIEWS_MAKE) views-commit views-sums

counters-check-sums: counters-views
	$(COUNTERS_VIEWS_MAKE) check-sums

# Models and clocks with the GDS's fill counted as floating
counters-fill-float: counters-views
	$(COUNTERS_VIEWS_MAKE) fill-float

# The kit's density deck on the ECO's GDS, a recorded check beside sign-off as for the released GDS
counters-density-check: $(COUNTERS_GDS)
	@mkdir -p $(COUNTERS_CHECKS_DIR)
	printf 'include = "%s"\n\n[decks]\ndensity = true\n' $(COUNTERS_CONFIG) > $(COUNTERS_CHECKS_DIR)/density.toml
	$(SIGNOFF) run $(COUNTERS_CHECKS_DIR)/density.toml --only drc --out $(COUNTERS_CHECKS_DIR)/density

counters-density-estimate: $(COUNTERS_GDS)
	@mkdir -p $(COUNTERS_CHECKS_DIR)
	$(GDS_PYTHON) flow/layer_density.py --gds $(COUNTERS_GDS) --top $(DESIGN_NAME) > $(COUNTERS_CHECKS_DIR)/density_estimate.txt
	cat $(COUNTERS_CHECKS_DIR)/density_estimate.txt

# The kit's extra rules on the ECO's GDS, from a copy of its configuration with them turned on; run it alone
counters-extra-rules: $(COUNTERS_GDS)
	@mkdir -p $(COUNTERS_CHECKS_DIR)
	grep -q '^patience = ' $(COUNTERS_CONFIG)
	grep -q '^extra_rules = false' $(COUNTERS_CONFIG)
	sed -e 's/^patience = .*/patience = $(EXTRA_RULES_PATIENCE)/' -e 's/^extra_rules = false/extra_rules = true/' \
	    $(COUNTERS_CONFIG) > $(COUNTERS_CHECKS_DIR)/extra_rules.toml
	$(SIGNOFF) run $(COUNTERS_CHECKS_DIR)/extra_rules.toml --only drc --out $(COUNTERS_CHECKS_DIR)/extra_rules

# Insertion delay and skew of the ECO's layout on extracted wires at every corner
.PHONY: counters-clock
counters-clock: $(COUNTERS_DB) flow/clock_report.tcl
	@status=0; for corner in $(CLOCK_REPORT_CORNERS); do \
	    CLOCK_REPORT_DEF=$(COUNTERS_DEF) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_EXTRACT=1 \
	    CLOCK_REPORT_FILE=$(COUNTERS_DIR)/finish/reports/clock_$$corner.rpt $(REPORT_TOOL) flow/clock_report.tcl || status=1; \
	done; exit $$status

# Every released filler site holds a filler or a new cell
.PHONY: counters-fillers
counters-fillers: $(COUNTERS_DB) flow/check_fillers.py
	$(PYTHON) flow/check_fillers.py --released $(ROUTED_DEF) --eco $(COUNTERS_DEF) --lef $(LEF_FILES)
