set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/stream_pins.tcl

# streams: inputs west, output east
set west [port_names {s_cur_* s_prior_*}]
set east [port_names {m_out_*}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# apb, clocks, resets and test north
set north [port_names {apb_* clk_core pclk rst_core_n presetn scan_en test_mode scan_in* scan_out*}]
set_io_pin_constraint -pin_names $north -region top:*

set edges [expr { [llength $west] + [llength $east] + [llength $north] }]
set ports [llength [port_names *]]
if { $edges != $ports } {
  error "pins: $ports ports, but $edges have an edge"
}

# streams on the horizontal layers in turn
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]

foreach {prefixes x} [list {s_cur s_prior} 0 {m_out} $die_width] {
  set layer_index 0
  foreach {name y} [stream_heights $prefixes] {
    set layer [lindex $::env(IO_PLACER_H) [expr { $layer_index % [llength $::env(IO_PLACER_H)] }]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr layer_index
  }
}

# core clock at the middle of the north edge, on the clock layers
place_pin -pin_name clk_core -layer M7 -location [list [expr { $die_width / 2 }] $die_height] -force_to_die_boundary
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
