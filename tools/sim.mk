# Four-state simulation

FOUR_STATE_SIM := poppy sim --threads 4
FOUR_STATE_DIR := $(BUILD_DIR)/xsim
FOUR_STATE_RUNS := core_reset fabric_reset bridge_capture local_turn
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: xsim

# List the bench's defines, the sources, the bridge and turn probes with the
# scope of the core, and the kit's cell and SRAM models
$(FOUR_STATE_DIR)/files.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@{ $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); b = d["bench"]; print("\n".join(["-D" + name for name in b.get("defines") or []] + d["files"] + b["files"]))'; \
	   $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("-DPROBE_CORE=bonham_mpd_tb.dut" + ("" if d["top"] == "bonham_mpd" else ".u_core"))'; \
	   echo tb/bridge_probe.sv; \
	   echo tb/turn_probe.sv; \
	   echo $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	   echo "-v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	   echo "-v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; \
	   echo "-v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; \
	   echo "-DFUNCTIONAL"; echo "-nospecify"; } > $@

# Run each reset run from unknown state; the bench fails on an unknown control
# output. The probes reach into the design, so they run here beside the bench
# and not in the sign-off bench. The bridge probe acts only in bridge_capture
# and the turn probe checks only in local_turn.
xsim: $(FOUR_STATE_DIR)/files.f
	@for run in $(FOUR_STATE_RUNS); do \
	    echo "xsim: $$run of $(DESIGN_NAME)"; \
	    $(FOUR_STATE_SIM) -f $(FOUR_STATE_DIR)/files.f --top bonham_mpd_tb --top bridge_probe --top turn_probe --seed 1 +test=$$run +period_ns=6.667 \
	        > $(FOUR_STATE_DIR)/$$run.log 2>&1 || { echo "xsim: $$run FAILED, see $(FOUR_STATE_DIR)/$$run.log"; exit 1; }; \
	    grep -qx "BENCH PASS" $(FOUR_STATE_DIR)/$$run.log || { echo "xsim: $$run gave no BENCH PASS"; exit 1; }; \
	    grep -q "BENCH FAIL" $(FOUR_STATE_DIR)/$$run.log && { echo "xsim: $$run printed BENCH FAIL"; exit 1; }; \
	    echo "xsim: $$run passed"; \
	done

# Scan shift simulation
SCAN_NETLIST ?= $(FLOW_DIR)/legalize/$(DESIGN_NAME).v
SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_SIM := poppy sim --threads 4
SCAN_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
    -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    -DFUNCTIONAL -nospecify

.PHONY: scan-shift

# Trace the chains, then shift through all of them from unknown state
scan-shift:
	@echo "scan-shift: tracing $(SCAN_NETLIST)"
	@$(PYTHON) flow/scan_shift.py --netlist $(SCAN_NETLIST) --design $(DESIGN_JSON) --settings $(SETTINGS_FILES) --out $(SCAN_DIR) \
	    || { echo "scan-shift: chains of $(SCAN_NETLIST) broken"; echo "SCAN FAIL"; exit 1; }
	@echo "scan-shift: simulating $(SCAN_NETLIST)"
	@start=$$(date +%s%N); \
	$(SCAN_SIM) -f $(SCAN_DIR)/files.f $(SCAN_MODELS) --top scan_shift_tb --seed 1 2>&1 | tee $(SCAN_DIR)/sim.log; \
	status=$${PIPESTATUS[0]}; \
	echo "scan-shift: simulation took $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit status $$status"; \
	if [ $$status -ne 0 ] || [ "$$(grep '^SCAN ' $(SCAN_DIR)/sim.log | tail -1)" != "SCAN PASS" ]; then echo "SCAN FAIL"; exit 1; fi; \
	echo "SCAN PASS"
