# ===========================================================================
# trial_route.tcl  Route the turned SRAMs' pins and supplies alone
# ===========================================================================

# environment: TRIAL_NETLIST, TRIAL_FOLDER, VIEWS (run-time kit copies)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set folder $::env(TRIAL_FOLDER)
set ::env(PLACE_SITE) unithd
file mkdir $folder

# ---------------------------------------------------------------------------
# Design and floorplan, by the flow's own scripts
# ---------------------------------------------------------------------------

read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_verilog $::env(TRIAL_NETLIST)
link_design stromac

source flow/outline.tcl
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site unithd
source $platform/make_tracks.tcl
source flow/macros.tcl
source flow/pins.tcl
source flow/tapcell.tcl
source flow/pdn.tcl
pdngen

# ---------------------------------------------------------------------------
# Cells on the SRAM pins
# ---------------------------------------------------------------------------

# Only the SRAMs, the taps and the cells on the SRAMs' signal nets stay.
# Nets of over 64 pins (clock, reset) are not followed, but the clock net
# still reaches the SRAMs and the cells kept.
set block [ord::get_db_block]
set keep [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        dict set keep [$inst getName] 1
    }
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
            continue
        }
        foreach other [$net getITerms] {
            dict set keep [[$other getInst] getName] 1
        }
    }
}
set removed 0
foreach inst [$block getInsts] {
    if {![dict exists $keep [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "trial: kept [dict size $keep] instances, removed $removed"

# ---------------------------------------------------------------------------
# Placement and routing
# ---------------------------------------------------------------------------

# capture registers fixed beside their pins while the rest is placed
source flow/capture.tcl
global_placement -density 0.6
foreach register $captured {
    $register setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

set_routing_layers -signal met1-met4 -clock met3-met4
global_route -congestion_report_file $folder/congestion.rpt -verbose
detailed_route -output_drc $folder/drc.rpt -bottom_routing_layer met1 -top_routing_layer met4
check_power_grid -net VDD
check_power_grid -net VSS
write_def $folder/trial_route.def
