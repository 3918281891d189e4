# bonham_mpd8 revision 2: 32-bit event and drop counters by functional ECO on the routed database of release 2.0.2
include = "signoff/bonham_mpd8.limits.toml"
name = "bonham_mpd8-counters"
design = "build/counters/src/design_bonham_mpd8.json"
# Time-outs three times the default stopped the RTL check's first reading of the RTL on a loaded machine
patience = 8

[files]
synth = "build/bonham_mpd8/counters/synth/bonham_mpd8.v"
def = "build/bonham_mpd8/counters/finish/bonham_mpd8.def"
gds = "build/bonham_mpd8/counters/gds/bonham_mpd8.gds"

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
from = ["u_core.u_reg_bridge.ack", "u_core.u_reg_bridge.ack_tag", "u_core.u_reg_bridge.req"]
reason = "four-phase request and acknowledge with its tag, each through sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_core.u_core_reset.stage2", "u_core.u_fabric_reset.stage2"]
reason = "each side of the bridge sees the other domain's synchronized reset through sync_2ff"

# Bridge data held while the handshake is high
[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_bridge.req_write", "u_core.u_reg_bridge.req_addr", "u_core.u_reg_bridge.req_wdata", "u_core.u_reg_bridge.req_tag"]
reason = "the request word is held while req is high except at a fabric reset, and the core side takes it once into its access registers after the synchronized req is seen, acts only on that copy and issues a write only if the synchronized req stays high for three more cycles, so a word torn by a fabric reset is never written and its read is never acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_reg_bridge.ack_data"]
reason = "the read data is held while ack is high and taken on the fabric side only after the synchronized ack is seen"

# Inputs that no register needs
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a slave of single transfers treats SEQ like NONSEQ, and no register has writable bits above bit 15"

# What the ECO may change in the released routed database
[frozen]
start = "build/bonham_mpd8/flow/eco/bonham_mpd8.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["*eco_counters_clkbuf_*", "*.counter[*].count[*]$_DFFE_PN0P_", "*u_event_merge.g_drop[*].count[*]$_DFFE_PN0P_", "rebuffer101", "rebuffer84"]
reason = "the upper 16 bits of every counter are new flops on their counter's gated clock, clocked through a new branch and new leaf drivers of that clock's tree; rebuffer101 and rebuffer84 drove only read data inputs that the ECO moved to new cones, and were left without a load"

# The ECO's own targets, over logic cells
# No released cell may move: the specification's counter revision, section Targets
[[goal]]
figure = "cells_moved"
max = 0

# Twice the estimate of 1810 cells, run record "Counter ECO", section Estimate
[[goal]]
figure = "cells_added"
max = 3620

# Twice the estimate of 2800 nets, run record "Counter ECO", section Estimate
[[goal]]
figure = "nets_rerouted"
max = 5600

# Faults of the ECO's own checks, each planted in a copy

# Filler check: one filler taken out of the ECO's DEF
[[fault]]
name = "counters_filler_gone"
build = "python3 tests/cases/faults/filler_gone.py build/bonham_mpd8/counters/finish/bonham_mpd8.def"
command = "python3 flow/check_fillers.py --released build/bonham_mpd8/flow/eco/bonham_mpd8.def --eco build/bonham_mpd8/counters/finish/bonham_mpd8.def --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
says = "FAIL some released filler sites are empty"
needs = ["build/bonham_mpd8/flow/eco/bonham_mpd8.def", "build/bonham_mpd8/counters/finish/bonham_mpd8.def"]

# Revision 2's abstract: one east timestamp pin moved, so that its pins differ from revision 1's
[[fault]]
name = "counters_lef_moved_pin"
build = "python3 tests/cases/faults/lef_moved_twin.py build/bonham_mpd8/counters/views/bonham_mpd8.lef"
command = "python3 flow/check_lef.py build/bonham_mpd8/counters/views/bonham_mpd8.lef --same-pins views/bonham_mpd8.lef"
says = "pin ts_out[5] has shapes other than in views/bonham_mpd8.lef"
needs = ["build/bonham_mpd8/counters/views/bonham_mpd8.lef"]
