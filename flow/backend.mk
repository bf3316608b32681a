# ORFS settings from the clock tree to the final views

# Timing constraints again after the tree, with propagated clocks; ORFS drops SDC_FILE by then.
export BACKEND_SDC_FILE = $(SDC_FILE)
# Sign-off's uncertainty at the macro clock pins, for the ECO and the studies after routing
export SIGNOFF_UNCERTAINTY_FILE ?= flow/signoff_uncertainty.tcl

# Clock tree
export PRE_CTS_TCL = flow/cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Clock sinks that flow/post_cts.tcl puts behind a leaf buffer of their own: those on nets that also
# drive tree buffers, and those within the window (ps) of sign-off's 60 ps clock slew limit at TT.
export CLOCK_SINK_SLEW_LIMIT = 60
export CLOCK_SINK_SLEW_WINDOW = 10

# Timing repair, after the tree and at global route
# The margins cover the step from the global-route estimate to the routed, extracted block, so that
# the ECO stage has nothing left to mend (any ECO edit costs a second detailed route of about two hours).
# Units are ps. In run grid-cnu2 setup lost 34 ps from global route to extraction on its worst path
# (7 ps in spread-cnu2), with 10 ps of margin. In run clean-cnu2 the stage ended at +30.1 ps with 30 ps
# and the extraction read -18.2 ps; with the layer capacitance of flow/layer_rc.tcl the estimate's
# error on that path fell from 54 to 44 ps, and its 10% tail to -10.6 ps. 40 ps, with the long nets
# buffered (GRT_MAX_WIRE_LENGTH), aims to leave the extraction above the ECO's 5 ps setup trigger.
export SETUP_SLACK_MARGIN = 40
# Percent below the Liberty limits. The first routed block broke the 320 ps slew limit at 305 pins.
# In run grid-cnu2, 15 two-pin nets that met 80% of the limit at global route read up to 346 ps
# (35% more) once routed. In run trial11-cnu2 the worst pins sat at 207 to 222 ps in the estimate
# (30%, 224 ps) and grew by up to 33% once extracted, two of them to 291 and 294 ps, over the ECO's
# 288 ps slew trigger; 35% (208 ps) keeps a growth of 33% under it.
export SLEW_MARGIN = 35
export CAP_MARGIN = 20
# Units are ps. Hold is repaired to 16 ps after the tree, where a buffer takes a fraction of a second
# with placement parasitics (3,578 buffers in under three minutes in run trial11-cnu2), against 1.6 s
# at global route (3,825 buffers in 106 minutes), so that global route finds few endpoints left.
# The macro pins get 15 ps more in the flow SDC. (A margin of 25 here found 17,453 hold endpoints
# after the tree, nearly every scan input among them.) At 16 ps, in run release11-cnu2, global route
# still found 2,504 hold endpoints under its 18 ps and took about 53 minutes over them. At 18 ps, on the
# same placement in run fit11-cnu2, the tree step repaired 8,978 endpoints with 7,515 buffers (448 s
# against 365 s) and global route found 393, which its timing repair took with 375 buffers in 14
# minutes, setup included (runs/fit11-cnu2.rst).
export HOLD_SLACK_MARGIN = 18
# Hold at global route (flow/grt_pre.tcl, and again after the second slew repair in
# flow/grt_post.tcl). In run trial11-cnu2 the extraction read hold at FF up to 14.4 ps worse than the
# global-route estimate at the same endpoint (scan inputs in a list store); 18 ps covers that and the
# ECO's 2 ps hold trigger.
export GRT_HOLD_SLACK_MARGIN = 18
# Longest wire (um) that repair_design leaves unbuffered at global route (flow/grt_pre.tcl)
export GRT_MAX_WIRE_LENGTH = 150
# Where it repairs (see the triggers below), the ECO stage repairs to these margins, with room for the
# second detailed route, which moves every wire (flow/eco_route.tcl), and for the step from the flow's
# extraction to sign-off's.
# Units are ps and percent.
# Setup: the second route cost the worst path 13.3 ps in run close-cnu2 (+7.1 to -6.2 ps in the
# flow's report) and 14.6 ps in run clean-cnu2 (+15.2 ps at the end of the repair to +0.64 ps at
# sign-off, which read the flow's own figure within 0.1 ps). To end at +6.3 ps or better (close-cnu2's
# result) after a loss as large as the larger one takes 14.6 + 6.3 = 20.9 ps; 25 ps leaves room for a
# third loss of up to 18.7 ps, 28% more than the larger one.
# Hold: the repair ended at +4.04 ps in run clean-cnu2 and sign-off read +4.07 ps, so the route did
# not move it; 4 ps stays.
# Slew: in run close-cnu2, with a 5% margin (304 ps), the route took two pins from under 304 ps to 333
# and 339 ps, 11.5% or more. In run clean-cnu2, with 15% (272 ps), no pin that the repair left under
# 272 ps came out over the limit (the two that did were at 334 ps before the route, left over behind a
# BUFx24, which the split step below now answers). 15% allows 17.6% of growth, so it stays.
export ECO_SETUP_MARGIN = 25
export ECO_HOLD_MARGIN = 4
export ECO_SLEW_MARGIN = 15
export ECO_CAP_MARGIN = 5
# Buffer that flow/eco.tcl puts halfway along a net still over the slew margin behind its strongest driver
export ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_R
# Percent below the 320 ps slew limit above which flow/eco_swap.tcl swaps a net's driver to SLVT. The
# ECO route moves every wire again; in run close-cnu2 sign-off then read two pins at 333 and 339 ps.
export ECO_SWAP_SLEW_MARGIN = 10
# The ECO edits the block only where it comes within these triggers of failing sign-off (flow/eco.tcl):
# a block inside them keeps its first route, and sign-off reads it as the flow's extraction does
# (setup within 0.1 ps in runs clean-cnu2 and release-cnu2, hold within 1.0 ps). Units are ps and
# percent below the 320 ps slew limit (288 ps, the level of flow/eco_swap.tcl). A block within them is
# first brought back by threshold-voltage swaps in place (flow/eco_vt.tcl: hold to ECO_HOLD_MARGIN, setup
# and slew to their triggers), which keep every wire; only what they leave goes to the repair and its
# second route.
export ECO_SETUP_TRIGGER = 5
export ECO_HOLD_TRIGGER = 2
export ECO_SLEW_TRIGGER = 10
export TNS_END_PERCENT = 100

