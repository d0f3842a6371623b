# ===========================================================================
# route.mk  Flow settings from clock tree to final layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# Timing is repaired in the hook, once the root delays are in and the
# constraints have been read again with the tree built.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = flow/padding.tcl
export POST_CTS_TCL           = flow/cts_post.tcl
export FLOW_MODE_SDC          = constraints/flow.sdc

# At the fast corner the extracted hold slack of an endpoint lay up to
# 0.034 ns below its global-route estimate for 99% of endpoints (route-full,
# 55,000 endpoints within 0.4 ns), so the tree and global-route stages
# repair hold to 0.04 ns. The repair rounds on the routed database take the
# rest on extracted parasitics.
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.04

CTS_SETTINGS = $(SKIP_CTS_REPAIR_TIMING) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_MODE_SDC) \
               $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN)

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_post.tcl

# The hook repairs antennas with a margin, so the stock repair is left out.
export SKIP_ANTENNA_REPAIR = 1

# The channel mouths keep some overflow whatever the layer settings (see
# the run records), which the detailed router is left to clear.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

GRT_SETTINGS = $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(SKIP_ANTENNA_REPAIR) $(GLOBAL_ROUTE_ARGS)

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

export DETAILED_ROUTE_ARGS = -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1

ROUTE_SETTINGS = $(DETAILED_ROUTE_ARGS)

# ---------------------------------------------------------------------------
# Repair rounds on the routed database
# ---------------------------------------------------------------------------

# With any hold margin of zero or more, the router's repair also pads every
# endpoint that it judges close for coupling and variation, which
# no limit of the specification asks for: 5,670 buffers in two rounds, with
# the worst hold slack already +0.082 ns before them. A margin just under
# zero leaves that padding out and still repairs every real hold miss.
export ECO_HOLD_SLACK_MARGIN = -0.001

# The metal fill, drawn after the rounds, took 8 ps of setup slack from a
# crossing path that the last round had left at -0.002 ns by its estimates.
export ECO_SETUP_SLACK_MARGIN = 0.05

ECO_SETTINGS = $(ECO_HOLD_SLACK_MARGIN) $(ECO_SETUP_SLACK_MARGIN)

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

export USE_FILL = 1
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

FINAL_SETTINGS = $(USE_FILL)
