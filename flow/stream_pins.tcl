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

# streams in bit order from south to north, the two inputs interleaved bit by
# bit since both feed the same entry, handshakes in the middle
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

# pin name and height in um, spread evenly over the die edge 2 um clear of
# each corner
proc stream_heights { prefixes } {
  set block [ord::get_db_block]
  set height [expr { double([[$block getDieArea] yMax]) / [$block getDbUnitsPerMicron] }]
  set margin 2.0
  set names [stream_order $prefixes]
  set pitch [expr { ($height - 2 * $margin) / [llength $names] }]
  set y [expr { $margin + $pitch / 2 }]
  set heights {}
  foreach name $names {
    lappend heights $name $y
    set y [expr { $y + $pitch }]
  }
  return $heights
}