# Global route
# Less of M2 and M3 for the global router, so that detailed routing keeps room for pin access, and the
# stage's hold margin and wire length (flow/grt_pre.tcl sources flow/grt_layers.tcl)
export PRE_GLOBAL_ROUTE_TCL = flow/grt_pre.tcl
# Slew repair again after the stage's timing repair
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl
# Detailed route on ROUTE_CORES threads (flow/drt_pre.tcl), the one step that keeps every core busy
# (7.3 of 8 in run release11-cnu2, 100 minutes). In run fit11-cnu2 it took 44 minutes on 14 threads,
# with no violation, and a peak of 46.0 GB (46.0 million kB resident, 93% of the machine's memory): the
# router's memory follows the clips done, not the workers in flight (runs/eco-route-trials.rst), so
# nothing else may run beside it. The count is pinned, as NUM_CORES is, so that a rebuild repeats the
# route: a second route of fit11-cnu2's global route at 14 threads wrote the same database.
export PRE_DETAIL_ROUTE_TCL = flow/drt_pre.tcl
export ROUTE_CORES = 14
# The kit has no antenna rules, so repair would only add work.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill and GDS
# The register files ship without a layout, like the SRAMs.
export GDS_ALLOW_EMPTY = fake.*

# Final report
export POST_FINAL_REPORT_TCL = flow/final_report.tcl
