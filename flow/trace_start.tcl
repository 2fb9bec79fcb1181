# The placement as setup repair on placement wires finds it, saved by
# flow/place_repair.tcl: the failing setup ends grouped by the units of their
# start and end, the registers of each unit by region, and the worst path of the largest
# groups in full with the place of each cell on it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_start.odb 2_floorplan.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macros [list $::env(KEY_MACRO) fakeram7_256x256]
source $::env(REPO_SCRIPTS)/path_units.tcl

set table [open $::env(TRACE_TABLE) w]
puts $table [format "wns %.1f ps, tns %.1f ps" [expr { [sta::worst_slack_cmd max] * 1e12 }] \
  [expr { [sta::total_negative_slack_cmd max] * 1e12 }]]

# groups of failing ends
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
set groups [dict create]
foreach end $ends {
  set group "[unit_of [get_property $end startpoint]] -> [unit_of [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if { ![dict exists $groups $group] } {
    dict set groups $group [list 0 $slack $end]
  }
  lassign [dict get $groups $group] count worst worst_end
  incr count
  if { $slack < $worst } {
    set worst $slack
    set worst_end $end
  }
  dict set groups $group [list $count $worst $worst_end]
}
puts $table "failing ends: [llength $ends]"

set rows {}
dict for {group entry} $groups {
  lassign $entry count worst end
  lassign [path_shape $end] depth span
  lappend rows [list $count $worst $depth $span $group $end]
}
set rows [lsort -integer -decreasing -index 0 $rows]
puts $table [format "%6s %9s %6s %8s  %s" ends "worst ps" cells "span um" "start unit -> end unit"]
foreach row $rows {
  lassign $row count worst depth span group
  puts $table [format "%6d %9.1f %6d %8.1f  %s" $count $worst $depth $span $group]
}

# registers of each unit by region: the west and east columns, the key
# block, and the strips and channels of the two feature pairs
set key_low ""
set key_high ""
set band_low ""
set band_high ""
set pair_b ""
set east ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master ni $macros } {
    continue
  }
  set box [$inst getBBox]
  if { $band_low eq "" || [$box yMin] < $band_low } {
    set band_low [$box yMin]
  }
  if { $band_high eq "" || [$box yMax] > $band_high } {
    set band_high [$box yMax]
  }
  if { $master eq $::env(KEY_MACRO) } {
    if { $key_low eq "" || [$box xMin] < $key_low } {
      set key_low [$box xMin]
    }
    if { $key_high eq "" || [$box xMax] > $key_high } {
      set key_high [$box xMax]
    }
  } else {
    if { [string match {g_bank*2*.u_feat_bank*} [$inst getName]] } {
      set pair_b [$box xMin]
    }
    if { $east eq "" || [$box xMax] > $east } {
      set east [$box xMax]
    }
  }
}
proc region_of { x y } {
  if { $x < $::key_low } {
    return "west column"
  }
  if { $x >= $::east } {
    return "east column"
  }
  set pair [expr { $x < $::pair_b ? "A" : "B" }]
  if { $y >= $::band_high } {
    return "north strip, $pair"
  }
  if { $y < $::band_low } {
    return "south strip, $pair"
  }
  if { $x < $::key_high } {
    return "key block"
  }
  return "channels of pair $pair"
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![string match {*$_*} $name] } {
    continue
  }
  set parts [split $name .]
  set unit [lindex $parts 0]
  if { [string match g_bank* $unit] } {
    set unit "g_bank\[*\].[lindex $parts 1]"
  } elseif { ![string match u_* $unit] } {
    set unit top
  }
  lassign [$inst getLocation] x y
  set region [region_of $x $y]
  set count 0
  if { [dict exists $counts $region $unit] } {
    set count [dict get $counts $region $unit]
  }
  dict set counts $region $unit [incr count]
}
puts $table ""
puts $table "registers by region, with the units that hold more than 20 of them there"
foreach region [lsort [dict keys $counts]] {
  set held [dict get $counts $region]
  set total [tcl::mathop::+ {*}[dict values $held]]
  set listed {}
  foreach pair [lsort -integer -decreasing -index 1 [lmap {unit count} $held { list $unit $count }]] {
    lassign $pair unit count
    if { $count > 20 } {
      lappend listed "$unit $count"
    }
  }
  puts $table [format "%-20s %5d  %s" $region $total [join $listed ", "]]
}
# how far the key banks' first read loads and write data drivers stand from their pins
puts $table ""
puts $table "key bank pins: read loads and write data drivers, mean and largest distance"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(KEY_MACRO) } {
    continue
  }
  set distances [dict create read {} write {}]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin [[$term getMTerm] getName]
    lassign [$term getAvgXY] found pin_x pin_y
    foreach other [$net getITerms] {
      if { [$other getInst] eq $inst } {
        continue
      }
      if { [string match rd_out* $pin] } {
        set side read
      } elseif { [string match wd_in* $pin] && [$other isOutputSignal] } {
        set side write
      } else {
        continue
      }
      lassign [[$other getInst] getLocation] x y
      dict lappend distances $side [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($units) }]
    }
  }
  set line [format "%-32s" [$inst getName]]
  foreach side {read write} {
    set values [lsort -real [dict get $distances $side]]
    set mean [expr { [llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0 }]
    append line [format "  %s %4d at %5.1f um, largest %5.1f um" $side [llength $values] $mean [lindex $values end]]
  }
  puts $table $line
}

close $table

# worst path of the largest groups, with each cell's place and each net's span
proc net_span { net } {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
  }
  if { [llength $xs] < 2 } {
    return 0.0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::units) }
}

set paths [open $::env(TRACE_PATHS) w]
set shown 0
foreach row $rows {
  lassign $row count worst depth span group end
  if { [incr shown] > $::env(TRACE_GROUPS) } {
    break
  }
  puts $paths "group $group: $count ends, worst [format %.1f $worst] ps"
  puts $paths [format "  %-60s %-26s %8s %8s %6s %8s" pin cell "x um" "y um" fanout "net um"]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [format %.1f [get_property $point arrival]]
    if { [llength [get_ports -quiet $name]] } {
      puts $paths [format "  %-60s %-26s %8s %8s %6s %8s  at %s" $name port "" "" "" "" $arrival]
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    set fanout ""
    set length ""
    if { [get_property $pin direction] eq "output" } {
      set net [[$block findITerm $name] getNet]
      set fanout [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
      set length [format %.1f [net_span $net]]
    }
    puts $paths [format "  %-60s %-26s %8.2f %8.2f %6s %8s  at %s" $name [get_property $cell ref_name] \
      [expr { $x / double($units) }] [expr { $y / double($units) }] $fanout $length $arrival]
  }
  puts $paths ""
}
close $paths
puts "trace: [llength $ends] failing ends in [llength $rows] groups"
