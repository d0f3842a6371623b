# ===========================================================================
# extract.tcl  Parasitics of a routed database for each corner
# ===========================================================================

# environment: EXTRACT_DB, EXTRACT_FOLDER, optional EXTRACT_CORNERS
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
file mkdir $::env(EXTRACT_FOLDER)
read_db $::env(EXTRACT_DB)

# Maximum RC for the slow corner, nominal for the typical one and minimum
# for the fast one. The corners are slow and fast unless EXTRACT_CORNERS
# names them; the hand-off views add the typical one.
set corners {slow fast}
if {[info exists ::env(EXTRACT_CORNERS)]} {
    set corners $::env(EXTRACT_CORNERS)
}
foreach corner $corners {
    set extreme [dict get {slow max typical nom fast min} $corner]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $::env(EXTRACT_FOLDER)/$corner.spef
}
