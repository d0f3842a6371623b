# ===========================================================================
# eco.tcl  Timing repair on the routed database
# ===========================================================================

# environment: ECO_INPUT, ECO_OUTPUT (databases), ECO_SDC, ECO_SPEF (folder
# of slow.spef and fast.spef from the input), ECO_SETUP_SLACK_MARGIN,
# ECO_HOLD_SLACK_MARGIN, CLOCK_TRIM_TARGET, CLOCK_TRIM_LOW, ECO_CLOCK_TRIM,
# DETAILED_ROUTE_ARGS. The Makefile runs up to ECO_ROUNDS rounds: each
# repairs what the last one's new wires show once extracted.
source flow/routed_read.tcl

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

# The repair below judges some long nets faster than the timer does on the
# extracted wires: one net of the first routed layout stayed at 0.504 ns
# against 0.5 ns after three rounds. The driver of each net that the timer
# finds within 10% of the slew limit here is given the next drive strength
# first. The 10% is for the metal fill, drawn after these rounds, whose
# coupling took that net from under 0.5 ns to 0.509 ns. The limit is the
# one that constraints/stromac.sdc sets on the whole design.
set slew_limit 0.50
# drivers of the nets whose slew is within 10% of the limit
proc slew_drivers {limit} {
    set_max_transition [expr {0.9 * $limit}] [current_design]
    with_output_to_variable text {report_check_types -max_slew -violators -digits 3}
    set_max_transition $limit [current_design]
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "eco: no pin $name of the slew report"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

proc upsize_slew_drivers {names} {
    set resized 0
    foreach name $names {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} {
            puts "eco: $name ($master) is dont_touch and keeps its size"
            continue
        }
        if {![regexp {^(.*_)([0-9]+)$} $master -> base size]} {
            continue
        }
        foreach bigger {2 4 6 8 12 16} {
            if {$bigger > $size && [llength [get_lib_cells -quiet */$base$bigger]]} {
                replace_cell $cell $base$bigger
                puts "eco: $name from $master to $base$bigger for slew"
                incr resized
                break
            }
        }
    }
    return $resized
}

set near [slew_drivers $slew_limit]

# The sign-off command holds clock pins to 150 ps of slew at the typical
# corner, which the flow does not time. In run clock-port-lift-q a leaf
# net of 24 sinks and 298 um behind a buf_8 read 166 ps there and
# 0.306 ns here at the slow corner, while no clock pin of the base passed
# 0.207 ns. The driver of each clock net with a register or SRAM clock pin
# over 0.25 ns here is given the next drive strength with the others
# above; the tree's inner pins are left to the limit of the whole design.
set clock_slew 0.25
proc clock_slew_drivers {block limit} {
    set drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            set pin [sta::db_to_sta_pin $iterm]
            if {[$iterm isOutputSignal]} {
                if {![[$iterm getInst] isDoNotTouch]} {
                    set driver [get_full_name [get_cells -of_objects $pin]]
                }
            } elseif {[get_property $pin is_register_clock] || [[[$iterm getInst] getMaster] isBlock]} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$driver ne "" && $worst > $limit} {
            lappend drivers $driver
        }
    }
    return $drivers
}
# The timer gives no slew to a net whose value is constant, but the
# sign-off command checks it. In run clock-port-lift-q a 618 um net of a
# buffer chain from a tie cell, driven by a buf_6, read 0.502 ns there. A
# buffer or inverter under size 12 on such a chain that drives more than
# 400 um of wire is given the next drive strength with the others above.
proc tied {inst} {
    for {set depth 0} {$depth < 12} {incr depth} {
        if {[string match *__conb_* [[$inst getMaster] getName]]} {
            return 1
        }
        if {![regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            return 0
        }
        set driver ""
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst $driver
    }
    return 0
}
proc tied_drivers {block longest} {
    set drivers {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net getSigType] ne "SIGNAL" || $wire eq "NULL" || [$wire getLength] < $longest * 1000} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]
                && [regexp {__(buf|inv|clkbuf|clkinv)_([0-9]+)$} [[[$iterm getInst] getMaster] getName] -> kind size]
                && $size < 12 && [tied [$iterm getInst]]} {
                lappend drivers [[$iterm getInst] getName]
            }
        }
    }
    return $drivers
}
foreach name [tied_drivers $block 400] {
    if {$name ni $near} {
        lappend near $name
    }
}

foreach name [clock_slew_drivers $block $clock_slew] {
    if {$name ni $near} {
        lappend near $name
    }
}

# A round whose input meets setup and hold and has no net near the slew
# limit changes nothing, so the rounds end on a layout that the last
# extraction checked. In run mends-no-trim the last round's
# new wires were never extracted before sign-off, which found the slew of a
# buffer that it had added at 1.5 ns, on a route that went round the
# congestion.
if {$setup >= 0 && $hold >= 0 && ![llength $near]} {
    puts "eco: clean, the round changes nothing"
    write_db $::env(ECO_OUTPUT)
    exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

source flow/padding.tcl
source flow/reroute.tcl
remove_fillers
set before [reroute_record $block]

# The latest clock sinks are brought under their target first, so that the
# repairs below see the tree as it will stay. The target and the floor
# hold for the routed clock report, which reads the final layout: the last
# round's new wires and the fill added 0.069 ns at the latest sink and
# 0.058 ns at the port registers' mean over a first round's extraction in
# run clock-trim (3.860 to 3.929 ns, 3.685 to 3.743 ns), so they are taken
# here less those.
#
# A try that leaves a pin of its nets over 0.45 ns is dropped. A larger
# cell loads its driver's net, and in run mends-first two tries of the
# first round took a gated clock's net to 0.527 ns at sign-off against the
# 0.5 ns limit, which no later repair mends on a clock net. The margin is
# the one that the slew repair below keeps for the fill.
if {$::env(CLOCK_TRIM_TARGET) ne "none" && $::env(ECO_CLOCK_TRIM)} {
    source flow/clock_trim.tcl
    set trimmed [trim_clock clk [expr {$::env(CLOCK_TRIM_TARGET) - 0.069}] [expr {$::env(CLOCK_TRIM_LOW) - 0.058}] 0.45]
    puts "eco: [llength $trimmed] clock cells resized for the latest sinks"
}

puts "eco: [upsize_slew_drivers $near] drivers of nets near their slew limit resized"

global_route -start_incremental

# Repair after the tree leaves a few long nets whose slew only the extracted
# parasitics show, so slew and capacitance are repaired before timing. The
# repair judges some long nets faster than the timer does: at 10% of margin
# one net stayed at 0.514 ns after three rounds. A margin of 25% repaired
# 562 nets in place of 98 and cost 1 ns of setup slack, so it is 15%.
repair_design -slew_margin 15 -cap_margin 15
# The timing repair stops where a step buys less slack than its area costs
# at the router's own price. In run mends-first that left 38 ends of the
# final revision up to 0.1 ns short with 40% of the core free, so here
# area is given a low price.
source $::env(LAYOUT_HOOKS)
repair_area_cheap
repair_timing -setup_margin $::env(ECO_SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
# Hold buffers are the smallest cells, and some land on long nets, such as
# an SRAM's data input, so slew is repaired once more behind them.
repair_design -slew_margin 15 -cap_margin 15

reroute_commit $block $before
write_db $::env(ECO_OUTPUT)
puts "eco: after, setup [worst_slack max] ns, hold [worst_slack min] ns (placement estimates on the new nets)"
