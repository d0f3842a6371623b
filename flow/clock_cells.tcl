# ===========================================================================
# clock_cells.tcl  Delay cells taken out of a clock net again
# ===========================================================================

# Takes a delay cell out again and joins its loads back to its input net.
proc remove_delay {block name} {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
