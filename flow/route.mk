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
# repair hold to 0.04 ns. At the slow corner the hazard table's ready paths
# of the final revision lost 0.33 ns of setup slack from the global-route
# estimate to the routed extraction, and the repair rounds on the routed
# database could not win it back (run mends-first), so those stages repair
# setup to 0.3 ns (run mends-margin). The repair rounds take the rest on
# extracted parasitics.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN  = 0.04

# The tree step and each repair round bring the latest sink of clk under a
# target (flow/clock_trim.tcl), 0.10 ns inside the specification's 4.0 ns
# limit, with the port registers' mean kept at 3.72 ns or later, inside
# their 3.7 to 4.0 ns window. Both are figures of the routed clock report;
# each stage takes them less what the layout added after it in run
# clock-trim. A floor of 3.76 ns kept the tree step from trimming both
# halves of the tree's top, and left the latest sink 0.15 ns later by
# estimates (run clock-trim-centre). "none" leaves the tree as built.
export CLOCK_TRIM_TARGET ?= 3.90
export CLOCK_TRIM_LOW    ?= 3.72
CLOCK_TRIM = trim=$(CLOCK_TRIM_TARGET),$(CLOCK_TRIM_LOW)

CTS_SETTINGS = $(SKIP_CTS_REPAIR_TIMING) $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_MODE_SDC) \
               $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(CLOCK_TRIM)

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

# Tries of padding at the edges that the repairs and the antenna repair
# leave over capacity (flow/grt_post.tcl); 0 leaves the hook at the
# antenna repair, as the final revision's layout is built.
export PIN_ACCESS_ROUNDS ?= 6

# With 1 the repair on the global routes changes only the cells of
# failing paths and buffers only the ends that miss the hold margin.
# Sizing all cells together had resized 9,518 cells for 117 failing ends,
# and 3,102 of its 3,218 hold buffers sat on scan paths whose ends met the
# margin, most of them in the table arrays. The overflow after the repair fell from 60 to
# 25 edges, and to 15 after the padding tries (run grt-failing). It stays
# off (0, the stock repair, as both signed-off layouts were built) since the
# whole sign-off run on the layout it gives with the tree order failed
# (run signoff-tree).
export GRT_REPAIR_FAILING ?= 0

GRT_SETTINGS = $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(SKIP_ANTENNA_REPAIR) $(GLOBAL_ROUTE_ARGS) \
               rounds=$(PIN_ACCESS_ROUNDS) failing=$(GRT_REPAIR_FAILING)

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

# With 1, each round first brings the latest sink of clk under its target
# again on its extracted parasitics, as the tree step did on estimates. On
# the mended RTL's layouts each round's trim brought the latest sinks 0.15
# to 0.25 ns earlier by its own figures, but the clock nets that the round
# then routed again left other sinks 0.2 to 0.4 ns later at the next
# extraction, and two gated clock nets of 800 to 900 um over the slew
# limit (runs mends-lift and mends-lift-q), so the rounds leave the tree as
# the tree step built it.
export ECO_CLOCK_TRIM ?= 0
ECO_SETTINGS = $(ECO_HOLD_SLACK_MARGIN) $(ECO_SETUP_SLACK_MARGIN) $(CLOCK_TRIM) eco_trim=$(ECO_CLOCK_TRIM)

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

export USE_FILL = 1
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

FINAL_SETTINGS = $(USE_FILL)
