# ===========================================================================
# reroute.tcl  Legalizing and routing again what an ECO on a routed database changed
# ===========================================================================

# Procedures: reroute_record BLOCK before the changes, and reroute_commit
# BLOCK RECORD after them, which legalizes the new and resized cells alone,
# takes the wires off every net whose pins changed and routes those nets
# again. The caller removes the fillers before it records and opens the
# incremental global route before its changes.

# Each net is known by its pins with their cells and places, so that a net
# whose pins were added, removed, resized or moved can lose its wires.
proc net_pins {block} {
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

# {net pins, cell masters} before the changes
proc reroute_record {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return [list [net_pins $block] $masters]
}

proc reroute_commit {block record} {
    lassign $record before masters
    # Cells that kept their master are locked while the new and resized
    # ones are legalized, so that only those move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set after [net_pins $block]
    set touched 0
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set net [$block findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "reroute: $touched nets to route again"
    global_route -end_incremental

    detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
    filler_placement sky130_fd_sc_hd__fill_*
    global_connect
}
