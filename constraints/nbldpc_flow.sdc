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

# Hold at the macro pins. In run grid-cnu2 hold at the SRAM pins (the fakeram's 50 ps) lost 20 ps at FF
# from global route to extraction and missed by 10 ps, while the hold of the flops, scan shift among
# them, kept its margin. The flow therefore repairs the macro pins against 15 ps more hold uncertainty
# than the clock's 8 ps; a pin's figure stands in for its clock's. This is pessimism for the flow only:
# sign-off times each mode with its own file, and the ECO sets the pins back to the clock's 8 ps
# (flow/signoff_uncertainty.tcl).
set macro_clock_pins [get_pins -quiet {u_channel_bank_*.u_sram/clk u_message_bank_*.u_sram/clk \
  u_output_slot_*.u_regfile/rclk u_output_slot_*.u_regfile/wclk}]
if {[llength $macro_clock_pins] != 20} {
  error "flow constraints: [llength $macro_clock_pins] macro clock pins found, 20 expected"
}
set_clock_uncertainty -hold 23 $macro_clock_pins
# A pin's uncertainty replaces its clock's for setup as well as hold: with the hold value alone, the
# setup checks at the macro pins read no uncertainty, and placement, the tree step and global route
# timed every macro data pin 30 ps easier than the ECO and sign-off do (runs/estimate-vs-extraction.rst,
# run clean-cnu2). So the pins carry the clock's 30 ps setup uncertainty (nbldpc_func.sdc) as well.
set_clock_uncertainty -setup 30 $macro_clock_pins
