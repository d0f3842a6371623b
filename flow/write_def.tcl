# ===========================================================================
# write_def.tcl  DEF and netlist of a flow database
# ===========================================================================

# environment: PLACED_ODB, PLACED_DEF, PLACED_NETLIST
read_db $::env(PLACED_ODB)
write_def $::env(PLACED_DEF)
write_verilog $::env(PLACED_NETLIST)
