source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

# clock wiring by layer, for the nets above the leaf buffers and for the leaves
# Wire below the clock layers on a net above the leaves counts as pin access
# when it lies wholly within the access reach of one of the net's pins.
proc report_clock_layers { path clock_layers reach } {
  set block [ord::get_db_block]
  set reach [dbu $reach]
  set layers {}
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      lappend layers [$layer getName]
    }
  }
  foreach kind {trunk leaf access} {
    foreach layer $layers {
      set length($kind,$layer) 0
    }
  }
  set trunk_nets 0
  set leaf_nets 0
  set faults {}

  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } {
      continue
    }
    set leaf [is_leaf_net $net]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getBBox]
    }
    if { $leaf } {
      incr leaf_nets
    } else {
      incr trunk_nets
    }

    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set shape [odb::dbShape]
    while { [$shapes next $shape] } {
      if { [$shape isVia] } {
        continue
      }
      set layer [$shape getTechLayer]
      if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
        continue
      }
      set name [$layer getName]
      set size [expr { max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) }]
      if { $leaf } {
        incr length(leaf,$name) $size
        continue
      }
      if { $name in $clock_layers } {
        incr length(trunk,$name) $size
        continue
      }
      set nearest ""
      foreach box $pins {
        set dx [expr { max([$box xMin] - [$shape xMin], [$shape xMax] - [$box xMax], 0) }]
        set dy [expr { max([$box yMin] - [$shape yMin], [$shape yMax] - [$box yMax], 0) }]
        if { $nearest eq "" || max($dx, $dy) < $nearest } {
          set nearest [expr { max($dx, $dy) }]
        }
      }
      if { $nearest ne "" && $nearest <= $reach } {
        incr length(access,$name) $size
      } else {
        incr length(trunk,$name) $size
        lappend faults [format "%s on %s at %.3f %.3f, %.3f um long, %.3f um from a pin" [$net getName] $name \
          [microns [$shape xMin]] [microns [$shape yMin]] [microns $size] [microns $nearest]]
      }
    }
  }

  set channel [open $path w]
  puts $channel "clock wiring by layer, um"
  puts $channel "$trunk_nets nets above the leaf buffers, $leaf_nets leaf nets"
  puts $channel "pin access: within [microns $reach] um of a pin of the net"
  puts $channel ""
  puts $channel [format "%-6s %14s %14s %14s" layer "above leaves" "pin access" "leaf nets"]
  foreach layer $layers {
    puts $channel [format "%-6s %14.1f %14.1f %14.1f" $layer [microns $length(trunk,$layer)] \
      [microns $length(access,$layer)] [microns $length(leaf,$layer)]]
  }
  puts $channel ""
  puts $channel "[llength $faults] wires above the leaf buffers below [lindex $clock_layers 0] beyond pin access"
  foreach fault $faults {
    puts $channel $fault
  }
  close $channel
  puts "clock layers: [llength $faults] wires above the leaf buffers below [lindex $clock_layers 0] beyond pin access, report in $path"
  return [llength $faults]
}
