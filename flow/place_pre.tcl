# ===========================================================================
# place_pre.tcl  Capture registers and table array before placement
# ===========================================================================

if {$::env(TABLE_ARRAY)} {
    source flow/table.tcl
}
source flow/capture.tcl
