# Sign-off's clock uncertainty at the macro clock pins, for the ECO and the studies of the routed block
#
# The flow constraints give the 20 macro clock pins their own uncertainty, 23 ps for hold and the
# clock's 30 ps for setup. A pin's entry replaces its clock's for setup and hold together, so
# unset_clock_uncertainty -hold would leave the pins with no hold uncertainty at all. We set the
# pins' hold back to the clock's 8 ps of the functional constraints instead.
set_clock_uncertainty -hold 8 $macro_clock_pins
