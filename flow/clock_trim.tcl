# ===========================================================================
# clock_trim.tcl  Latest clock sinks of the routed tree brought under a target
# ===========================================================================

# The tree builder balances the registers behind no gate against the gated
# branches by estimates, through chains of small buffers of fanout one.
# Routing adds more to those chains than to the gated branches (0.36 ns to
# the latest sinks against 0.25 ns on average), so they end after the
# specification's 4.0 ns limit on insertion delay while the tree as a whole
# lies inside it. On the extracted parasitics of a routed round this script
# takes the latest sink of clk and tries other drive strengths of each cell
# on its clock path, and of the twin kind (a plain buffer or inverter for a
# clock one, which is faster at some loads, and the reverse), alone or
# with its late siblings. It keeps the try that brings that sink earliest,
# provided that no sink under the cells' driver ends later than the sink
# did and the port registers' mean arrival stays at or above a floor, so
# that they keep the window that the neighbours assume. With LIFT and the
# mean already under the floor, a try is kept if it narrows the gap
# between the latest sink and the mean, for the tree step, whose delay
# cells at the root (flow/clock_root.tcl) then lift the whole tree into the
# window. It stops when the latest sink meets the target or no try helps;
# with LIFT at 2, when the latest sink meets the target once the root
# delays have lifted the mean to the floor (trim::lifted).
#
# Arrivals are taken at the slow scene midway between early and late, as
# the routed clock report takes them. Procedures: trim_clock CLOCK TARGET
# LOW ?SLEW? ?LIFT?, which returns the cells that it resized. With SLEW, a try is
# also dropped when it leaves any pin of the nets into or out of the
# resized cells over that slew.

source flow/port_registers.tcl

namespace eval trim {
    variable sizes {
        clkbuf {1 2 4 8 16}
        clkinv {1 2 4 8 16}
        clkinvlp {2 4}
        buf    {1 2 4 6 8 12 16}
        inv    {1 2 4 6 8 12 16}
        bufbuf {8 16}
        bufinv {8 16}
        sdlclkp {1 2 4}
    }
}

# With trim::longest set to a length in um, a cell whose input or output
# net spans more than that is left as it is (trim::span), since a larger
# cell moves when it is legalized again and both its nets are then routed
# again.
namespace eval trim {
    variable longest ""
}

# the larger of the half perimeters of the boxes round the pins of a
# cell's input and output nets, in um
proc trim::span {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $name]
    set widest 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign {1e18 1e18 -1e18 -1e18} x0 y0 x1 y1
        foreach other [$net getITerms] {
            set box [[$other getInst] getBBox]
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
        set widest [expr {max($widest, double($x1 - $x0 + $y1 - $y0) / $dbu)}]
    }
    return $widest
}

# midway arrival of the rising edge of CLOCK at PIN, slow scene, by the
# report; behind an odd count of inverters the edge arrives falling
proc trim::reported {pin clock} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        error "clock trim: no arrival of $clock at [get_full_name $pin]: $text"
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    error "clock trim: no arrival of $clock at [get_full_name $pin]: $text"
}

# The same, faster: the latest arrival over the scenes is the slow scene's
# late one, and the rising edge's arrival is the earlier of the two
# transitions, since the falling edge comes half a period later. The
# derates are the same on every cell and net of the tree, so the midway
# arrival is that times a fixed ratio, which trim::calibrate measures.
proc trim::arrival {pin clock} {
    variable ratio
    set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    return [expr {$late * $ratio}]
}

