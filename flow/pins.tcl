# ===========================================================================
# pins.tcl  Ports by interface and die edge
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Middle band and south channels, from the placed macros
# ---------------------------------------------------------------------------

set band_y0 0.0
set band_y1 $die_y1
set south_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$y0 < $die_y1 / 2.0} {
        set band_y0 [expr {max($band_y0, $y1)}]
        lappend south_macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    } else {
        set band_y1 [expr {min($band_y1, $y0)}]
    }
}
set south_macros [lsort -real -index 0 $south_macros]

# channel k lies west of south macro k; channel 6 east of the last
set core [$block getCoreArea]
set channels {}
set x [expr {double([$core xMin]) / $dbu}]
foreach macro $south_macros {
    lappend channels [list $x [lindex $macro 0]]
    set x [lindex $macro 1]
}
lappend channels [list $x [expr {double([$core xMax]) / $dbu}]]

# ---------------------------------------------------------------------------
# Pin lists
# ---------------------------------------------------------------------------

proc bus {name first last} {
    set bits {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# West edge, north to south: the host lanes of the north row, the host
# controls, command and completion, then the host lanes of the south row.
set west [concat \
    [bus host_tdata 0 63] \
    host_tvalid host_tlast [bus host_tid 0 7] host_tready \
    cmd_valid cmd_ready [bus cmd_data 0 95] \
    cpl_valid cpl_ready [bus cpl_data 0 31] \
    [bus host_tdata 64 127]]

# East edge, north to south: each drive read bit beside the drive write bit
# of the same lane, so every slice sees both at one height.
set east {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend east "drd_tdata\[$bit\]" "dwr_tdata\[$bit\]"
}
lappend east drd_tvalid drd_tlast {*}[bus drd_tid 0 7] {*}[bus drd_tuser 0 1] drd_tready
lappend east dwr_tvalid dwr_tlast {*}[bus dwr_tid 0 7] {*}[bus dwr_tuser 0 1] dwr_tready
for {set bit 64} {$bit < 128} {incr bit} {
    lappend east "drd_tdata\[$bit\]" "dwr_tdata\[$bit\]"
}

# South edge: the ring and its scan chain at the west end channel beside the
# ring slave, clock and reset in the centre channel, the core scan chains
# through the others.
set south_ring  {ring_clk ring_rst_n ring_si ring_capture ring_shift ring_update ring_so scan_in[15] scan_out[15]}
set south_clock {test_mode clk rst_n scan_en}
set south_scan  {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend south_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Pins are spread evenly from one end to the other, half a step in from
# each, on a side edge at x or on the south edge when x is empty.
proc spread {pins layer from to x} {
    set step [expr {($to - $from) / [llength $pins]}]
    set place [expr {$from + $step / 2.0}]
    foreach pin $pins {
        if {$x eq ""} {
            set location [list $place 0.0]
        } else {
            set location [list $x $place]
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set place [expr {$place + $step}]
    }
}

# west and east pins run north to south, so the lists are turned around
set band_margin 10.0
set from [expr {$band_y0 + $band_margin}]
set to   [expr {$band_y1 - $band_margin}]
spread [lreverse $west] met3 $from $to 0.0
spread [lreverse $east] met3 $from $to $die_x1

set channel_margin 5.0
set groups [list $south_ring 0 $south_clock 3]
foreach channel_index {1 2 4 5} first {0 8 16 23} last {7 15 22 29} {
    lappend groups [lrange $south_scan $first $last] $channel_index
}
foreach {pins channel_index} $groups {
    lassign [lindex $channels $channel_index] from to
    spread $pins met2 [expr {$from + $channel_margin}] [expr {$to - $channel_margin}] ""
}
