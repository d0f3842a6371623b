# ===========================================================================
# outline.tcl  Die and core derived from the netlist's cell area
# ===========================================================================

# The core less the macros is filled to FILL by the netlist's standard cells,
# scan flops and tie cells included. The die is ASPECT times as wide as it
# is high, with at least MARGIN from core to die. Sizes are whole rows and
# sites, so fill and aspect land close to, not exactly on, the targets.
set fill   0.52
set aspect 1.4
set margin 10.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Areas by query
# ---------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set site_width  0.0
set site_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
        if {[$site getName] eq $::env(PLACE_SITE)} {
            set site_width  [expr {double([$site getWidth]) / $dbu}]
            set site_height [expr {double([$site getHeight]) / $dbu}]
        }
    }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# (aspect * H - 2 m) (H - 2 m) = core area, solved for the die height H
set core_area [expr {$cell_area / $fill + $macro_area}]
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width  [expr {$aspect * $die_height}]

# The SRAM rows stand flush with the north and south core edges, and each
# row's top edge must lie 0.6 to 1.6 um above a multiple of 6.9 um (one
# global routing cell) from the die origin, where the macro's pins route.
# The core starts on a whole row, so the bottom margin and the number of
# rows are chosen together for that, and the core width then follows from
# the area. Of the choices the one nearest to the aspect ratio is taken.
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_height [expr {double([$master getWidth]) / $dbu}]
    }
}
proc above_routing_line {y} {
    set above [expr {fmod($y + 1e-6, 6.9)}]
    return [expr {$above >= 0.6 && $above <= 1.6}]
}

set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set first_row [expr {int(ceil($margin / $site_height))}]
set least_rows [expr {int(ceil(($die_height - 2.0 * $margin) / $site_height))}]
set best ""
for {set below $first_row} {$below < $first_row + 12} {incr below} {
    set bottom [expr {$below * $site_height}]
    if {![above_routing_line [expr {$bottom + $macro_height}]]} {
        continue
    }
    for {set rows [expr {$least_rows - 30}]} {$rows < $least_rows + 30} {incr rows} {
        set core_height [expr {$rows * $site_height}]
        if {![above_routing_line [expr {$bottom + $core_height}]]} {
            continue
        }
        set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
        set core_width [expr {$sites * $site_width}]
        set miss [expr {abs(($core_width + 2.0 * $margin_x) / ($bottom + $core_height + $margin) - $aspect)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $bottom $core_width $core_height]
        }
    }
}
if {$best eq ""} {
    error "outline: no row count puts both SRAM rows on the routing grid"
}
lassign $best miss margin_y core_width core_height
set die_width  [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$margin_y + $core_height + $margin}]

# The outline was frozen with the RTL: the base netlist of 85,303 cells and
# 1,326,886 um2 gave the figures below, and every later netlist is placed in
# the same outline. The derivation above still runs, so a changed netlist
# shows how far it has moved.
set frozen {2901.680 2056.320 10.120 21.760}
if {abs($core_width - [lindex $frozen 0]) > 0.001 || abs($core_height - [lindex $frozen 1]) > 0.001} {
    puts [format "outline: the netlist asks for a core of %.3f x %.3f um, the frozen outline is kept" \
        $core_width $core_height]
}
lassign $frozen core_width core_height margin_x margin_y
set die_width  [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$margin_y + $core_height + $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set fill_reached [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um, fill %.4f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $fill_reached]
