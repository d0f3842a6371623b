# ===========================================================================
# scan_stitch.tcl  Scan chains stitched by location after placement
# ===========================================================================

set block [ord::get_db_block]
set core_chains 15
set ring_chain 15

# ---------------------------------------------------------------------------
# Clock roots
# ---------------------------------------------------------------------------

# Returns the input port behind a clock net and whether the path inverts.
# Buffers, inverters and clock gates are passed; anything else is an error.
proc scan_clock_root {net} {
    set name [$net getName]
    if {[info exists ::scan_clock_roots($name)]} {
        return $::scan_clock_roots($name)
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set ::scan_clock_roots($name) [list [$bterm getName] 0]
            return $::scan_clock_roots($name)
        }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "scan: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        *__sdlclkp_* - *__dlclkp_* { lassign {CLK 0} input inverting }
        *__clkbuf_* - *__buf_* - *__clkdlybuf4s* - *__dlygate* { lassign {A 0} input inverting }
        *__clkinv_* - *__inv_* { lassign {A 1} input inverting }
        default {
            error "scan: clock net $name is driven by [$inst getName] ($master), which is not a buffer, inverter or clock gate"
        }
    }
    lassign [scan_clock_root [[$inst findITerm $input] getNet]] port inverted
    set ::scan_clock_roots($name) [list $port [expr {$inverted ^ $inverting}]]
    return $::scan_clock_roots($name)
}

# ---------------------------------------------------------------------------
# Flops by domain
# ---------------------------------------------------------------------------

array unset ::scan_clock_roots
set flops(clk) {}
set flops(ring_clk) {}
set falling 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    set edge rise
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set edge fall
    }
    lassign [scan_clock_root [$clock_pin getNet]] port inverted
    if {$port ni {clk ring_clk}} {
        error "scan: flop [$inst getName] is clocked from port $port, neither clk nor ring_clk"
    }
    if {$inverted} {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    if {$edge eq "fall"} {
        incr falling
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend flops($port) [list $inst $x $y $edge]
}
puts "scan: [llength $flops(clk)] flops on clk, [llength $flops(ring_clk)] on ring_clk, $falling on a falling edge"

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------

# A chain climbs the west half of its region row by row and comes back down
# the east half, so it starts and ends at the south edge where the scan pins
# are. Each row is swept in alternate directions.
proc scan_serpentine {members pitch} {
    set members [lsort -integer -index 1 $members]
    set middle [lindex $members [expr {[llength $members] / 2}] 1]
    set bottom [tcl::mathfunc::min {*}[lmap member $members {lindex $member 2}]]
    set keyed {}
    foreach member $members {
        lassign $member inst x y
        set row [expr {($y - $bottom) / $pitch}]
        if {$x < $middle} {
            set key [list 0 $row [expr {$row % 2 ? -$x : $x}]]
        } else {
            set key [list 1 [expr {-$row}] [expr {$row % 2 ? $x : -$x}]]
        }
        lappend keyed [list {*}$key $member]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 3}]
}

# Four placement rows per sweep is close to the shortest serpentine for the
# flop density of the middle band (pitch about the square root of three times
# the area per flop).
set site [[lindex [$block getRows] 0] getSite]
set pitch [expr {4 * [$site getHeight]}]

# The core flops are cut into stripes of equal count from west to east, and
# the stripes go to the chains in the order of their scan pins.
set core_flops [lsort -integer -index 1 $flops(clk)]
set total [llength $core_flops]
set pin_order {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pin_order [list $chain [$box xMin]]
}
set pin_order [lmap item [lsort -integer -index 1 $pin_order] {lindex $item 0}]
set first 0
set stripe 0
foreach chain $pin_order {
    set last [expr {[incr stripe] * $total / $core_chains}]
    set order($chain) [scan_serpentine [lrange $core_flops $first [expr {$last - 1}]] $pitch]
    set first $last
}
set order($ring_chain) [scan_serpentine $flops(ring_clk) $pitch]

# Falling-edge flops go to the head of their chain. Behind a rising-edge flop
# one would take the bit that the next rising edge also takes.
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set order($chain) [concat \
        [lsearch -all -inline -index 3 $order($chain) fall] \
        [lsearch -all -inline -index 3 $order($chain) rise]]
}

