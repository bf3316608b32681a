# ORFS settings for the flat nbldpc block on asap7

export DESIGN_NAME = nbldpc
export DESIGN_NICKNAME = nbldpc
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The functional constraints with the scan enable left free (see the file)
export SDC_FILE = constraints/nbldpc_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM macros (typical-only views, read at both corners)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The tree step loads TT as well (make cts sets CORNERS = slow fast typ), since sign-off judges clock
# slew there; flow/post_cts.tcl stops without it.
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# The first flavour gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
# Adders go to ABC rather than to the platform's full-adder cells, for speed.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Floorplan
# Outline fixed from the frozen netlist: 56% of the core is its cell and macro area before the scan
# swap, at 1.4:1. The margins of about 2 um hold the pins and the ring of the grid.
export DIE_AREA = 0 0 314.906 225.987
export CORE_AREA = 2.052 2.160 312.876 223.830
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export FOOTPRINT_TCL = flow/pin_sides.tcl
export PDN_TCL = flow/pdn.tcl
# Scan: every plain flop but the synchronizers' becomes an SDFH flop after the floorplan, and the
# chains are stitched by location after global placement.
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_PDN_TCL = flow/check_supply.tcl

# Routing layers: signals up to M7, M8 and M9 carry power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The standard cells take about 37% of the core outside the macros (16,900 of 45,900 um2 after the
# scan swap). At a density of 0.60 the placer packed them into the band and the north channels and
# left the south channels empty, and the first detailed route met 44,091 violations, two thirds on M2
# (run full-cnu2). At 0.45 they spread over about 80% of the free area.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repeatable runs
export OR_SEED = 1

# Run time
export SKIP_REPORT_METRICS = 1

# Clock tree, routing and final stages
include flow/backend.mk
