# ===========================================================================
# extract.tcl  Parasitics of a routed database for each corner
# ===========================================================================

# environment: EXTRACT_DB, EXTRACT_FOLDER
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
file mkdir $::env(EXTRACT_FOLDER)
read_db $::env(EXTRACT_DB)

# maximum RC for the slow corner, minimum for the fast one
foreach {corner extreme} {slow max fast min} {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $::env(EXTRACT_FOLDER)/$corner.spef
}
