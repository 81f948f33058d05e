# ==============================================================================
# crsic_ss.toml  Sign-off power and IR drop of the crsic block at SS
# ==============================================================================

# The main configuration measures power and IR drop at TT. This variant runs
# the same checks at SS (make signoff-corners, with --only power,ir).
include = "signoff/crsic.toml"

[power]
corner = "SS"
