# ===========================================================================
# capture.tcl  SRAM read capture registers beside their dout1 pins
# ===========================================================================

# Each read capture register is set down in the row at the height of its
# macro's dout1 pin, just outside the keep-out, because the pin may drive
# only 27.6 fF. It stays fixed from here on, so that neither global nor
# detailed placement moves it away from the pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keep_out [expr {round(5.0 * $dbu)}]
set site_width [expr {round(0.46 * $dbu)}]

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_at {rows x y} {
    foreach row $rows {
        lassign $row y0 y1 x0 x1 orient
        if {$y >= $y0 && $y < $y1 && $x >= $x0 && $x < $x1} {
            return $row
        }
    }
    return ""
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set captured {}
set taken [dict create]
foreach macro $macros {
    set outline [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match {dout1*} [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

        # dout1 faces east in both row orientations
        if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
            set x [expr {[$outline xMin] - $keep_out}]
            set east 0
        } else {
            set x [expr {[$outline xMax] + $keep_out}]
            set east 1
        }
        foreach reader [$net getITerms] {
            set register [$reader getInst]
            if {$register eq $macro || ![string match {*read_capture*} [$register getName]]} {
                continue
            }
            set width [[$register getMaster] getWidth]
            if {!$east} {
                set x [expr {$x - $width}]
            }
            set row [row_at $rows [expr {$x + $width / 2}] $pin_y]
            if {$row eq ""} {
                puts "capture: no row beside [$register getName]"
                continue
            }
            lassign $row y0 y1 x0 x1 orient
            set x [expr {$x0 + (($x - $x0) / $site_width) * $site_width}]

            # two pins at one height share the row, the second one further out
            while {[dict exists $taken "$y0 $x"]} {
                set x [expr {$east ? $x + $width : $x - $width}]
            }
            dict set taken "$y0 $x" 1

            # A mirrored cell keeps its origin when turned, so the
            # orientation goes first or the register drops a row.
            $register setOrient $orient
            $register setLocation $x $y0
            $register setPlacementStatus FIRM
            lappend captured $register
        }
    }
}
puts "capture: [llength $captured] read capture registers placed beside their pins"
