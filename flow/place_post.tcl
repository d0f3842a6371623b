# ===========================================================================
# place_post.tcl  Table registers freed after global placement
# ===========================================================================

# The table's registers were fixed on their array sites through global
# placement. They are freed for resizing and legalization, which moves them
# only where repair crowds them. The capture registers stay fixed.
if {$::env(TABLE_ARRAY)} {
    foreach inst $::table_registers {
        $inst setPlacementStatus PLACED
    }
    puts "table: [llength $::table_registers] registers freed"
}

source flow/scan_stitch.tcl
