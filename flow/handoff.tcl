# ===========================================================================
# handoff.tcl  Abstract, constraints and pin order of the block
# ===========================================================================

# environment: HANDOFF_DB, HANDOFF_SDC (mode constraints), HANDOFF_FOLDER
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set folder $::env(HANDOFF_FOLDER)

read_liberty $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_db $::env(HANDOFF_DB)

write_abstract_lef -bloat_occupied_layers $folder/stromac.lef

# The budgets are written against the register that the tree makes the
# mean, so the written file needs no helper to be read.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $folder/stromac.sdc

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set pins [open $folder/stromac.pins w]
puts $pins "# written by flow/handoff.tcl: port, die edge, layer, pin centre x and y in um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    # The supplies are the grid's straps over the whole block, as the LEF
    # gives them, and are listed by layer alone.
    if {[$bterm getSigType] in {POWER GROUND}} {
        set layers [dict create]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
        dict for {layer count} $layers {
            puts $pins [format "%-18s %-5s %-4s %d shapes" [$bterm getName] grid $layer $count]
        }
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                error "handoff: [$bterm getName] lies off the die edge"
            }
            puts $pins [format "%-18s %-5s %-4s %10.3f %10.3f" [$bterm getName] $edge \
                [[$box getTechLayer] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
close $pins
