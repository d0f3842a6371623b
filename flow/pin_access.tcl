# ===========================================================================
# pin_access.tcl  Padding of the cells at gcell edges over capacity
# ===========================================================================

# The met1 edges that global routing leaves over capacity lie in the
# descriptor and key arrays of the hazard table, where registers and
# comparators stand in full rows. Cells within a gcell (6.9 um) of such an
# edge get a free site on each side and are legalized again; two sites
# within two gcells of every such edge of the first route made the
# overflow worse (9 tracks in place of 6). The few edges that remain after
# one padding take a wider reach.

# boxes of the edges over capacity in a congestion report, widened by
# REACH gcells, in database units; none if the route wrote no report
proc hot_edges {report_file {reach 1}} {
    if {![file exists $report_file]} {
        return {}
    }
    set handle [open $report_file]
    set report [read $handle]
    close $handle
    set dbu   [[ord::get_db_block] getDbUnitsPerMicron]
    set reach [expr {round($reach * 6.9 * $dbu)}]
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $report] {
        lappend boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
                            [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
    }
    return $boxes
}

# names of the placed core cells that overlap any of the boxes
proc cells_at {boxes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        set box [$inst getBBox]
        foreach hot $boxes {
            lassign $hot x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend found [$inst getName]
                break
            }
        }
    }
    return $found
}

# pads the cells within REACH gcells of the edges of a report and
# legalizes; returns {edges cells}, and ::newly_padded names the cells that
# had no padding before
if {![info exists ::padded_cells]} {
    set ::padded_cells [dict create]
}
proc pad_hot_edges {report_file {reach 1}} {
    set boxes  [hot_edges $report_file $reach]
    set padded [cells_at $boxes]
    set ::newly_padded {}
    foreach name $padded {
        if {![dict exists $::padded_cells $name]} {
            dict set ::padded_cells $name 1
            lappend ::newly_padded $name
        }
    }
    if {[llength $padded]} {
        set_placement_padding -instances [get_cells $padded] -left 1 -right 1
        detailed_placement
        check_placement
    }
    return [list [llength $boxes] [llength $padded]]
}

# Takes the padding off the cells that the last pad_hot_edges padded
# first, once a trial has put them back where they stood.
proc unpad_newly_padded {} {
    if {[llength $::newly_padded]} {
        set_placement_padding -instances [get_cells $::newly_padded] -left 0 -right 0
    }
    foreach name $::newly_padded {
        dict unset ::padded_cells $name
    }
    set ::newly_padded {}
}

# Ends a session of edits with a route of the nets that they touched, and
# returns the count of edges over capacity. A route that leaves none
# stores no markers and would write an earlier route's markers into its
# report, so the earlier markers are dropped first and an empty result
# leaves no report.
proc route_edits {report_file} {
    set block [ord::get_db_block]
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    file delete $report_file
    global_route -end_incremental -congestion_report_file $report_file
    set category [$block findMarkerCategory "Global route"]
    set edges [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
    if {$edges == 0} {
        file delete $report_file
    }
    return $edges
}
