# Flow constraints: the functional mode, with the scan enable left to the flow
#
# The flow places, repairs and routes against this file; sign-off judges each mode against its own file.
# The flow must see the scan paths that the functional mode holds constant: the scan enable net needs
# buffering, and the shift paths and the captures across the register handshake need hold repair.

source constraints/nbldpc_func.sdc

# The scan enable is free here so that its net is buffered and every shift path is timed for hold.
unset_case_analysis [get_ports scan_en]
# Its setup is judged at the shift clock in the scan mode; at 1 GHz the pin never switches.
set_false_path -setup -from [get_ports scan_en]

# The scan mode clocks both domains in phase and captures across the register handshake, so the flow
# repairs hold between the clocks as well; the functional mode does not check it (see its reason).
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks ring_clk]
