# Scan shift at 100 MHz, both clocks driven in phase by the tester

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock, in phase with clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan test: test_mode takes the reset synchronizers out of the path. scan_en is left free, so that
# shift, capture and the enable's own changes are all timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

source constraints/nbldpc_environment.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Every core-side port, 45% of the shift period. In this mode ring_rst_n also resets the handshake's
# clk-side flops directly, and the clk tree is the deeper one, so that pin is timed against clk.
set core_inputs [get_ports {rst_n ring_rst_n det_valid det_list[*] det_first det_last bm_ready test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max 4500 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {det_ready bm_valid bm_data[*] bm_last scan_out[*]}]
set_output_delay {*}$core_clock -max 4500 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Ring side, the same share of the period
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
