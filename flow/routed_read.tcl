# ===========================================================================
# routed_read.tcl  A routed database with its extracted parasitics
# ===========================================================================

# environment: ECO_INPUT (database), ECO_SDC, ECO_SPEF (folder of
# slow.spef and fast.spef extracted from the input). Reads both corners'
# libraries, the database and the constraints with the tree built.
set platform $::env(FLOW_HOME)/platforms/sky130hd
source flow/corner_libraries.tcl
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/slow.spef
read_spef -corner fast $::env(ECO_SPEF)/fast.spef
