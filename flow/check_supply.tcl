source $::env(FLOW_SCRIPTS)/util.tcl

# every supply pin on a net of its kind, and each supply net one connected grid
set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] ne $kind } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach fault [lrange $faults 0 19] {
  puts "supply check: $fault"
}
if { [llength $faults] > 0 } {
  error "supply check: [llength $faults] supply pins not on their supply"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# cell rails with a via up at least every RAIL_VIA_REACH
# A rail that the straps miss is still joined through the cells' M1, so the
# grid check above passes it; its cells then draw their current along the rail.
set rail_layer [[ord::get_db_tech] findLayer M2]
set reach [dbu $::env(RAIL_VIA_REACH)]
set stranded {}
set rail_count 0
foreach name {VDD VSS} {
  set rails {}
  set vias_at [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getTechVia]
        if { $via eq "NULL" } {
          set via [$box getBlockVia]
        }
        if { [$via getBottomLayer] eq $rail_layer } {
          dict lappend vias_at [expr { ([$box yMin] + [$box yMax]) / 2 }] [expr { ([$box xMin] + [$box xMax]) / 2 }]
        }
      } elseif { [$box getTechLayer] eq $rail_layer && [$box getDX] > [$box getDY] } {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  incr rail_count [llength $rails]
  foreach rail $rails {
    lassign $rail x0 y0 x1 y1
    set xs {}
    dict for {y list} $vias_at {
      if { $y < $y0 || $y > $y1 } {
        continue
      }
      foreach x $list {
        if { $x >= $x0 && $x <= $x1 } {
          lappend xs $x
        }
      }
    }
    set last $x0
    foreach x [concat [lsort -integer $xs] $x1] {
      if { $x - $last > $reach } {
        lappend stranded [format "%s rail at y %.3f has %.2f um without a via up from x %.3f" \
          $name [microns $y0] [microns [expr { $x - $last }]] [microns $last]]
      }
      set last $x
    }
  }
}
if { $rail_count == 0 } {
  error "supply check: no M2 rails found on VDD or VSS"
}
foreach fault [lrange $stranded 0 19] {
  puts "supply check: $fault"
}
if { [llength $stranded] > 0 } {
  error "supply check: [llength $stranded] stretches of cell rail without a via up within $::env(RAIL_VIA_REACH) um"
}
puts "supply check: every supply pin connected, VDD and VSS grids whole, $rail_count rails with vias up"
