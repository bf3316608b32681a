# ORFS settings from the clock tree to the final views

# Timing constraints again after the tree, with propagated clocks; ORFS drops SDC_FILE by then.
export BACKEND_SDC_FILE = $(SDC_FILE)

# Clock tree
export PRE_CTS_TCL = flow/cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair, after the tree and at global route
# Units are ps. The 10 ps of setup margin cover detours in detailed routing.
export SETUP_SLACK_MARGIN = 10
# Percent below the Liberty limits. The first routed block broke the 320 ps slew limit at 305 pins.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
# Units are ps. The 10 ps cover the step from the flow's parasitics to sign-off's extraction.
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Global route
# Less of M2 and M3 for the global router, so that detailed routing keeps room for pin access
export PRE_GLOBAL_ROUTE_TCL = flow/grt_layers.tcl
# The kit has no antenna rules, so repair would only add work.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill and GDS
# The register files ship without a layout, like the SRAMs.
export GDS_ALLOW_EMPTY = fake.*

# Final report
export POST_FINAL_REPORT_TCL = flow/final_report.tcl