proc trim::calibrate {pins clock} {
    variable ratio
    set ratios {}
    foreach pin $pins {
        set late [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        lappend ratios [expr {[reported $pin $clock] / $late}]
    }
    set ratio [tcl::mathfunc::min {*}$ratios]
    if {[tcl::mathfunc::max {*}$ratios] - $ratio > 1e-4} {
        error "clock trim: midway and late arrivals differ by more than one ratio: $ratios"
    }
    puts "clock trim: midway arrival is [format %.5f $ratio] of the late one at [llength $pins] pins"
}

# The tree below a net: trim::below(cell) lists the sink pins under a cell,
# trim::parent_of(cell) names the cell that drives it, trim::input(cell) is
# its clock input pin, trim::loads(cell) lists the sinks and cell inputs on
# its output ("" for the clock port), and trim::kid(pin) names the cell
# whose input a pin is. Pins are kept as the timer's handles.
proc trim::walk {net parent clock} {
    variable below
    variable parent_of
    variable input
    variable loads
    variable kid
    set sinks {}
    set loads($parent) {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set port [get_property $pin lib_pin_name]
        if {[get_property $pin is_register_clock] || [regexp {^clk[01]$} $port]} {
            lappend sinks $pin
            lappend loads($parent) $pin
            continue
        }
        # delay cells at the root are passed through but never resized
        if {![regexp {__(clkbuf|clkinvlp|clkinv|bufbuf|bufinv|buf|inv|sdlclkp|clkdlybuf4s[0-9]+)_[0-9]+$} $master]
            || $port ni {A CLK}} {
            continue
        }
        set out [get_pins -of_objects $cell -filter "direction == output"]
        set name [get_full_name $cell]
        set parent_of($name) $parent
        set input($name) $pin
        set kid($pin) $name
        lappend loads($parent) $pin
        set below($name) [walk [get_nets -of_objects $out] $name $clock]
        lappend sinks {*}$below($name)
    }
    return $sinks
}

# the next drive strength of a cell's master, or "" at the largest
proc trim::bigger {master} {
    variable sizes
    if {![regexp {^(.*__)([a-z]+)_([0-9]+)$} $master -> lib kind size]
        || ![dict exists $sizes $kind]} {
        return ""
    }
    foreach next [dict get $sizes $kind] {
        if {$next > $size && [llength [get_lib_cells -quiet */$lib${kind}_$next]]} {
            return $lib${kind}_$next
        }
    }
    return ""
}

# Masters to try for a cell: the next drive strength, and the same or the
# next strength of the twin kind (a clock buffer for a buffer and the
# reverse, likewise for inverters), whose delay at a light load differs.
proc trim::choices {master} {
    variable sizes
    set found {}
    set next [bigger $master]
    if {$next ne ""} {
        lappend found $next
    }
    if {[regexp {^(.*__)([a-z]+)_([0-9]+)$} $master -> lib kind size]
        && [dict exists {clkbuf buf buf clkbuf clkinv inv inv clkinv} $kind]} {
        set twin [dict get {clkbuf buf buf clkbuf clkinv inv inv clkinv} $kind]
        set taken 0
        foreach other [dict get $sizes $twin] {
            if {$other >= $size && $taken < 2 && [llength [get_lib_cells -quiet */$lib${twin}_$other]]} {
                lappend found $lib${twin}_$other
                incr taken
            }
        }
    }
    return $found
}

# {time pin} of the latest sink, by the arrivals of the last refresh
proc trim::latest {pins} {
    variable time
    lindex [lsort -real -decreasing -index 0 [lmap pin $pins {list $time($pin) $pin}]] 0
}

# Gives each cell of a group its next drive strength, or the master of
# TO; returns {cell master} pairs to undo it, or nothing if a cell is at
# its largest.
proc trim::grow {group {to ""}} {
    set undo {}
    foreach name $group {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set next [expr {$to eq "" ? [bigger $master] : $to}]
        if {$next eq ""} {
            shrink $undo
            return {}
        }
        replace_cell $cell $next
        lappend undo [list $name $master]
    }
    return $undo
}

proc trim::shrink {undo} {
    foreach pair $undo {
        lassign $pair name master
        replace_cell [get_cells $name] $master
    }
}

# the cells on the clock path of a sink, nearest first
proc trim::path {sink} {
    variable input
    set path {}
    set net [get_nets -of_objects $sink]
    while {1} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $driver]} {
            break
        }
        set name [get_full_name [get_cells -of_objects $driver]]
        if {![info exists input($name)]} {
            break
        }
        lappend path $name
        set net [get_nets -of_objects $input($name)]
    }
    return $path
}

# Arrivals of the sinks and cell inputs under a cell ("" for all) into
# trim::time, and the latest and earliest sink under each cell into
# trim::late and trim::early, with the sum and count of the port
# registers' arrivals under it; the cells above it take the new figures.
proc trim::refresh {clock {cell ""}} {
    variable parent_of
    times $cell $clock
    bound $cell 1
    while {$cell ne ""} {
        set cell $parent_of($cell)
        bound $cell 0
    }
}

