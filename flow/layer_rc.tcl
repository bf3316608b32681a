# Platform RC plus the two top layers, which the platform leaves without resistance

source $::env(PLATFORM_DIR)/setRC.tcl

# The power analysis stops (PSM-0021) on a strap layer with no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
