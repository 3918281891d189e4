include = "signoff/bonham_mpd.base.toml"

# The kit's density rules are left out of sign-off. They include TM2.c, a whole-chip density rule on TopMetal2, the
# layer that the specification leaves to the chip. signoff/bonham_mpd_density.toml runs them as a recorded check.
