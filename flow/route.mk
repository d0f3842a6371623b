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

export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.10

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
# Finish
# ---------------------------------------------------------------------------

export USE_FILL = 1
# A copy of the platform's stream map that also maps the metal fill.
export KLAYOUT_TECH_FILE = $(BUILD)/views/sky130hd.lyt
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

FINAL_SETTINGS = $(USE_FILL)
