# usage: CLOCK_DEF=routed.def CLOCK_REPORT=clock_layers.rpt [CLOCK_PORTS="clk_core pclk"] openroad -exit scripts/clock_layers.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_lef $platform/lef/$key_macro.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(CLOCK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set clock_ports [expr { [info exists ::env(CLOCK_PORTS)] ? $::env(CLOCK_PORTS) : "clk_core pclk" }]

# pin access: a via, or a wire piece below M6 with both ends, within this distance of a pin of the net
set access_um 1.0
set access [expr { round($access_um * $dbu) }]
set lowest_trunk_level [[$tech findLayer M6] getRoutingLevel]
set faults 0

proc fault { text } {
  incr ::faults
  puts "FAIL $text"
}

proc um { value } {
  expr { double($value) / $::dbu }
}

proc passes { inst } {
  regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_clock_gate { inst } {
  string match ICG* [[$inst getMaster] getName]
}

# clock nets from each port: a net that reaches a register, macro or clock gate is a leaf net,
# one that drives only buffers and inverters is trunk
set kind_of [dict create]
set clock_of [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    fault "clock port $port has no net"
    continue
  }
  set queue [list [$bterm getNet]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $kind_of $net] } {
      continue
    }
    set kind trunk
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set gate [expr { [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" }]
      if { [passes $inst] || $gate } {
        if { $gate } {
          set kind leaf
        }
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } else {
        set kind leaf
      }
    }
    dict set kind_of $net $kind
    dict set clock_of $net $port
  }
}

proc pin_boxes { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc near_pin { boxes x y } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set dx [expr { max($x0 - $x, 0, $x - $x1) }]
    set dy [expr { max($y0 - $y, 0, $y - $y1) }]
    if { hypot($dx, $dy) <= $::access } {
      return 1
    }
  }
  return 0
}

# wire pieces of a net: {layer length x0 y0 x1 y1}, vias as {via-bottom-layer 0 x y x y}
proc pieces { wire } {
  set result {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while { 1 } {
    set op [$decoder next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
         $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE } {
      set previous ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [$decoder getPoint] x y
      if { $previous ne "" } {
        lassign $previous px py
        set length [expr { abs($x - $px) + abs($y - $py) }]
        lappend result [list [[$decoder getLayer] getName] $length $px $py $x $y]
      }
      set previous [list $x $y]
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      lassign $previous x y
      lappend result [list via:[[$via getBottomLayer] getName] 0 $x $y $x $y]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      lassign [$decoder getRect] x0 y0 x1 y1
      lassign $previous x y
      lappend result [list [[$decoder getLayer] getName] 0 [expr { $x + $x0 }] [expr { $y + $y0 }] \
        [expr { $x + $x1 }] [expr { $y + $y1 }]]
    }
  }
  return $result
}

# lengths by clock, kind and layer; trunk wiring below M6 split into pin access and the rest
set totals [dict create]
set nets_of [dict create]
set report [open $::env(CLOCK_REPORT) w]
puts $report [format "%-10s %-5s %-40s %s" clock kind net "length by layer (um)"]
foreach net [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [dict keys $kind_of]] {
  set kind [dict get $kind_of $net]
  set clock [dict get $clock_of $net]
  dict incr nets_of "$clock $kind"
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    puts $report [format "%-10s %-5s %-40s %s" $clock $kind [$net getName] unrouted]
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      fault "$kind net [$net getName] of $clock has no routing"
    }
    continue
  }
  set boxes [pin_boxes $net]
  set lengths [dict create]
  set stray {}
  foreach piece [pieces $wire] {
    lassign $piece layer length x0 y0 x1 y1
    set name [lindex [split $layer :] end]
    set level [[$tech findLayer $name] getRoutingLevel]
    if { ![string match via:* $layer] } {
      dict set totals "$clock $kind $layer" \
        [expr { [dict exists $totals "$clock $kind $layer"] ? [dict get $totals "$clock $kind $layer"] + $length : $length }]
      dict incr lengths $layer $length
    }
    if { $kind eq "trunk" && $level < $lowest_trunk_level } {
      if { [near_pin $boxes $x0 $y0] && [near_pin $boxes $x1 $y1] } {
        if { ![string match via:* $layer] } {
          dict set totals "$clock access $layer" \
            [expr { [dict exists $totals "$clock access $layer"] ? [dict get $totals "$clock access $layer"] + $length : $length }]
        }
      } else {
        lappend stray [list $length $layer $x0 $y0]
        if { ![string match via:* $layer] } {
          dict set totals "$clock away $layer" \
            [expr { [dict exists $totals "$clock away $layer"] ? [dict get $totals "$clock away $layer"] + $length : $length }]
        }
      }
    }
  }
  set columns [lmap layer [lsort [dict keys $lengths]] { format "%s %.3f" $layer [um [dict get $lengths $layer]] }]
  puts $report [format "%-10s %-5s %-40s %s" $clock $kind [$net getName] [join $columns {, }]]
  if { [llength $stray] > 0 } {
    set away [dict create]
    set vias 0
    foreach piece $stray {
      lassign $piece length layer
      if { [string match via:* $layer] } {
        incr vias
      } else {
        dict incr away $layer $length
      }
    }
    set by_layer [lmap layer [lsort [dict keys $away]] { format "%s %.3f um" $layer [um [dict get $away $layer]] }]
    lassign [lindex [lsort -integer -decreasing -index 0 $stray] 0] length layer x y
    fault [format "trunk net %s of %s has wiring below M6 away from its pins: %s, %s; longest %.3f um of %s at (%.3f %.3f)" \
      [$net getName] $clock [join $by_layer {, }] [expr { $vias == 1 ? "1 via" : "$vias vias" }] \
      [um $length] $layer [um $x] [um $y]]
  }
}
close $report

# summary
set layers {}
foreach key [dict keys $totals] {
  lappend layers [lindex $key 2]
}
set layers [lsort -unique $layers]
puts [format "%-10s %-6s %6s  %s" clock kind nets [join [lmap layer $layers { format "%9s" $layer }] ""]]
foreach clock $clock_ports {
  foreach kind {trunk access away leaf} {
    set row {}
    foreach layer $layers {
      set key "$clock $kind $layer"
      lappend row [format "%9.2f" [expr { [dict exists $totals $key] ? [um [dict get $totals $key]] : 0.0 }]]
    }
    set count [expr { $kind in {access away} ? "" : [expr { [dict exists $nets_of "$clock $kind"] ? [dict get $nets_of "$clock $kind"] : 0 }] }]
    puts [format "%-10s %-6s %6s  %s" $clock $kind $count [join $row ""]]
  }
}
puts "access and away: trunk wiring below M6 within $access_um um of a pin and farther, both part of the trunk row"
if { [dict size $kind_of] == 0 } {
  fault "no clock nets found"
}
puts "$faults clock wiring faults"
exit [expr { $faults > 0 }]
