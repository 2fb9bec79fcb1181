source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source [grade_file]

# clock nets above the leaf buffers kept to the clock layers by the router's
# own per-net range; set_routing_layers -clock counts a net that reaches only
# clock gates as a leaf, and leaves the others free to drop where M6 is full
set names [lmap net [trunk_nets] { $net getName }]
set_net_routing -layers [clock_layer_range $grade(clock_layers)] [get_nets $names]
puts "clock layers: [llength $names] nets above the leaf buffers kept to [clock_layer_range $grade(clock_layers)]"
