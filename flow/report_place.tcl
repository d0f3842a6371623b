# ===========================================================================
# report_place.tcl  Timing, congestion and density after placement
# ===========================================================================

# environment: RESULTS (flow results), REPORTS (output folder)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
set reports $::env(REPORTS)

define_corners slow fast
read_liberty -corner slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $sram
read_liberty -corner fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $sram
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(RESULTS)/3_place.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

report_checks -corner slow -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 3 > $reports/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > $reports/hold_fast.rpt
puts "setup slow: wns [format %.3f [sta::worst_slack_cmd max]] tns [format %.3f [sta::total_negative_slack_cmd max]]"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

# worst setup slack into the register groups that the plan budgets
foreach {group pattern} {
    lane_delta      *u_slice*.delta_q*
    parity_count    *g_parity*.count*
    parity_address  *u_sram_p*.write_addr_q*
} {
    set registers [get_cells -quiet -hierarchical $pattern]
    set worst ""
    set endpoint none
    foreach pin [get_pins -quiet -of_objects $registers -filter "direction==input && is_clock==0"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set endpoint [get_full_name $pin]
        }
    }
    if {$worst ne ""} {
        set worst [format %.3f $worst]
    } else {
        set worst none
    }
    puts [format "endpoints %-15s %4d registers  worst setup %s ns  at %s" \
        $group [llength $registers] $worst $endpoint]
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

set_global_routing_layer_adjustment met1-met4 0.2
set_routing_layers -signal met1-met4 -clock met3-met4
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
write_def $reports/global_route.def
