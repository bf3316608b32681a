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

# In the scan mode test_mode takes the reset synchronizers out of the path, so the reset pins are data
# into the synchronous resets and their hold is checked there. The flow repairs that hold against clk,
# as the scan mode times both pins. The delay is set for hold only: a clocked maximum would add the
# clk latency to the functional mode's 500 ps bound on the reset wire, which sign-off checks in that mode.
unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports {rst_n ring_rst_n}]
