# ===========================================================================
# clock_root.tcl  Delay cells at the clock roots
# ===========================================================================

# The neighbours assume a clock arrival of 4.0 ns at the slow corner, which
# is also the specification's limit on insertion delay. A chain of clock
# delay cells between each clock port and its tree moves every sink of the
# tree together until the mean arrival at the port registers lies in
# [LOW, HIGH] and no sink arrives after LIMIT (CLOCK_ROOT_LIMIT for clk,
# CLOCK_RING_ROOT_LIMIT for ring_clk). Where
# no cell fits, the chain stops short and the port lift
# (flow/port_lift.tcl) lifts the port registers alone. The limit holds the
# latest sink by estimates with the allowances below; it once stood at
# 4.10 ns, past the specification's 4.0 ns, for a trim of the repair
# rounds that is now off.
set low    3.72
set high   3.95
set limits [dict create clk $::env(CLOCK_ROOT_LIMIT) ring_clk $::env(CLOCK_RING_ROOT_LIMIT)]

# Placement estimates miss what routing adds to each tree at the slow
# corner, at the clk port registers and at the latest sink, and on
# ring_clk (run clock-diameter). With the tree that the skew bound of 0.44
# ns gives, the first routed extraction read 0.22 ns more at the clk port
# registers and 0.30 ns more at the latest sink (run mends-skew). The
# window is held against the estimates plus these allowances.
set ::routing_allowance {clk {0.22 0.30} ring_clk {0.05 0.05}}
set scene  slow
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set clock_ports {clk ring_clk}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source flow/port_registers.tcl
source flow/clock_cells.tcl

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------

# arrival of the clock's rising edge at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# clock pins of the port registers of one clock, and of the clock's macros
proc clock_sinks {block registers clock} {
    set register_pins {}
    foreach inst $registers {
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {[llength $pin] && [clock_arrival $pin $clock slow] ne ""} {
            lappend register_pins $pin
        }
    }
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach name {clk0 clk1} {
            set pin [get_pins -quiet "[$inst getName]/$name"]
            if {[llength $pin] && [clock_arrival $pin $clock slow] ne ""} {
                lappend macro_pins $pin
            }
        }
    }
    return [list $register_pins $macro_pins]
}

# Mean over the port registers, and latest over every sink of the clock,
# each midway between early and late. The timer names the sink with the
# latest late arrival, which is also the latest midway.
proc measure {register_pins macro_pins clock scene} {
    lassign {0.0 0.0} allowance late_allowance
    if {$scene eq "slow"} {
        lassign [dict get $::routing_allowance $clock] allowance late_allowance
    }
    set total 0.0
    foreach pin $register_pins {
        set total [expr {$total + [clock_arrival $pin $clock $scene]}]
    }
    set mean [expr {$total / [llength $register_pins]}]
    with_output_to_variable text [list report_clock_latency -clock $clock -scenes $scene -digits 6]
    if {![regexp {rise -> rise\n[^\n]*\n[^\n]*\n[^\n]*network latency \S+\n\s*[-0-9.]+ network latency (\S+)} $text -> last]} {
        error "clock root: no latest sink of $clock in the latency report"
    }
    set latest [clock_arrival [get_pins $last] $clock $scene]
    foreach pin $macro_pins {
        set latest [expr {max($latest, [clock_arrival $pin $clock $scene])}]
    }
    return [list [expr {$mean + $allowance}] [expr {$latest + $late_allowance}]]
}

# ---------------------------------------------------------------------------
# Delay chains
# ---------------------------------------------------------------------------

set registers [port_registers $block]
puts "clock root: [llength $registers] port registers"

foreach clock $clock_ports {
    set limit [dict get $limits $clock]
    lassign [clock_sinks $block $registers $clock] register_pins macro_pins
    if {![llength $register_pins]} {
        error "clock root: no port register on $clock"
    }
    lassign [measure $register_pins $macro_pins $clock $scene] mean latest
    puts [format "clock root: %s before, %d port registers at %.3f ns, latest sink %.3f ns" \
        $clock [llength $register_pins] $mean $latest]
    report_clock_latency -clock $clock -scenes $scene -digits 3
    foreach pin $macro_pins {
        puts [format "clock root: %s at %.3f ns" [get_full_name $pin] [clock_arrival $pin $clock $scene]]
    }

    set port_net [[$block findBTerm $clock] getNet]
    set root [lindex [lmap iterm [$port_net getITerms] {$iterm getInst}] 0]
    set root_box [$root getBBox]
    set location [list [expr {double([$root_box xMin]) / $dbu}] [expr {double([$root_box yMin]) / $dbu}]]

    # Cells go in largest first while the sinks stay within the limit, and
    # a cell that overshoots is tried at the smaller sizes, then removed.
    set count 0
    set chain {}
    while {$mean < $low} {
        set name ${clock}_root_delay_$count
        set buffer [insert_buffer -net [get_nets [$port_net getName]] -buffer_cell [lindex $delay_cells 0] \
            -location $location -buffer_name $name -net_name ${name}_net]
        estimate_parasitics -placement
        set fits 0
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            lassign [measure $register_pins $macro_pins $clock $scene] mean latest
            if {$mean <= $high && $latest <= $limit} {
                set fits 1
                break
            }
        }
        if {!$fits} {
            remove_delay $block [get_full_name $buffer]
            estimate_parasitics -placement
            lassign [measure $register_pins $macro_pins $clock $scene] mean latest
            puts [format "Warning: clock root: %s stops at %.3f ns, below %.2f ns, with the latest sink at %.3f ns" \
                $clock $mean $low $latest]
            break
        }
        lappend chain $buffer
        puts [format "clock root: %s through %s (%s), port registers at %.3f ns, latest sink %.3f ns" \
            $clock [get_full_name $buffer] [get_property $buffer ref_name] $mean $latest]
        incr count
    }

    # later repair must leave the chain as it is
    foreach buffer $chain {
        set_dont_touch $buffer
    }
    lassign [measure $register_pins $macro_pins $clock fast] fast_mean fast_latest
    puts [format "clock root: %s after, port registers at %.3f ns slow and %.3f ns fast, latest sink %.3f ns slow" \
        $clock $mean $fast_mean $latest]
}
