# ===========================================================================
# routed_read.tcl  A routed database with its extracted parasitics
# ===========================================================================

# environment: ECO_INPUT (database), ECO_SDC, ECO_SPEF (folder of
# slow.spef and fast.spef extracted from the input). Reads both corners'
# libraries, the database and the constraints with the tree built.
set platform $::env(FLOW_HOME)/platforms/sky130hd
source flow/corner_libraries.tcl
read_db $::env(ECO_INPUT)
# The parasitics come in before the constraints: the port budgets count
# from the register whose clock arrival lies nearest the tree's mean, which
# the constraints choose when they are read. Read before the parasitics,
# they chose it by arrivals without wires, and the repair rounds of run
# clock-port-lift-q passed an input path that sign-off, which chose by the
# extracted arrivals, found 0.019 ns short.
source $platform/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF)/slow.spef
read_spef -corner fast $::env(ECO_SPEF)/fast.spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
