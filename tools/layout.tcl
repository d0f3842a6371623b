# ===========================================================================
# layout.tcl  Router commands behind the flow's layout hooks
# ===========================================================================

# ---------------------------------------------------------------------------
# Trials
# ---------------------------------------------------------------------------

# a change that is kept, or taken back with its wires
proc trial_begin {} {
    begin_trial
}

proc trial_keep {} {
    end_trial -keep
}

proc trial_undo {} {
    end_trial -undo
}

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

# By default the repair sizes every cell for slack and area, whichever
# paths fail, and buffers ends that already meet the hold margin. Here it
# changes only the cells of failing paths (-few_cells) and buffers only the
# ends that miss the margin (-hold_missed_only).
proc repair_failing_only {} {
    if {[info commands ::repair_timing_helper_all] eq ""} {
        rename ::repair_timing_helper ::repair_timing_helper_all
    }
    proc ::repair_timing_helper {args} {
        ::repair_timing_helper_all {*}$args -few_cells -hold_missed_only
    }
}

# ---------------------------------------------------------------------------
# Repair on the routed database
# ---------------------------------------------------------------------------

# The repair weighs each step's slack against its area (-area_per_period),
# and stops early at the default price. A price of 20 is in the range that
# the router's own message (RSZ-9933) gives for designs whose area counts
# for little, and the high effort runs more rounds.
proc repair_area_cheap {} {
    set_opt_config -area_per_period 20 -effort high
}
