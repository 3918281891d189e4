# bonham_mpd revision 2: 32-bit event and drop counters, laid out from the patched copy of the sources
include = "signoff/bonham_mpd.common.toml"
name = "bonham_mpd-revision2"
design = "build/revision2/src/design.json"

[files]
synth = "build/revision2/flow/synth/bonham_mpd.v"
def = "build/revision2/flow/eco/bonham_mpd.def"
gds = "build/revision2/flow/gds/bonham_mpd.gds"

# Hand-off views kept in the repository
[[rebuilt]]
committed = "views/revision2/bonham_mpd.lef"
built = "build/revision2/views/bonham_mpd.lef"

[[rebuilt]]
committed = "views/revision2/bonham_mpd_*.lib"
built = "build/revision2/views/bonham_mpd_*.lib"

[[rebuilt]]
committed = "views/revision2/bonham_mpd_*.sdc"
built = "build/revision2/views/bonham_mpd_*.sdc"
