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

# streams spread over their edges in bit order from south to north, the two inputs
# interleaved bit by bit since both feed the same entry, handshakes in the middle
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr { double([$die xMax]) / $dbu }]
set die_height [expr { double([$die yMax]) / $dbu }]
set edge_margin 2.0

proc spread { names x height margin } {
  set pitch [expr { ($height - 2 * $margin) / [llength $names] }]
  set y [expr { $margin + $pitch / 2 }]
  set layer_index 0
  foreach name $names {
    set layer [lindex $::env(IO_PLACER_H) [expr { $layer_index % [llength $::env(IO_PLACER_H)] }]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr { $y + $pitch }]
    incr layer_index
  }
}

proc stream_order { prefixes } {
  set low {}
  set high {}
  for { set bit 0 } { $bit < 288 } { incr bit } {
    foreach prefix $prefixes {
      lappend [expr { $bit < 144 ? "low" : "high" }] "${prefix}_tdata\[$bit\]"
    }
  }
  set handshake {}
  foreach prefix $prefixes {
    lappend handshake {*}[port_names [list ${prefix}_tvalid ${prefix}_tready ${prefix}_tlast ${prefix}_tuser]]
  }
  concat $low $handshake $high
}

spread [stream_order {s_cur s_prior}] 0 $die_height $edge_margin
spread [stream_order {m_out}] $die_width $die_height $edge_margin

# core clock at the middle of the north edge, on the clock layers
place_pin -pin_name clk_core -layer M7 -location [list [expr { $die_width / 2 }] $die_height] -force_to_die_boundary
puts "pins: [llength $west] west, [llength $east] east, [llength $north] north"
