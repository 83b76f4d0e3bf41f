# ROUTING RESOURCES
# Lower layers keep part of their tracks for pin access next to the SRAMs, whose channels carry
# hundreds of pins each. Set here rather than at the floorplan, where the placer would read them
# and inflate the cells.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

source [file join [file dirname [info script]] tie_padding.tcl]
