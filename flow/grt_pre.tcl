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
