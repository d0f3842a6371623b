# ===========================================================================
# clock_eco.tcl  Latest clock sinks and port registers of the routed tree
# ===========================================================================

# environment: ECO_INPUT, ECO_OUTPUT (databases), ECO_SDC, ECO_SPEF (folder
# of slow.spef and fast.spef from the input), CLOCK_ECO_TARGET and
# CLOCK_ECO_FLOOR in ns, CLOCK_ECO_TRIM, DETAILED_ROUTE_ARGS.
#
# The tree step places the port registers' mean and the latest clk sink by
# placement estimates with routing's allowances, and routing moves both by
# several hundredths of a ns, each revision by its own amount. This pass
# reads the extracted parasitics of the routed layout, and where the latest
# sink lies after TARGET or the port registers' mean before FLOOR it
# 1. with CLOCK_ECO_TRIM at 1, brings the latest sinks of clk earlier by the
#    trim of flow/clock_trim.tcl, until they lie no more than TARGET -
#    FLOOR after the port registers' mean, without moving that mean down;
# 2. gives the delay cell at the root of clk (flow/clock_root.tcl) the
#    master, or none, that leaves the most room between the latest sink and
#    TARGET and between FLOOR and the port registers' mean, which moves
#    every sink of the tree together; with no cell at the root it tries
#    one;
# 3. legalizes the changed cells and routes their nets again.
# Otherwise, or when nothing changed, it writes its input as it read it.
source flow/routed_read.tcl

set block  [ord::get_db_block]
set target $::env(CLOCK_ECO_TARGET)
set floor  $::env(CLOCK_ECO_FLOOR)
source flow/clock_trim.tcl
source flow/clock_cells.tcl

# the trim's walk of the tree without a try, for the figures before
trim_clock clk 1e9 0.0
lassign [trim::figures] mean latest
puts [format "clock eco: before, port registers at %.3f ns, latest sink %.3f ns" $mean $latest]
if {$latest <= $target && $mean >= $floor} {
    puts "clock eco: clean, the pass changes nothing"
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit
}

source flow/padding.tcl
source flow/reroute.tcl
set record [reroute_record $block]
global_route -start_incremental

# 1. the gap between the port registers' mean and the latest sink, with
# CLOCK_ECO_TRIM set to 1
if {$::env(CLOCK_ECO_TRIM)} {
    set trimmed [trim_clock clk [expr {$target + $mean - $floor}] [expr {$mean - 0.005}] 0.45]
    lassign [trim::figures] mean latest
    puts [format "clock eco: %d clock cells resized, port registers at %.3f ns, latest sink %.3f ns" \
        [llength $trimmed] $mean $latest]
}

# 2. the root delay cells. A cell at the root moves every sink alike, so the
# latest sink follows the port registers' mean. Each cell of the chain in
# turn takes the master that leaves the most room to both bounds.
set root_masters {clkdlybuf4s50_2 clkdlybuf4s25_2 clkdlybuf4s18_2 clkdlybuf4s15_2
                  clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16 buf_4 buf_8 buf_12 buf_16}

# A master whose output net reads over 0.45 ns is not taken, which is where
# the repair rounds would size its driver, and a root cell is dont_touch. In
# run stream-cut-second a clkbuf_1 at the root left the most room and
# stopped the first round.
set root_slew_limit 0.45
proc output_slew {cell} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc port_mean {} {
    set pins [array names trim::port]
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [trim::arrival $pin clk]}]
    }
    return [expr {$total / [llength $pins]}]
}
set chain {}
foreach inst [$block getInsts] {
    if {[regexp {^clk_root_delay_} [$inst getName]]} {
        lappend chain [$inst getName]
    }
}
# With no delay cell at the root, one is put in and taken out again unless a
# master of it leaves more room.
set inserted ""
if {![llength $chain]} {
    set port_net [get_nets -of_objects [get_ports clk]]
    set root [lindex [get_pins -of_objects $port_net -filter "direction == input"] 0]
    set box [[sta::sta_to_db_inst [get_cells -of_objects $root]] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set base [port_mean]
    lassign [list $mean $latest] bare_mean bare_latest
    # The new net is a few um long and is timed without wire; the
    # extracted parasitics of every other net stay.
    set inserted [insert_buffer -net $port_net -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name clk_root_delay_eco -net_name clk_root_delay_eco_net]
    set_dont_touch $inserted
    set mean [expr {$mean + [port_mean] - $base}]
    set latest [expr {$latest + [port_mean] - $base}]
    set chain [list [get_full_name $inserted]]
}
foreach name [lsort $chain] {
    set cell [get_cells $name]
    set kept [get_property $cell ref_name]
    set base [port_mean]
    set best $kept
    set best_room [expr {min($target - $latest, $mean - $floor)}]
    set best_mean $mean
    unset_dont_touch $cell
    foreach short $root_masters {
        replace_cell $cell sky130_fd_sc_hd__$short
        if {[output_slew $cell] > $root_slew_limit} {
            continue
        }
        set now [expr {$mean + [port_mean] - $base}]
        set room [expr {min($target - ($latest + $now - $mean), $now - $floor)}]
        if {$room > $best_room} {
            set best [get_property $cell ref_name]
            set best_room $room
            set best_mean $now
        }
    }
    replace_cell $cell $best
    set_dont_touch $cell
    set latest [expr {$latest + $best_mean - $mean}]
    set mean $best_mean
    puts [format "clock eco: %s from %s to %s, port registers at %.3f ns, latest sink %.3f ns" \
        $name $kept $best $mean $latest]
}
if {$inserted ne ""} {
    # the room without the cell, by the figures from before it went in
    set room [expr {min($target - $bare_latest, $bare_mean - $floor)}]
    if {$room >= $best_room} {
        unset_dont_touch $inserted
        remove_delay $block [get_full_name $inserted]
        lassign [list $bare_mean $bare_latest] mean latest
        set chain {}
        puts [format "clock eco: no delay cell at the root, port registers at %.3f ns, latest sink %.3f ns" $mean $latest]
    }
}

# 3. the changed cells and nets
set changed [expr {$::env(CLOCK_ECO_TRIM) && [llength $trimmed]}]
foreach name $chain {
    if {![dict exists [lindex $record 1] $name]
        || [get_property [get_cells $name] ref_name] ne [dict get [lindex $record 1] $name]} {
        set changed 1
    }
}
if {!$changed} {
    puts "clock eco: no cell changed, the pass changes nothing"
    # a root cell put in and taken out again leaves the root net's wires
    # apart from its pins, so the input is written as it was read
    file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
    exit
}
remove_fillers
reroute_commit $block $record
write_db $::env(ECO_OUTPUT)
puts [format "clock eco: after, port registers at %.3f ns, latest sink %.3f ns (on the input's parasitics)" $mean $latest]
