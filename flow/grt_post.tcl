# ===========================================================================
# grt_post.tcl  Antenna repair and pin access on the global routes
# ===========================================================================

# A margin of 30% below the rule's ratios leaves room for the detailed
# route's longer wires.
repair_antennas -iterations 5 -ratio_margin 30

# ---------------------------------------------------------------------------
# Pin access after the repairs
# ---------------------------------------------------------------------------

# The repairs after the flow's global route put in hold buffers and larger
# cells, some of them beside the edges that the first padding had cleared,
# and the antenna repair's diodes and repeaters left 10 to 29 met1 edges of
# the descriptor array over capacity in the runs of these scripts. The
# cells at the edges that remain are padded and their nets routed again,
# as a trial: a try that leaves fewer edges over capacity is kept, and one
# that does not is taken back and tried again with the padding reaching a
# gcell further. PIN_ACCESS_ROUNDS sets the most tries; with 0 the routes
# stay as the antenna repair left them.
source flow/pin_access.tcl
source $::env(LAYOUT_HOOKS)
set tries $::env(PIN_ACCESS_ROUNDS)
if {$tries > 0} {
    set report $::env(REPORTS_DIR)/congestion_pin_access_0.rpt
    global_route -start_incremental
    set edges [route_edits $report]
    puts "pin access: $edges edges over capacity after the antenna repair"
    set reach 1
    for {set try 1} {$try <= $tries && $edges > 0} {incr try} {
        trial_begin
        global_route -start_incremental
        lassign [pad_hot_edges $report $reach] hot cells
        set next $::env(REPORTS_DIR)/congestion_pin_access_$try.rpt
        set left [route_edits $next]
        if {$left < $edges} {
            trial_keep
            puts "pin access: try $try, $cells cells padded within $reach gcells of $hot edges, $left edges over capacity, kept"
            set edges $left
            set report $next
            set reach 1
        } else {
            trial_undo
            unpad_newly_padded
            puts "pin access: try $try, $cells cells padded within $reach gcells of $hot edges, $left edges over capacity, taken back"
            incr reach
        }
    }
    puts "pin access: $edges edges over capacity at the end"
}

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
