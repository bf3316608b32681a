# Ahead of global route: the layer capacity (flow/grt_layers.tcl), then the stage's repair settings

source [file join [file dirname [info script]] grt_layers.tcl]

# Repair at global route
# Hold: the repair at global route works against GRT_HOLD_SLACK_MARGIN rather than the tree step's
# HOLD_SLACK_MARGIN (flow/backend.mk gives both derivations).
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
