# Bad input for make sdc-check-eco-selftest: the macro pins' hold uncertainty taken off, which leaves
# them with none
unset_clock_uncertainty -hold $macro_clock_pins
