# ===========================================================================
# place_post.tcl  Table array and capture registers after placement
# ===========================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Table entries over their boxes
# ---------------------------------------------------------------------------

# Cells of an entry are scattered over its box by a fixed pseudo-random
# sequence, so that runs repeat, and placement goes on from there.
if {$::env(TABLE_ARRAY)} {
    set seed 1
    set seeded 0
    dict for {name entry} $::table_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        lassign [dict get $::table_boxes $entry] left bottom width height
        set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
        set x [expr {$left + $seed % $width}]
        set seed [expr {($seed * 1103515245 + 12345) % 2147483648}]
        set y [expr {$bottom + $seed % $height}]
        $inst setLocation $x $y
        incr seeded
    }
    puts "table: $seeded cells set down over their entry boxes"
    global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
}

# ---------------------------------------------------------------------------
# Capture registers
# ---------------------------------------------------------------------------

# The capture registers stay fixed beside their SRAM pins through global
# placement, and are legalized with the other cells afterwards.
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match {*read_capture*} [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

source flow/scan_stitch.tcl
