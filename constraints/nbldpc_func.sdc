# Functional mode: decoding at 1.0 GHz with the test pins held low

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins are static outside scan, so we time the functional paths only.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source constraints/nbldpc_environment.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Detector port, west edge
set_input_delay {*}$core_clock -max 400 [get_ports {det_valid det_list[*] det_first det_last}]
set_input_delay {*}$core_clock -min 0 [get_ports {det_valid det_list[*] det_first det_last}]
set_output_delay {*}$core_clock -max 400 [get_ports det_ready]
set_output_delay {*}$core_clock -min 0 [get_ports det_ready]

# Buffer-manager port, east edge
set_input_delay {*}$core_clock -max 500 [get_ports bm_ready]
set_input_delay {*}$core_clock -min 0 [get_ports bm_ready]
set_output_delay {*}$core_clock -max 500 [get_ports {bm_valid bm_data[*] bm_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {bm_valid bm_data[*] bm_last}]

# Test and scan pins, 45% of the core period
set_input_delay {*}$core_clock -max 450 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Ring port
set_input_delay {*}$ring_clock -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Resets: asynchronous at the pins, each into a two-flop synchronizer of its own domain. We bound the wire
# to the first stage at half a core period and check no hold, since the synchronizer absorbs the phase.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n ring_rst_n}]
# Hold is meaningless on an asynchronous pin ahead of a synchronizer.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Register accesses cross from ring_clk to clk by a four-phase handshake through two-flop synchronizers,
# with the request data held until the acknowledge returns. One core period bounds request and data alike,
# so the data has settled before the synchronized request can sample it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# The acknowledge and the reply data return the same way, and we bound them the same.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
# Held data and the synchronizers make a hold check across the handshake meaningless.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Likewise on the return side of the handshake.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
