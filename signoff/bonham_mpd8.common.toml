# bonham_mpd8 sign-off settings shared by both register revisions
include = "signoff/bonham_mpd8.limits.toml"
# Time-outs three times the default stopped the RTL check's first reading of the RTL on a loaded machine, and its
# fallback reading then paired none of the history buffers' registers. At sixteen times the check spent its time
# on a longer proof and fell back all the same, so eight it is; run the sign-off alone.
patience = 8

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
