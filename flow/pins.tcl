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

# A frozen footprint restores every signal pin from its table, in place of
# the placer's choice of the north pins, so that another netlist keeps the
# same pins and pin order. The pins are fixed, and the placer takes none.
if { [info exists ::env(PIN_TABLE)] && $::env(PIN_TABLE) ne "" } {
  set tech [ord::get_db_tech]
  set channel [open $::env(PIN_TABLE) r]
  set restored 0
  foreach line [split [read $channel] \n] {
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    lassign $line name layer_name x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    set layer [$tech findLayer $layer_name]
    if { $bterm eq "NULL" || $layer eq "NULL" } {
      error "pins: $name on $layer_name of $::env(PIN_TABLE) is not in the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr restored
  }
  close $channel
  if { $restored != $ports } {
    error "pins: $restored pins in $::env(PIN_TABLE), but the design has $ports"
  }
  puts "pins: $restored restored from $::env(PIN_TABLE)"
}
