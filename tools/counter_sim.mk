# Counter runs of revision 2

PYTHON ?= python3
BUILD_DIR ?= build
DESIGN_NAME ?= bonham_mpd
DESIGN_JSON ?= design.json
COUNTER_SRC ?= $(REVISION_SRC)
COUNTER_DESIGN_JSON ?= $(notdir $(DESIGN_JSON))
COUNTER_NETLIST ?=
COUNTER_DIR ?= $(BUILD_DIR)/counters/sim/$(DESIGN_NAME)$(if $(COUNTER_NETLIST),_$(basename $(notdir $(COUNTER_NETLIST))),_rtl)
COUNTER_PREPARE ?= $(if $(filter .,$(COUNTER_SRC)),,revision2-src)
COUNTER_SEED ?=
COUNTER_SIM := poppy sim --threads 4
COUNTER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
COUNTER_CELLS := $(COUNTER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
COUNTER_PRESET_RUNS := counter_carry counter_wrap counter_same_cycle counter_drop counter_core_reset counter_fabric_reset
COUNTER_SOURCE := $(if $(COUNTER_NETLIST),netlist $(COUNTER_NETLIST),RTL)

.PHONY: counter-presets counter-climb counter-files

# Write the probe and the file list: the bench's defines, the RTL or the
# netlist, the bench, the probe and the kit's models. Paths in the design
# description are taken from the project root, else from COUNTER_SRC.
counter-files: $(COUNTER_PREPARE)
	@mkdir -p $(COUNTER_DIR)
	@echo "counter runs: $(COUNTER_SOURCE), $(COUNTER_SRC)/$(COUNTER_DESIGN_JSON), output in $(COUNTER_DIR)"
	$(PYTHON) $(COUNTER_SRC)/tb/counter_probe.py --design $(COUNTER_SRC)/$(COUNTER_DESIGN_JSON) \
	    $(if $(COUNTER_NETLIST),--netlist $(COUNTER_NETLIST) --cells $(COUNTER_CELLS)) --out $(COUNTER_DIR)/counter_probe.sv
	@$(PYTHON) -c 'import json, os, sys; \
	    source, netlist = sys.argv[1], sys.argv[3]; \
	    design = json.load(open(os.path.join(source, sys.argv[2]))); bench = design["bench"]; \
	    where = lambda path: path if os.path.exists(path) else os.path.join(source, path); \
	    rtl = [netlist] if netlist else [where(path) for path in design["files"]]; \
	    print("\n".join(["-D" + name for name in bench.get("defines") or []] + rtl + [where(path) for path in bench["files"]]))' \
	    $(COUNTER_SRC) $(COUNTER_DESIGN_JSON) "$(COUNTER_NETLIST)" > $(COUNTER_DIR)/files.f
	@{ echo $(COUNTER_DIR)/counter_probe.sv; \
	   echo $(COUNTER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	   echo "-v $(COUNTER_CELLS)"; \
	   echo "-v $(COUNTER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; \
	   echo "-v $(COUNTER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	   echo "-DFUNCTIONAL"; echo "-nospecify"; } >> $(COUNTER_DIR)/files.f

# Run one bench run with the probe; $(1) is the run, $(2) more plusargs
define counter_run
	start=$$(date +%s%N); \
	$(COUNTER_SIM) -f $(COUNTER_DIR)/files.f --top bonham_mpd_tb --top counter_probe --seed $(or $(COUNTER_SEED),1) \
	    +test=$(1) $(if $(COUNTER_SEED),+seed=$(COUNTER_SEED)) $(2) +period_ns=6.667 > $(COUNTER_DIR)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$(( seconds / 1000 )).$$(( seconds % 1000 / 100 )); \
	if [ $$status -ne 0 ] || ! grep -qx "BENCH PASS" $(COUNTER_DIR)/$(1).log || grep -q "BENCH FAIL" $(COUNTER_DIR)/$(1).log; then \
	    grep -m 5 "BENCH FAIL\|error" $(COUNTER_DIR)/$(1).log; \
	    echo "counter runs: $(1) FAILED after $$seconds s, exit status $$status, see $(COUNTER_DIR)/$(1).log"; failed="$$failed $(1)"; \
	else \
	    echo "counter runs: $(1) passed in $$seconds s"; \
	fi
endef

# Every preset run; all run, and the target fails after them if any failed
counter-presets: counter-files
	@failed=""; \
	for run in $(COUNTER_PRESET_RUNS); do \
	    echo "counter runs: $$run on $(COUNTER_SOURCE)"; \
	    $(call counter_run,$$run,); \
	    grep "read(s) in the clock of the carry\|first access after\|: EVENT_COUNT\[0\] [0-9a-f]*, preset" $(COUNTER_DIR)/$$run.log | sed 's/^/    /'; \
	done; \
	if [ -n "$$failed" ]; then echo "counter runs: FAILED:$$failed"; exit 1; fi; \
	echo "counter runs: all $(words $(COUNTER_PRESET_RUNS)) preset runs passed on $(COUNTER_SOURCE)"

# One counter past 65,535 real events at the fastest event rate, without a preset
counter-climb: counter-files
	@failed=""; \
	echo "counter runs: counter_climb on $(COUNTER_SOURCE)"; \
	$(call counter_run,counter_climb,); \
	grep "^FIGURE climb" $(COUNTER_DIR)/counter_climb.log | sed 's/^/    /'; \
	echo "    wall time $$seconds s"; \
	if [ -n "$$failed" ]; then exit 1; fi
