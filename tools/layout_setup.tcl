# Router settings for every stage

# Leave out the repairs against crosstalk, which no limit of this block asks for
set_signoff_parts -noise_cures 0
