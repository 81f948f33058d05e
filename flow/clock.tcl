# =============================================================================
# clock.tcl  Clock tree settings
# =============================================================================

# The platform's clock wire estimate is 51 ohm/um, nearly three times M5's.
set_wire_rc -clock -layer M5