# A chain must not end on the first stage of a synchronizer, because its
# scan output would then be a second, unsynchronized reader of the crossing.
# The last flop that is no first stage is moved to the end instead.
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set position [llength $order($chain)]
    while {[string match {*sync.stage1*} [[lindex $order($chain) [incr position -1] 0] getName]]} {}
    if {$position != [llength $order($chain)] - 1} {
        set member [lindex $order($chain) $position]
        set order($chain) [lreplace $order($chain) $position $position]
        lappend order($chain) $member
        puts "scan: chain $chain ends on [[lindex $member 0] getName] in place of a synchronizer first stage"
    }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set released [dict create]

# Q nets, created for a flop whose output was unused
proc scan_output_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach member $order($chain) {
        set inst [lindex $member 0]
        foreach pin {SCD SCE} {
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set released [$net getName] $net
                $iterm disconnect
            }
        }
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set previous [scan_output_net $block $inst]
    }

    # the RTL ties every scan output to the design's logic-zero net
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    if {$net ne "NULL"} {
        $port disconnect
        dict set released [$net getName] $net
    }
    $port connect $previous
}

# ---------------------------------------------------------------------------
# Scan port buffers
# ---------------------------------------------------------------------------

# Port buffering at global placement ran before the chains existed, so each
# scan input meets its first flop, and each scan output the last flop's Q
# net, which also feeds logic. Each scan port gets a buffer of its own, put
# at the port inside the core for the legalizer to move.
set port_buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set core [$block getCoreArea]
proc scan_port_buffer {block master core port} {
    set name [string map {[ _ ] {}} [$port getName]]
    set outer [$port getNet]
    set inner [odb::dbNet_create $block "${name}_buffered"]
    set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    } else {
        $port disconnect
        $port connect $inner
        [$buffer findITerm A] connect $outer
        [$buffer findITerm X] connect $inner
    }
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    foreach port_name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        scan_port_buffer $block $port_buffer_master $core [$block findBTerm $port_name]
    }
}
global_connect
puts "scan: [expr {2 * ($ring_chain + 1)}] scan ports buffered"

# The logic-zero net is still named after a scan output, which would clash
# with the port in written netlists.
set zero_nets 0
dict for {name net} $released {
    if {[string match {scan_out*} $name] && [llength [$net getITerms]] > 0} {
        $net rename "logic_zero_[incr zero_nets]"
    }
}

# ---------------------------------------------------------------------------
# Unused ties
# ---------------------------------------------------------------------------

# Tie cells, and buffers that placement put behind them, are removed once
# their outputs have no loads left.
set removed 0
set pending [dict values $released]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "NULL"} {
        set master [[$driver getMaster] getName]
        if {![string match {*__conb_1} $master] && ![string match {*__buf_*} $master]} {
            continue
        }
        set other_loads 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal] && $other ne $net} {
                incr other_loads [expr {[llength [$other getITerms]] - 1}]
            } elseif {[$iterm isInputSignal]} {
                lappend inputs $other
            }
        }
        if {$other_loads > 0} {
            continue
        }
        odb::dbInst_destroy $driver
        incr removed
        lappend pending {*}$inputs
    }
    odb::dbNet_destroy $net
}
puts "scan: removed $removed tie cells and buffers left without loads"

# ---------------------------------------------------------------------------
# Scan enable tree
# ---------------------------------------------------------------------------

# The function constraints hold scan_en at 0, so the resizer sees no slew on
# its nets and buffers them for load alone, which left slews of 0.74 ns. The
# design is repaired here once with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------------------

# Lengths are Manhattan distances from pin to pin through the chain.
set dbu [$block getDefUnits]
set description [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $description "# scan_chains.txt  written by flow/scan_stitch.tcl"
puts $description "# chain  position  instance  clock"
for {set chain 0} {$chain <= $ring_chain} {incr chain} {
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]
    set length 0
    set position 0
    foreach member $order($chain) {
        lassign $member inst next_x next_y
        set length [expr {$length + abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
        puts $description [format "%-3d %5d  %s  %s" $chain $position [$inst getName] $clock]
        incr position
    }
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set length [expr {$length + abs([$port_box xMin] - $x) + abs([$port_box yMin] - $y)}]
    puts [format "scan chain %2d: %5d flops on %-8s %7.1f mm, ends on %s" $chain $position $clock \
        [expr {double($length) / $dbu / 1000.0}] [[lindex $order($chain) end 0] getName]]
}
close $description
