source $::env(FLOW_HOOKS)/padding.tcl

# routing resources kept back for the detailed router
# The read data of the banks cross the centre band upright on met2, where a larger reserve left a
# few gcell edges a track short. The placer must not see these values, or it inflates the cells, so
# they are set only here.
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.05
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.05
