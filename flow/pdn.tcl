# ===========================================================================
# pdn.tcl  Core grid and the straps over the SRAM rails
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Macro rows and middle band, from the placed SRAMs
# ---------------------------------------------------------------------------

set row_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend row_bottoms [expr {double([[$inst getBBox] yMin]) / $dbu}]
        set macro_height [expr {double([[$inst getBBox] dy]) / $dbu}]
    }
}
lassign [lsort -unique -real $row_bottoms] south_bottom north_bottom
set band_y0 [expr {$south_bottom + $macro_height}]
set band_y1 $north_bottom

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# met1 rails on the rows and met4 straps over the whole core. The met5
# straps at the usual pitch cover the middle band only, because over the
# macro rows they would crowd the straps that feed the SRAM rails.
set met5_pitch 27.20
set band_straps [expr {int(($band_y1 - $band_y0) / $met5_pitch)}]
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -pitch $met5_pitch \
    -offset [expr {$band_y0 - $core_y0 + $met5_pitch / 2.0}] -number_of_straps $band_straps

# Turned by 90 degrees, each SRAM has two pairs of met4 rails (vssd1 outer,
# vccd1 inner) running east to west along its north and south edges, at the
# same offsets in both orientations. One met5 strap lies on each rail and
# runs the width of the core, so that it also meets the met4 straps in the
# channels.
set rail_pitch 4000.0
foreach bottom [list $south_bottom $north_bottom] {
    add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -spacing 1.80 -pitch $rail_pitch \
        -offset [expr {$bottom + 2.23 - $core_y0}] -starts_with GROUND -number_of_straps 1
    add_pdn_stripe -grid core_grid -layer met5 -width 1.60 -spacing 1.80 -pitch $rail_pitch \
        -offset [expr {$bottom + 677.47 - $core_y0}] -starts_with POWER -number_of_straps 1
}
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

# vias from the straps above down to each SRAM's met4 rails
define_pdn_grid -name sram_grid -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
    -orient {MXR90 R270} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}
