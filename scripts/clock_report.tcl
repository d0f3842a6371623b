# ===========================================================================
# clock_report.tcl  Clock arrivals of the routed layout
# ===========================================================================

# environment: CLOCK_DEF, CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST, CLOCK_SDC,
# CLOCK_REPORT (output folder); optional CLOCK_LIMIT, CLOCK_LOW, CLOCK_HIGH
# in ns. Exits 1 when a sink arrives after LIMIT, or the port registers'
# mean lies outside [LOW, HIGH], at the slow corner.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram build/views/sky130_sram_2kbyte_1rw1r_32x512_8
set folder $::env(CLOCK_REPORT)
set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : 4.0}]
set low   [expr {[info exists ::env(CLOCK_LOW)]   ? $::env(CLOCK_LOW)   : 3.7}]
set high  [expr {[info exists ::env(CLOCK_HIGH)]  ? $::env(CLOCK_HIGH)  : 4.0}]
set clocks {clk ring_clk}
file mkdir $folder

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram.lef
define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram.lib
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
read_spef -corner fast $::env(CLOCK_SPEF_FAST)

set block [ord::get_db_block]
source flow/port_registers.tcl

# ---------------------------------------------------------------------------
# Arrivals of every sink
# ---------------------------------------------------------------------------

# {clock time} of each clock's rising edge at a pin, midway between early
# and late
proc arrivals {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set found {}
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

set sinks [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock == 1"]
set macro_sinks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            lappend macro_sinks [get_pins "[$inst getName]/$name"]
        }
    }
}
# The database escapes the brackets of register names and the timer does
# not, so both sides are compared without the escapes.
proc plain_name {name} {
    return [string map {\\ ""} $name]
}
set ports {}
foreach inst [port_registers $block] {
    dict set ports [plain_name [$inst getName]] 1
}
puts "clock report: [dict size $ports] port registers"

set table [open $folder/sinks.tsv w]
puts $table "pin\tkind\tclock\tslow_ns\tfast_ns"
set times {}
foreach pin [concat $sinks $macro_sinks] {
    set name [get_full_name $pin]
    set instance [plain_name [get_full_name [get_cells -of_objects $pin]]]
    if {$pin in $macro_sinks} {
        set kind macro
    } elseif {[dict exists $ports $instance]} {
        set kind port
    } else {
        set kind register
    }
    set slow [arrivals $pin slow]
    set fast [arrivals $pin fast]
    dict for {clock time} $slow {
        if {![dict exists $fast $clock]} {
            error "clock report: $name has no fast arrival of $clock"
        }
        puts $table [format "%s\t%s\t%s\t%.4f\t%.4f" $name $kind $clock $time [dict get $fast $clock]]
        dict lappend times "$clock $kind" [list $time [dict get $fast $clock] $name]
    }
}
close $table

# ---------------------------------------------------------------------------
# Figures and limits
# ---------------------------------------------------------------------------

proc figures {entries column} {
    set values [lmap entry $entries {lindex $entry $column}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set failed 0
set summary [open $folder/summary.txt w]
foreach channel [list stdout $summary] {
    puts $channel [format "%-9s %-9s %6s  %8s %8s %8s  %8s %8s %8s" \
        clock sinks count "slow" "min" "max" "fast" "min" "max"]
}
foreach clock $clocks {
    set all {}
    foreach kind {port register macro} {
        if {![dict exists $times "$clock $kind"]} {
            continue
        }
        set entries [dict get $times "$clock $kind"]
        lappend all {*}$entries
        lassign [figures $entries 0] count slow_mean slow_min slow_max
        lassign [figures $entries 1] count fast_mean fast_min fast_max
        foreach channel [list stdout $summary] {
            puts $channel [format "%-9s %-9s %6d  %8.3f %8.3f %8.3f  %8.3f %8.3f %8.3f" \
                $clock $kind $count $slow_mean $slow_min $slow_max $fast_mean $fast_min $fast_max]
        }
        if {$kind eq "port"} {
            set port_mean $slow_mean
        }
    }
    if {![llength $all]} {
        error "clock report: $clock reaches no sink"
    }
    set latest [lindex [lsort -real -decreasing -index 0 $all] 0]
    lassign $latest latest_time fast_time latest_pin
    foreach channel [list stdout $summary] {
        puts $channel [format "%s: insertion delay %.3f ns at the slow corner (%s)" $clock $latest_time $latest_pin]
    }
    if {$latest_time > $limit} {
        puts [format "FAIL: %s arrives at %.3f ns, after the limit of %.2f ns" $latest_pin $latest_time $limit]
        set failed 1
    }
    if {![info exists port_mean]} {
        puts "FAIL: $clock has no port register"
        set failed 1
    } elseif {$port_mean < $low || $port_mean > $high} {
        puts [format "FAIL: %s port registers at %.3f ns, outside %.2f to %.2f ns" $clock $port_mean $low $high]
        set failed 1
    }
    unset -nocomplain port_mean
}
close $summary

if {$failed} {
    exit 1
}
puts "clock report: every limit met"
