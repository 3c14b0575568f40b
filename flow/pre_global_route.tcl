source $::env(FLOW_HOOKS)/padding.tcl

# routing resources kept back for the detailed router
# The read data of the banks cross the centre band upright on met2, where a larger reserve left a
# few gcell edges a track short. The placer must not see these values, or it inflates the cells, so
# they are set only here.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05

# the handoff input's own hold margin for the repair after global routing, set back after it
# The ECO reads this file for the adjustments alone and keeps its own margin.
if {[info exists ::env(PORT_HOLD_MARGIN)]} {
    source $::env(FLOW_HOOKS)/common.tcl
    handoff_hold_relief 1
}
