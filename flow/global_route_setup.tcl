source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source [grade_file]

set ::env(SLEW_MARGIN) $::env(TREE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(TREE_CAP_MARGIN)

# signals on the routing layers of the flow, clock nets above the leaf
# buffers on the grade's clock layers alone
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [clock_layer_range $grade(clock_layers)]

# capacity kept back for the detailed router: most on the pin access layers,
# least on the wide upper layers, where the crossings of the south strip and
# the read data edges of the feature banks find their room
foreach {layers adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# a per-net layer range for the clock nets above the leaf buffers, where the
# tools give one
if { [info exists ::env(CLOCK_TRUNK_LAYERS_TCL)] } {
  source $::env(CLOCK_TRUNK_LAYERS_TCL)
}

# each corner under its own role's derates, before the repairs on global routes
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
time_corners_apart
source $::env(FLOW_SCRIPTS)/hold_repair.tcl
