# ==============================================================================
# crsic_ff.toml  Sign-off power and IR drop of the crsic block at FF
# ==============================================================================

# The main configuration measures power and IR drop at TT. This variant runs
# the same checks at FF (make signoff-corners, with --only power,ir).
include = "signoff/crsic.toml"

[power]
corner = "FF"
