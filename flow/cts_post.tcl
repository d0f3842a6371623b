# ===========================================================================
# cts_post.tcl  Clock trim, root delays and timing repair after the tree
# ===========================================================================

# The flow drops SDC_FILE before this hook, so the constraints come in
# under a variable of their own. With the tree built they propagate the
# clocks and count port budgets from the port registers' mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Latest sinks
# ---------------------------------------------------------------------------

# The latest sinks of clk are brought under the target by the same trim as
# on the routed rounds (flow/clock_trim.tcl), here on placement estimates,
# so that routing is done on the trimmed tree. The target and the floor
# hold for the routed clock report, so they are taken here less what
# routing, the repair rounds and the fill added to these estimates in run
# clock-trim: 0.372 ns at the latest sink (3.557 to 3.929 ns) and 0.240 ns
# at the port registers' mean (3.503 to 3.743 ns). The root delays below
# then lift the port registers again if the trim took them under their
# window. With CLOCK_TRIM_STOP set to "lifted" the trim goes on until the
# latest sink meets the target once the mean is lifted to the floor, which
# narrows the tree further by estimates (run clock-lift-root).
if {$::env(CLOCK_TRIM_TARGET) ne "none"} {
    source flow/clock_trim.tcl
    trim_clock clk [expr {$::env(CLOCK_TRIM_TARGET) - 0.372}] [expr {$::env(CLOCK_TRIM_LOW) - 0.240}] "" \
        [expr {$::env(CLOCK_TRIM_STOP) eq "lifted" ? 2 : 1}]
    estimate_parasitics -placement
}

source flow/clock_root.tcl
if {$::env(CLOCK_PORT_LIFT) ne "none"} {
    source flow/port_lift.tcl
}

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

source flow/padding.tcl
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
