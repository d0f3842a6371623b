# ===========================================================================
# macros.tcl  SRAM rows along the north and south core edges
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------

# Each row holds the S, D and P classes west to east, two lanes of each. The
# north row carries bits 0 to 63 and the south row bits 64 to 127.
set north_row {s0 s1 d0 d1 p0 p1}
set south_row {s2 s3 d2 d3 p2 p3}

# Turned by 90 degrees, write data (din0) faces west, read data (dout1) east
# and the write port's controls the middle band: MXR90 in the north row,
# R270 in the south row.
set first [get_full_name [lindex [get_cells -hierarchical *u_sram_s0.u_macro] 0]]
set master [[$block findInst $first] getMaster]
set macro_width  [expr {double([$master getHeight]) / $dbu}]
set macro_height [expr {double([$master getWidth]) / $dbu}]

# seven channels of equal width per row, on the site grid
set site_width 0.46
set channel [expr {($core_x1 - $core_x0 - 6 * $macro_width) / 7.0}]
set channel [expr {floor($channel / $site_width) * $site_width}]

# The outline puts both core edges where the rows' top edges lie just above
# a 6.9 um routing cell line, so the rows stand flush with them.
set north_top $core_y1
set south_top [expr {$core_y0 + $macro_height}]

foreach row [list $north_row $south_row] top [list $north_top $south_top] orientation {MXR90 R270} {
    set y [expr {$top - $macro_height}]
    set x [expr {$core_x0 + $channel}]
    foreach lane $row {
        set name [get_full_name [lindex [get_cells -hierarchical *u_sram_$lane.u_macro] 0]]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
        set x [expr {$x + $macro_width + $channel}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
puts [format "macros: channels %.2f um, north row top %.2f um, south row top %.2f um, middle band %.2f um" \
    $channel $north_top $south_top [expr {$north_top - $macro_height - $south_top}]]

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# Soft blockages over the channels keep the placer from filling them with
# logic of the middle band, which overflows global routing at their mouths.
# The capture registers are set down there by script, and repair buffers
# may still go in.
set x $core_x0
for {set index 0} {$index < 7} {incr index} {
    set right [expr {$index < 6 ? $x + $channel : $core_x1}]
    create_blockage -soft -region [list $x [expr {$north_top - $macro_height}] $right $north_top]
    create_blockage -soft -region [list $x [expr {$south_top - $macro_height}] $right $south_top]
    set x [expr {$x + $channel + $macro_width}]
}
