include = "signoff/bonham_mpd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/bonham_mpd.v"
def = "build/flow/legalize/bonham_mpd.def"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/bonham_mpd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bonham_mpd.sdc"]
