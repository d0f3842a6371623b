# ===========================================================================
# write_def.tcl  DEF of a flow database
# ===========================================================================

# environment: PLACED_ODB, PLACED_DEF
read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
