# ===========================================================================
# eco.tcl  Timing repair on the routed database
# ===========================================================================

# environment: ECO_INPUT, ECO_OUTPUT (databases), ECO_SDC, ECO_SPEF (folder
# of slow.spef and fast.spef from the input), SETUP_SLACK_MARGIN,
# HOLD_SLACK_MARGIN, DETAILED_ROUTE_ARGS
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/slow.spef
read_spef -corner fast $::env(ECO_SPEF)/fast.spef

set block [ord::get_db_block]

proc worst_slack {side} {
    with_output_to_variable text [list report_worst_slack -$side -digits 3]
    if {![regexp {worst slack \S+ ([-0-9.]+)} $text -> slack]} {
        error "eco: no $side slack in '$text'"
    }
    return $slack
}

set setup [worst_slack max]
set hold  [worst_slack min]
puts "eco: before, setup $setup ns, hold $hold ns"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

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

source flow/padding.tcl
remove_fillers
set before [net_pins $block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Repair after the tree leaves a few long nets whose slew only the extracted
# parasitics show, so slew and capacitance are repaired before timing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)

# Cells that kept their master are locked while the new and resized ones
# are legalized, so that only those move.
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
puts "eco: $touched nets to route again"
global_route -end_incremental

detailed_route {*}$::env(DETAILED_ROUTE_ARGS)
filler_placement sky130_fd_sc_hd__fill_*
global_connect

write_db $::env(ECO_OUTPUT)
puts "eco: after, setup [worst_slack max] ns, hold [worst_slack min] ns (placement estimates on the new nets)"
