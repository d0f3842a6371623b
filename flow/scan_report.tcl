# ===========================================================================
# scan_report.tcl  Scan enable tree of the placed layout
# ===========================================================================

# environment: RESULTS (flow results), REPORTS (output folder)
source flow/corner_libraries.tcl
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The function constraints hold scan_en at 0, which leaves its tree without
# slews, so the case analysis is lifted here. An input delay of 0 makes the
# arrival at each sink its insertion delay.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree from the port
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set limit 0.5
set buffers 0
set sinks 0
set depth 0
set widest 0
set worst_slew 0.0
set worst_pin ""
set insertion 0.0
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
set report [open $::env(REPORTS)/scan_enable.rpt w]
puts $report [format "%-6s %6s %8s %8s" level nets loads slew]

while {[llength $nets] > 0} {
    set next {}
    set loads 0
    set level_slew 0.0
    foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr fanout
            set inst [$iterm getInst]
            set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == [[$iterm getMTerm] getName]"]
            set slew [get_property $pin slew_max]
            if {$slew > $level_slew} {
                set level_slew $slew
            }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [get_full_name $pin]
            }
            set master [[$inst getMaster] getName]
            if {[regexp {__(clk)?(buf|inv)_} $master]} {
                incr buffers
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            } else {
                incr sinks
                set depth [expr {max($depth, $level)}]
                set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
                set insertion [expr {max($insertion, $arrival)}]
            }
        }
        set widest [expr {max($widest, $fanout)}]
        incr loads $fanout
    }
    puts $report [format "%-6d %6d %8d %8.3f" $level [llength $nets] $loads $level_slew]
    set nets $next
    incr level
}
close $report

puts [format "scan_en tree: %d buffers, %d levels to the deepest of %d sinks, widest fanout %d, insertion %.2f ns" \
    $buffers $depth $sinks $widest $insertion]
puts [format "scan_en tree: worst slew %.3f ns at %s" $worst_slew $worst_pin]
if {$buffers == 0 || $worst_slew > $limit} {
    puts "scan_en tree: FAIL (no buffers, or slew above $limit ns)"
    exit 1
}
puts "scan_en tree: PASS"
