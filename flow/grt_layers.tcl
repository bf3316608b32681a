# Global-route capacity by layer
#
# The first detailed route met two thirds of its violations on M2, mostly end-of-line keep-outs at
# cell pins, while global route saw M2 at 36%. We hold back half of M2 and a third of M3 for pin
# access. This runs ahead of global routing only, so that the placer keeps the platform's flat 0.25.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.20

# Scan input port buffers
# The stitch holds them dont_touch through placement and the tree. Hold repair at global route
# stopped with RSZ-3009 on scan_in[0], whose one load was such a buffer, so they are released here;
# the ECO buffers any input that repair leaves meeting logic directly.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_in_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Repair at global route
# Hold: the repair at global route works against GRT_HOLD_SLACK_MARGIN rather than the tree step's
# HOLD_SLACK_MARGIN. In run clean-cnu2 hold left the stage at +10.0 ps and the extraction of the routed
# block read -3.5 ps, and the ECO then put 31 delay cells in front of the endpoints under its 4 ps.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
# Long nets: repair_design buffers every net longer than GRT_MAX_WIRE_LENGTH (um). On the nets of
# 150 um or more the extraction of run clean-cnu2 read 1.09 times the estimate's capacitance (1.02 at
# 50 to 150 um), most of it coupling, and the worst extracted path ran through nets of 219, 133 and
# 109 um; the nets whose slew grew most in routing (31 to 33%) were long nets on M5 to M7.
proc ::repair_design_helper {} {
  set repair_args [list -verbose -max_wire_length $::env(GRT_MAX_WIRE_LENGTH)]
  append_env_var repair_args CAP_MARGIN -cap_margin 1
  append_env_var repair_args SLEW_MARGIN -slew_margin 1
  log_cmd repair_design {*}$repair_args
}
