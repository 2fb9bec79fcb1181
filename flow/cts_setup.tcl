source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source [grade_file]

# repairs from here on keep a margin under the transition and load limits for
# the wires to come; placement keeps its own settings
set ::env(SLEW_MARGIN) $::env(TREE_SLEW_MARGIN)
set ::env(CAP_MARGIN) $::env(TREE_CAP_MARGIN)

source $::env(FLOW_SCRIPTS)/scan_enable.tcl

# clock wire estimates
# The platform prices clock wire at about 51 ohm/um, and the leaves run on the
# lower layers near M5 (19 ohm/um); the trunks are priced by their own layers.
set_wire_rc -clock -layer M5

# the tree is built to a tighter clock transition than the grade's, so that
# global and detailed routes stay within it; the constraints read after the
# tree set the grade's limit again
set_max_transition -clock_path [expr { $grade(clock_transition_ps) * $::env(CTS_TRANSITION_SHARE) }] [all_clocks]

# clock nets above the leaf buffers only on the grade's clock layers
set_routing_layers -clock [clock_layer_range $grade(clock_layers)]

set block [ord::get_db_block]

# root buffers under the clock pins
# The pins sit on the north edge, far from the middle of their registers. A
# buffer in the row under each pin drives the trunk, so that the wire from the
# pin to the tree's first level does not ride on the driver outside the block.
foreach port $::env(CLOCK_ROOT_PORTS) {
  set buffer [buffer_port [[$block findBTerm $port] getNet] $::env(CLOCK_ROOT_BUFFER)]
  puts "clock tree: [$buffer getName] ([[$buffer getMaster] getName]) under the $port pin"
}
detailed_placement
check_placement

# repairs leave the root buffers where they stand
foreach port $::env(CLOCK_ROOT_PORTS) {
  set buffer [$block findInst ${port}_port_buffer]
  $buffer setPlacementStatus FIRM
  set_dont_touch [get_cells [$buffer getName]]
}

# bank clock gates off the net
# The tree builder would put the eight banks on a tree of their own, clocked
# well before the registers. Each bank's clock pin is driven by a gate of its
# own, whose clock input joins the register tree after it is built.
set ::held_clock_gates {}
foreach entry [bank_clock_gates "clock tree"] {
  lassign $entry macro gate
  set clock [pin_of $gate CLK]
  if { [$clock getNet] eq "NULL" || [source_port [$clock getNet]] eq "" } {
    error "clock tree: clock gate [$gate getName] of macro [$macro getName] has no clock from a clock port"
  }
  lappend ::held_clock_gates [list $macro $gate [[$clock getNet] getName]]
  $clock disconnect
}
puts "clock tree: [llength $::held_clock_gates] bank clock gates held off the tree"
