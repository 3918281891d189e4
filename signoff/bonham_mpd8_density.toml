include = "signoff/bonham_mpd8.base.toml"

# Density of the fill, a recorded check and not sign-off. TM2.c is the one expected miss, because the macro draws
# nothing on TopMetal2.
[decks]
density = true
