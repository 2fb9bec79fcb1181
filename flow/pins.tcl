set block [ord::get_db_block]

proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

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

# core clock at the middle of the north edge, on the clock layers
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
set top [expr { [$die yMax] / double([$block getDbUnitsPerMicron]) }]
place_pin -pin_name clk_core -layer M7 -location [list $middle $top] -force_to_die_boundary
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
