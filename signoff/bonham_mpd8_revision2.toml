# bonham_mpd8 revision 2: 32-bit event and drop counters, laid out from the patched copy of the sources
include = "signoff/bonham_mpd8.common.toml"
name = "bonham_mpd8-revision2"
design = "build/revision2/src/design_bonham_mpd8.json"

[files]
synth = "build/bonham_mpd8/revision2/flow/synth/bonham_mpd8.v"
def = "build/bonham_mpd8/revision2/flow/eco/bonham_mpd8.def"
gds = "build/bonham_mpd8/revision2/flow/gds/bonham_mpd8.gds"

# Hand-off views kept in the repository
[[rebuilt]]
committed = "views/revision2/bonham_mpd8.lef"
built = "build/bonham_mpd8/revision2/views/bonham_mpd8.lef"

[[rebuilt]]
committed = "views/revision2/bonham_mpd8_*.lib"
built = "build/bonham_mpd8/revision2/views/bonham_mpd8_*.lib"

[[rebuilt]]
committed = "views/revision2/bonham_mpd8_*.sdc"
built = "build/bonham_mpd8/revision2/views/bonham_mpd8_*.sdc"