proc trim::times {cell clock} {
    variable time
    variable loads
    variable kid
    foreach pin $loads($cell) {
        set time($pin) [arrival $pin $clock]
        if {[info exists kid($pin)]} {
            times $kid($pin) $clock
        }
    }
}

proc trim::bound {cell deep} {
    variable time
    variable loads
    variable kid
    variable late
    variable early
    variable port
    variable port_sum
    variable port_count
    set hi -1e9
    set lo 1e9
    set sum 0.0
    set count 0
    foreach pin $loads($cell) {
        if {[info exists kid($pin)]} {
            set below $kid($pin)
            if {$deep} {
                bound $below 1
            }
            set hi [expr {max($hi, $late($below))}]
            set lo [expr {min($lo, $early($below))}]
            set sum [expr {$sum + $port_sum($below)}]
            incr count $port_count($below)
        } else {
            set hi [expr {max($hi, $time($pin))}]
            set lo [expr {min($lo, $time($pin))}]
            if {[info exists port($pin)]} {
                set sum [expr {$sum + $time($pin)}]
                incr count
            }
        }
    }
    set late($cell) $hi
    set early($cell) $lo
    set port_sum($cell) $sum
    set port_count($cell) $count
}

# {latest earliest shift} under the load pins of a cell, by the arrival at
# each pin now: a sink's own, or a lower cell's span moved by the change
# at its input; shift is the change of the port registers' arrivals
# summed. Cells named in SKIP are left out.
proc trim::span_at {pins clock {skip {}}} {
    variable time
    variable late
    variable early
    variable kid
    variable port
    variable port_count
    set hi -1e9
    set lo 1e9
    set moved 0.0
    foreach pin $pins {
        set now [arrival $pin $clock]
        set shift [expr {$now - $time($pin)}]
        if {[info exists kid($pin)]} {
            set below $kid($pin)
            if {$below in $skip} {
                continue
            }
            set hi [expr {max($hi, $late($below) + $shift)}]
            set lo [expr {min($lo, $early($below) + $shift)}]
            set moved [expr {$moved + $port_count($below) * $shift}]
        } else {
            set hi [expr {max($hi, $now)}]
            set lo [expr {min($lo, $now)}]
            if {[info exists port($pin)]} {
                set moved [expr {$moved + $shift}]
            }
        }
    }
    return [list $hi $lo $moved]
}

