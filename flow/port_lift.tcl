# ===========================================================================
# port_lift.tcl  Delay cells ahead of the leaf buffers of the clk port registers
# ===========================================================================

# Sourced after flow/clock_root.tcl, whose procedures and settings it uses.
# The routed tree spreads its sinks over 0.6 ns, and the port registers'
# mean lies near its middle, so with the mean in its window the latest
# sinks end 0.3 ns after it, past the specification's 4.0 ns limit (run
# make-signoff-mends). Most port registers share leaf nets with other port
# registers alone. With CLOCK_PORT_LIFT set to a mean, the root delays stop
# where the latest sink reaches their limit (CLOCK_ROOT_LIMIT), and each
# leaf buffer that drives port registers, earliest first, gets a delay
# cell at its input that brings its port registers towards that mean,
# without any sink of its net passing CLOCK_PORT_LIMIT, until the port
# registers' mean reaches it. Figures include the routing allowances of
# flow/clock_root.tcl, as there.
set lift_target $::env(CLOCK_PORT_LIFT)
set lift_limit  $::env(CLOCK_PORT_LIMIT)

# {driver cell, port register clock pins} of each leaf net of a clock that
# a buffer or inverter drives
proc port_leaves {register_pins} {
    set groups [dict create]
    foreach pin $register_pins {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        if {![regexp {__(clkbuf|clkinv|buf|inv|bufbuf)_[0-9]+$} [get_property $cell ref_name]]} {
            continue
        }
        dict lappend groups [get_full_name $cell] $pin
    }
    return $groups
}

# mean and latest arrival of pins, with the clock's routing allowances at
# the slow scene
proc pin_figures {pins clock scene} {
    lassign {0.0 0.0} allowance late_allowance
    if {$scene eq "slow"} {
        lassign [dict get $::routing_allowance $clock] allowance late_allowance
    }
    set total 0.0
    set latest -1e9
    foreach pin $pins {
        set time [clock_arrival $pin $clock $scene]
        set total [expr {$total + $time}]
        set latest [expr {max($latest, $time)}]
    }
    return [list [expr {$total / [llength $pins] + $allowance}] [expr {$latest + $late_allowance}]]
}

lassign [clock_sinks $block $registers clk] register_pins macro_pins
set leaves [port_leaves $register_pins]
lassign [pin_figures $register_pins clk $scene] mean -
puts [format "port lift: %d port registers on %d leaf nets, mean %.3f ns, target %.3f ns" \
    [llength $register_pins] [dict size $leaves] $mean $lift_target]

set order {}
dict for {leaf pins} $leaves {
    lassign [pin_figures $pins clk $scene] leaf_mean
    lappend order [list $leaf_mean $leaf]
}
set lifted 0
foreach entry [lsort -real -index 0 $order] {
    if {$mean >= $lift_target} {
        break
    }
    lassign $entry leaf_mean leaf
    set cell [get_cells $leaf]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] \
        -filter "direction == input"]
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set name clk_port_lift_$lifted
    set buffer [insert_buffer -load_pins $input -buffer_cell [lindex $delay_cells 0] \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net]
    estimate_parasitics -placement
    # the largest delay that keeps the leaf's port registers within 0.05 ns
    # above the target and every sink of the leaf within the limit
    set fits 0
    foreach master $delay_cells {
        replace_cell $buffer $master
        lassign [pin_figures [dict get $leaves $leaf] clk $scene] now -
        lassign [pin_figures $sinks clk $scene] - latest
        if {$now <= $lift_target + 0.05 && $latest <= $lift_limit} {
            set fits 1
            break
        }
    }
    if {!$fits} {
        remove_delay $block [get_full_name $buffer]
        estimate_parasitics -placement
        continue
    }
    set_dont_touch $buffer
    lassign [pin_figures $register_pins clk $scene] mean -
    puts [format "port lift: %s through %s (%s), its port registers from %.3f to %.3f ns, mean %.3f ns" \
        $leaf [get_full_name $buffer] $master $leaf_mean $now $mean]
    incr lifted
}
lassign [pin_figures $register_pins clk fast] fast_mean -
puts [format "port lift: %d delay cells, port registers at %.3f ns slow and %.3f ns fast" $lifted $mean $fast_mean]
