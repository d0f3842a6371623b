# ===========================================================================
# route.mk  Flow settings from clock tree to final layout
# ===========================================================================

comma := ,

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
# "latest" stops the tree step's trim once the latest sink meets the target
# by estimates, "lifted" once it meets it with the mean lifted to the
# floor, which narrows the tree further: the base's from 0.237 to 0.169 ns
# by estimates (run clock-lift-root).
export CLOCK_TRIM_STOP   ?= lifted
# The root delays add no cell that would take the latest sink past
# CLOCK_ROOT_LIMIT, by estimates with routing's allowance
# (flow/clock_root.tcl). Then the leaf buffers of the port registers get
# delay cells that lift the port registers' mean towards CLOCK_PORT_LIFT,
# with no sink of a lifted leaf past CLOCK_PORT_LIMIT (flow/port_lift.tcl);
# "none" adds none, and the root limit was 4.10 ns without them. The
# routed trees lay 0.31 to 0.33 ns from the port registers' mean to the
# latest sink, more than the 0.3 ns that their window and the 4.0 ns limit
# leave (runs make-signoff-mends and clock-lift-root); with the port
# registers lifted they lie 0.21 ns (base) and 0.10 ns (final revision)
# apart (runs clock-port-lift and clock-port-lift-q). The final revision's
# settings are on its make line.
export CLOCK_ROOT_LIMIT  ?= 3.93
export CLOCK_PORT_LIFT   ?= 3.80
export CLOCK_PORT_LIMIT  ?= $(CLOCK_ROOT_LIMIT)
# The ring_clk tree is small and routing moves it by about 0.01 ns, so its
# root delays keep their own limit. Under the final revision's clk limit of
# 3.80 ns its chain stopped one cell short, and the routed ring_clk port
# registers arrived at 3.683 ns, below their window (run stream-cut-first).
export CLOCK_RING_ROOT_LIMIT ?= 3.93
CLOCK_TRIM = trim=$(CLOCK_TRIM_TARGET),$(CLOCK_TRIM_LOW)$(if $(filter-out latest,$(CLOCK_TRIM_STOP)),$(comma)$(CLOCK_TRIM_STOP))$(if \
             $(filter-out 4.10,$(CLOCK_ROOT_LIMIT)),$(comma)root=$(CLOCK_ROOT_LIMIT))$(if \
             $(filter-out $(CLOCK_ROOT_LIMIT),$(CLOCK_RING_ROOT_LIMIT)),$(comma)ring=$(CLOCK_RING_ROOT_LIMIT))$(if \
             $(filter-out none,$(CLOCK_PORT_LIFT)),$(comma)lift=$(CLOCK_PORT_LIFT)$(comma)$(CLOCK_PORT_LIMIT))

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
# Clock passes on the routed database before the repair rounds
# (flow/clock_eco.tcl), 0 for none. A pass whose extraction has the latest
# clk sink after TARGET or the port registers' mean before FLOOR gives the
# delay cell at the root the master, or none, that leaves the most room to
# both. The repair rounds and the fill then added 0.041 to 0.078 ns to the
# latest sink and 0.045 to 0.050 ns to the mean (runs clock-lift-root and
# clock-port-lift), so TARGET and FLOOR keep the clock report's 4.0 ns and
# 3.7 ns with about 0.02 ns to spare. With CLOCK_ECO_TRIM at 1 a pass first
# trims the latest sinks (flow/clock_trim.tcl); the trim's nets, routed
# again among the others, came out up to half as long again, and the
# latest sink went from 4.013 to 4.567 ns (run clock-eco-trim), so it is
# off.
export CLOCK_ECO_PASSES ?= 2
export CLOCK_ECO_TARGET ?= 3.90
export CLOCK_ECO_FLOOR  ?= 3.68
export CLOCK_ECO_TRIM   ?= 0
ECO_SETTINGS = $(strip $(ECO_HOLD_SLACK_MARGIN) $(ECO_SETUP_SLACK_MARGIN) $(CLOCK_TRIM) eco_trim=$(ECO_CLOCK_TRIM) \
               $(if $(filter-out 0,$(CLOCK_ECO_PASSES)),clock_eco=$(CLOCK_ECO_PASSES)$(comma)$(CLOCK_ECO_TARGET)$(comma)$(CLOCK_ECO_FLOOR)$(comma)$(CLOCK_ECO_TRIM)))

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------

export USE_FILL = 1
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

FINAL_SETTINGS = $(USE_FILL)