# worst slew at the slow corner on the nets into and out of the cells
proc trim::worst_slew {group} {
    variable input
    set worst 0.0
    foreach name $group {
        set cell [get_cells $name]
        set nets [list [get_nets -of_objects $input($name)] \
            [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
        foreach net $nets {
            foreach pin [get_pins -of_objects $net] {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# The latest sink as it will stand once the root delays have lifted the
# port registers' mean to LOW, with LIFT at 2; else the latest sink.
proc trim::lifted {latest low lift} {
    lassign [figures] mean
    return [expr {$lift == 2 ? $latest + max(0.0, $low - $mean) : $latest}]
}

# {port registers' mean, latest sink} by the arrivals of the last refresh
proc trim::figures {} {
    variable port_sum
    variable late
    variable port
    return [list [expr {$port_sum() / [array size port]}] $late()]
}

proc trim_clock {clock target low {slew ""} {lift 0}} {
    foreach table {below parent_of input loads kid time late early port port_sum port_count} {
        array unset trim::$table
    }
    set root [get_nets -of_objects [get_ports $clock]]
    set all [trim::walk $root "" $clock]
    foreach pin $all {
        set is_sink($pin) 1
    }
    foreach inst [port_registers [ord::get_db_block]] {
        set pin [get_pins -quiet "[$inst getName]/CLK"]
        if {[llength $pin] && [info exists is_sink($pin)]} {
            set trim::port($pin) 1
        }
    }
    set ports [array size trim::port]
    if {!$ports} {
        error "clock trim: no port register on $clock"
    }
    # A repair can leave a tree cell that drives no sink, which has nothing
    # to calibrate against.
    set probes {}
    foreach cell [lsort [array names trim::input]] {
        if {[llength $trim::below($cell)] == 0} {
            continue
        }
        lappend probes $trim::input($cell) [lindex $trim::below($cell) 0]
        if {[llength $probes] == 40} {
            break
        }
    }
    trim::calibrate $probes $clock
    # the cells that each cell drives, "" for the root net
    set children [dict create]
    foreach name [array names trim::parent_of] {
        dict lappend children $trim::parent_of($name) $name
    }
    set resized {}
    set dropped [dict create]
    trim::refresh $clock
    lassign [trim::latest $all] latest sink
    puts [format "clock trim: %s %d sinks, latest %.3f ns at %s, %d port registers at %.3f ns" $clock \
        [llength $all] $latest [get_full_name $sink] $ports [expr {$trim::port_sum() / $ports}]]
    # Each kept try brings one sink earlier and no sink later than the
    # latest; the count of tries is bounded all the same.
    for {set step 0} {[trim::lifted $latest $low $lift] > $target && $step < 200} {incr step} {
        # Moves: each cell on the path alone, and with those of its
        # siblings whose own sinks end after the target, since a larger
        # cell slows its siblings through their common driver.
        set moves {}
        foreach name [trim::path $sink] {
            # the delay cells at the root are fixed
            if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
                continue
            }
            if {$trim::longest ne "" && [trim::span $name] > $trim::longest} {
                continue
            }
            set parent $trim::parent_of($name)
            foreach master [trim::choices [get_property [get_cells $name] ref_name]] {
                lappend moves [list [list $name] $master]
            }
            set group [list $name]
            foreach other [dict get $children $parent] {
                if {$other ne $name && $trim::late($other) > $target
                    && ![[[ord::get_db_block] findInst $other] isDoNotTouch]} {
                    lappend group $other
                }
            }
            if {[llength $group] > 1} {
                lappend moves [list $group ""]
            }
        }
        # The tries are judged by the change at the cells' loads, which
        # leaves out what a sharper edge gains further down; the best is
        # then checked on the whole tree and dropped if it fails.
        set best {}
        set best_time $latest
        foreach move $moves {
            if {[dict exists $dropped $move]} {
                continue
            }
            lassign $move group to
            set parent $trim::parent_of([lindex $group 0])
            set undo [trim::grow $group $to]
            if {![llength $undo]} {
                continue
            }
            set time [trim::arrival $sink $clock]
            if {$time < $best_time} {
                lassign [trim::span_at $trim::loads($parent) $clock $group] late - moved
                foreach name $group {
                    lassign [trim::span_at $trim::loads($name) $clock] hi - shift
                    set late [expr {max($late, $hi)}]
                    set moved [expr {$moved + $shift}]
                }
                set mean [expr {($trim::port_sum() + $moved) / $ports}]
                set before [expr {$trim::port_sum() / $ports}]
                if {$late < $latest && ($mean >= $low || ($lift && $before < $low && $late - $mean < $latest - $before))} {
                    set best $move
                    set best_time $time
                }
            }
            trim::shrink $undo
        }
        if {![llength $best]} {
            puts "clock trim: no cell on the path to [get_full_name $sink] brings it earlier"
            break
        }
        set parent $trim::parent_of([lindex $best 0 0])
        set before [expr {$trim::port_sum() / $ports}]
        set undo [trim::grow {*}$best]
        trim::refresh $clock $parent
        set mean [expr {$trim::port_sum() / $ports}]
        set narrower [expr {$lift && $before < $low && $trim::late() - $mean < $latest - $before}]
        set worst [expr {$slew eq "" ? 0.0 : [trim::worst_slew [lindex $best 0]]}]
        if {$trim::late() >= $latest || ($mean < $low && !$narrower) || ($slew ne "" && $worst > $slew)} {
            trim::shrink $undo
            trim::refresh $clock $parent
            dict set dropped $best 1
            puts [format "clock trim: %s dropped, latest %.3f ns, port registers at %.3f ns%s" \
                [lindex $best 0] $trim::late() $mean [expr {$slew eq "" ? "" : [format ", slew %.3f ns" $worst]}]]
            continue
        }
        foreach pair $undo {
            lassign $pair name master
            lappend resized $name
            puts "clock trim: $name from $master to [get_property [get_cells $name] ref_name]"
        }
        puts "clock trim: [get_full_name $sink] from [format %.3f $latest] to [format %.3f $best_time] ns"
        lassign [trim::latest $all] latest sink
    }
    puts [format "clock trim: %s latest %.3f ns at %s, port registers at %.3f ns, after %d resizes" $clock \
        $latest [get_full_name $sink] [expr {$trim::port_sum() / $ports}] [llength $resized]]
    return $resized
}
