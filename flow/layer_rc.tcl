# Platform RC, the two top layers, which the platform leaves without resistance, and the capacitance of
# M4, M6 and M7 raised to the long nets' extracted values

source $::env(PLATFORM_DIR)/setRC.tcl

# The power analysis stops (PSM-0021) on a strap layer with no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Long nets on the upper layers carry more capacitance once extracted than the platform's values give
# them, most of it coupling to their neighbours. A fit of the extracted capacitance on the global-route
# length per layer, over the signal nets of 50 um or more of run clean-cnu2, gave 0.1913, 0.1853 and
# 0.1788 fF/um on M4, M6 and M7 (1.01, 1.05 and 1.22 times the platform's). With these three values
# alone the estimate's worst-endpoint error against the extraction fell from -54.1 to -43.8 ps and its
# 10% tail from -14.2 to -10.6 ps, and the median stayed pessimistic (+16.0 ps). The fitted M2, M3 and
# M5 values are not used: they made the estimate optimistic by 29 ps at the median
# (runs/estimate-vs-extraction.rst). Resistance stays the platform's, which is pessimistic; it is given
# again, since set_layer_rc sets the value that it is not given to zero.
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.913E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.853E-01
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 1.788E-01
