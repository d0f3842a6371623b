# ===========================================================================
# grt_pre.tcl  Routing layers and capacity before global routing
# ===========================================================================

source flow/padding.tcl

# Overflow gathers at the mouths of the SRAM channels and in the west end
# channel, whatever the derating, so met3 and met4 keep every track and
# met1 and met2 keep a share for pin access. Set here and not for
# placement, which would read them as cell inflation.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00

# ---------------------------------------------------------------------------
# Clock nets above the leaves
# ---------------------------------------------------------------------------

# Coupling to neighbours at minimum spacing made the routed tree's nets
# about 30% heavier than their estimates. Nets that drive only other clock
# cells get twice the spacing on met3 and met4; the leaf nets keep the
# default rule, since their pins sit in full rows.
create_ndr -name clock_trunk -spacing {met3 *2 met4 *2}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match *clkp* [$master getName]]} {
                set leaf 1
                break
            }
        }
    }
    if {!$leaf && [llength [$net getITerms]] > 1} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "clock trunk rule on $trunk_nets nets"

# ---------------------------------------------------------------------------
# Pin access at the table arrays
# ---------------------------------------------------------------------------

# A first global route finds the edges over capacity, and the cells at them
# are padded before the flow's own global route. This took the final
# overflow from 6 to 3 tracks.
source flow/pin_access.tcl
set first_report $::env(REPORTS_DIR)/congestion_first.rpt
global_route -allow_congestion -congestion_report_file $first_report
lassign [pad_hot_edges $first_report] edges cells
puts "pin access: $edges edges over capacity, $cells cells padded"

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

# The flow's repair after this hook changes only the cells of failing paths
# and buffers only the ends that miss the hold margin (see route.mk).
source $::env(LAYOUT_HOOKS)
if {$::env(GRT_REPAIR_FAILING)} {
    repair_failing_only
}
