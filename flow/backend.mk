# ORFS settings from the clock tree to the final views

# Timing constraints again after the tree, with propagated clocks; ORFS drops SDC_FILE by then.
export BACKEND_SDC_FILE = $(SDC_FILE)

# Clock tree
export PRE_CTS_TCL = flow/cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair, after the tree and at global route
# The margins cover the step from the global-route estimate to the routed, extracted block, so that
# the ECO stage has nothing left to mend (any ECO edit costs a second detailed route of about two hours).
# Units are ps. In run grid-cnu2 setup lost 34 ps from global route to extraction on its worst path
# (7 ps in spread-cnu2), with 10 ps of margin.
export SETUP_SLACK_MARGIN = 30
# Percent below the Liberty limits. The first routed block broke the 320 ps slew limit at 305 pins.
# In run grid-cnu2, 15 two-pin nets that met 80% of the limit at global route read up to 346 ps
# (35% more) once routed; 30% below the limit leaves them under it.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
# Units are ps. The 10 ps cover the step from the flow's parasitics to sign-off's extraction at the
# flops. The macro pins, which lost 20 ps at FF in run grid-cnu2, get 15 ps more in the flow SDC: a
# margin of 25 here found 17,453 hold endpoints after the tree, nearly every scan input among them.
export HOLD_SLACK_MARGIN = 10
# The ECO stage repairs only what would fail sign-off, with a little room for the step from the flow's
# extraction to sign-off's (sign-off read setup 4.2 ps worse than the flow in run eco-cnu2), so that a
# block that already meets it is left as routed. Units as above.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 2
export ECO_SLEW_MARGIN = 5
export ECO_CAP_MARGIN = 5
# Percent below the 320 ps slew limit above which flow/eco_swap.tcl swaps a net's driver to SLVT. The
# ECO route moves every wire again; in run close-cnu2 sign-off then read two pins at 333 and 339 ps.
export ECO_SWAP_SLEW_MARGIN = 10
# An ECO that opens at most this many nets keeps the other wires in its detailed route (flow/eco_route.tcl).
# With 26 open nets the router's memory grew half again as fast as in a full route (run close-cnu2), so
# every ECO routes from the guides.
export ECO_ROUTE_KEEP_NETS = 0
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
