# ===========================================================================
# cts_post.tcl  Clock root delays and timing repair after the tree
# ===========================================================================

# The flow drops SDC_FILE before this hook, so the constraints come in
# under a variable of their own. With the tree built they propagate the
# clocks and count port budgets from the port registers' mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_MODE_SDC)
estimate_parasitics -placement

source flow/clock_root.tcl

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
