# bonham_mpd sign-off settings, shared by the sign-off and density configurations
include = "signoff/bonham_mpd.limits.toml"
name = "bonham_mpd"
design = "design.json"
# Time-outs three times the default stopped the RTL check's first reading of the RTL on a loaded machine, and its
# fallback reading then paired none of the history buffers' registers
patience = 8

[files]
synth = "build/flow/synth/bonham_mpd.v"
def = "build/flow/eco/bonham_mpd.def"
gds = "build/flow/gds/bonham_mpd.gds"

# The kit's extra rules run in a configuration of their own, alone, as the release notes record; a release
# leaves them out above 10,000 cells
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bonham_mpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bonham_mpd.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches sixteen chains by location"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset pin enters its domain only through reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives the resets from their pins"

# Bridge handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.ack", "u_reg_bridge.ack_tag", "u_reg_bridge.req"]
reason = "four-phase request and acknowledge with its tag, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_fabric_reset.stage2"]
reason = "each side of the bridge sees the other domain's synchronized reset through sync_2ff"

# Bridge data held while the handshake is high
[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.req_write", "u_reg_bridge.req_addr", "u_reg_bridge.req_wdata", "u_reg_bridge.req_tag"]
reason = "the request word is held while req is high except at a fabric reset, and the core side takes it once into its access registers after the synchronized req is seen, acts only on that copy and issues a write only if the synchronized req stays high for three more cycles, so a word torn by a fabric reset is never written and its read is never acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.ack_data"]
reason = "the read data is held while ack is high and taken on the fabric side only after the synchronized ack is seen"

# Inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a slave of single transfers treats SEQ like NONSEQ, and no register has writable bits above bit 15"

# Faults of the project's own checks, each planted in a copy

# Floorplan and scan rules: two east timestamp pins exchanged
[[fault]]
name = "floorplan_swapped_twins"
build = "python3 tests/cases/faults/floorplan_swapped_twins.py build/flow/legalize/bonham_mpd.def"
command = "python3 flow/check_floorplan.py --settings flow/config.mk --def build/flow/legalize/bonham_mpd.def --netlist build/flow/synth/bonham_mpd.v --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
says = "and ts_out[7] at y"
needs = ["build/flow/legalize/bonham_mpd.def", "build/flow/synth/bonham_mpd.v"]

# Supply connection: the SRAMs' array supply left off VDD
[[fault]]
name = "supply_array_pin"
build = "python3 tests/cases/faults/supply_array_pin.py build/flow/legalize/bonham_mpd.def"
command = "env PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 SRAM_DIR=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram SRAM_MASTER=RM_IHPSG13_1P_256x32_c2_bm_bist SUPPLY_DEF=build/flow/legalize/bonham_mpd.def openroad -no_init -no_splash -threads 4 -exit flow/check_supply.tcl"
says = "VDDARRAY! is not on VDD"
needs = ["build/flow/legalize/bonham_mpd.def"]

# Route gate: shift-mode hold left unrepaired
[[fault]]
name = "route_shift_hold"
build = "python3 tests/cases/faults/route_shift_hold.py build/flow/eco/reports/timing.rpt"
command = "python3 flow/check_route.py --reports build/flow/eco/reports --pending signoff/pending"
says = "negative hold slack -0.084 ns at shift_fast"

# Clock report: an SRAM clock buffer swapped for a delay cell
# make's -o marks the routed database as old, so nothing before the report is remade. The report reads the DEF.
[[fault]]
name = "clock_sram_delay"
build = "python3 tests/cases/faults/clock_sram_delay.py build/flow/eco/bonham_mpd.def"
command = "make -o build/flow/eco/bonham_mpd.odb clock-report CLOCK_REPORT_STAGE=eco CLOCK_REPORT_CORNERS=slow THREADS=4"
says = "FAIL g_history[3].u_history.u_sram.u_macro clock offset"
needs = ["build/flow/eco/bonham_mpd.def"]

# Scan shift: one flop's scan enable tied low
# scan-shift has no prerequisites, so make runs only the trace and the simulation.
[[fault]]
name = "scan_held_enable"
build = "python3 tests/cases/faults/scan_held_enable.py build/flow/eco/bonham_mpd.v"
command = "make scan-shift SCAN_NETLIST=build/flow/eco/bonham_mpd.v SCAN_DIR=build/scan/fault"
says = "scan: 1 chains failed"
needs = ["build/flow/eco/bonham_mpd.v"]

# LEF pin rules: one east timestamp pin moved off its west twin
[[fault]]
name = "lef_moved_twin"
build = "python3 tests/cases/faults/lef_moved_twin.py build/views/bonham_mpd.lef"
command = "python3 flow/check_lef.py build/views/bonham_mpd.lef"
says = "FAIL ts_out[5] spans y"

# View port timing: one input's setup raised in the slow functional model
# check-views-built has no prerequisites, so make rebuilds nothing in the copied tree.
[[fault]]
name = "views_late_setup"
build = "python3 tests/cases/faults/views_late_setup.py build/views/bonham_mpd_func_slow.lib"
command = "make check-views-built VIEWS_MODES=func VIEWS_CORNERS=slow"
says = "FAIL func slow: ts_in[5] core_clk setup"
needs = ["build/views/bonham_mpd_func_slow.lib", "build/views/bonham_mpd_slow.spef", "build/views/bonham_mpd.v"]
release = true

# View port timing on sign-off's extraction: one input's wire 0.1 pF heavier in its slow SPEF
# The fault is planted in make's copy of the extraction, because the copied tree leaves out sign-off's run folders.
[[fault]]
name = "views_signoff_heavy_wire"
build = "python3 tests/cases/faults/views_heavy_wire.py build/signoff/extraction_views/bonham_mpd_slow.spef"
command = "make check-views-signoff-built VIEWS_MODES=func VIEWS_CORNERS=slow VIEWS_EXTRACTIONS=signoff"
says = "FAIL func slow sign-off: ts_in[5] core_clk setup"
needs = ["build/signoff/extraction_views/bonham_mpd_slow.spef", "build/signoff/extraction_views/bonham_mpd.v", "build/views/bonham_mpd_func_slow.lib", "build/views/bonham_mpd.v", "build/flow/eco/bonham_mpd.def"]

# Hand-off views kept in the repository
[[rebuilt]]
committed = "views/bonham_mpd.lef"
built = "build/views/bonham_mpd.lef"

[[rebuilt]]
committed = "views/bonham_mpd_*.lib"
built = "build/views/bonham_mpd_*.lib"

[[rebuilt]]
committed = "views/bonham_mpd_*.sdc"
built = "build/views/bonham_mpd_*.sdc"
