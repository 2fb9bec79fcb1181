# usage: SPARE_DEF=final.def SPARE_PLAN=plan.txt SPARE_RECORD=spare_cells.txt [SPARE_EDIT=case.tcl]
#   [SPARE_USED=used.txt] [SPARE_TABLE=table.txt] openroad -exit scripts/spare_census.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_lef $platform/lef/$key_macro.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]
set faults 0
proc fault { text } {
  global faults
  puts "FAIL $text"
  incr faults
}

# the port behind a net, through buffers, inverters and delay cells, which
# repair puts on scan_en before the flow builds its tree again
proc source_port { net } {
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      return ""
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

proc microns { value } {
  global units_per_um
  expr { double($value) / $units_per_um }
}

# plan
set mix [dict create]
set groups 0
set reach 0.0
set spread 0.0
set units {}
set channel [open $::env(SPARE_PLAN)]
while { [gets $channel line] >= 0 } {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  switch -- [lindex $words 0] {
    cell { dict set mix [lindex $words 1] [lindex $words 2] }
    tie { set tie_master [lindex $words 1] }
    groups { set groups [lindex $words 1] }
    reach { set reach [lindex $words 1] }
    spread { set spread [lindex $words 1] }
    units { set units [lrange $words 1 end] }
  }
}
close $channel
if { $groups == 0 || $reach == 0 || $spread == 0 || [dict size $mix] == 0 || [llength $units] == 0 ||
     ![info exists tie_master] } {
  puts "FAIL the plan $::env(SPARE_PLAN) lacks groups, reach, spread, cells, units or the tie cell"
  exit 1
}
dict set mix $tie_master 1
set per_group [tcl::mathop::+ {*}[dict values $mix]]

# cells as inserted
set record [dict create]
set channel [open $::env(SPARE_RECORD)]
while { [gets $channel line] >= 0 } {
  if { [string match #* $line] || [string trim $line] eq "" } {
    continue
  }
  lassign $line name master group x y orient tie_net
  dict set record $name [list $master $group $x $y $orient $tie_net]
}
close $channel
if { [dict size $record] != $groups * $per_group } {
  fault "the insertion record holds [dict size $record] cells, the plan $groups groups of $per_group"
}

# spares that a metal-only change used, with the net of each pin
set used [dict create]
if { [info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne "" } {
  set channel [open $::env(SPARE_USED)]
  while { [gets $channel line] >= 0 } {
    if { [string match #* $line] || [string trim $line] eq "" } {
      continue
    }
    if { [llength $line] != 6 } {
      puts "FAIL unparsed line of $::env(SPARE_USED): $line"
      exit 1
    }
    lassign $line change group name master pin net
    if { ![dict exists $record $name] || [lindex [dict get $record $name] 0] ne $master
         || [lindex [dict get $record $name] 1] != $group } {
      fault "$name ($master, group $group) of the change record is not such a spare"
    }
    dict set used $name change $change
    dict set used $name pins $pin $net
  }
  close $channel
  if { [dict size $used] == 0 } {
    puts "FAIL the change record $::env(SPARE_USED) names no spare"
    exit 1
  }
}

# a test case damages the copy before it is counted
if { [info exists ::env(SPARE_EDIT)] } {
  source $::env(SPARE_EDIT)
}

# every recorded cell, as it was placed
set full [dict create]
for { set group 0 } { $group < $groups } { incr group } {
  dict set full $group 1
}
set by_type [dict create]
set by_group [dict create]
dict for { name entry } $record {
  lassign $entry master group x y orient tie_net
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    fault "$name ($master, group $group) removed"
    dict set full $group 0
    continue
  }
  set now [[$inst getMaster] getName]
  dict incr by_type $now
  dict incr by_group $group
  if { $now ne $master } {
    fault "$name resized from $master to $now"
    dict set full $group 0
  }
  lassign [$inst getLocation] ix iy
  if { abs([microns $ix] - $x) > 0.0005 || abs([microns $iy] - $y) > 0.0005 || [$inst getOrient] ne $orient } {
    fault [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name $x $y $orient [microns $ix] [microns $iy] [$inst getOrient]]
    dict set full $group 0
  }

  # a used spare carries the connections of its change record alone
  if { [dict exists $used $name] } {
    dict set full $group 0
    set pins [dict get $used $name pins]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      set net [$iterm getNet]
      set pin [$mterm getName]
      set now [expr { $net eq "NULL" ? "no net" : [$net getName] }]
      set want [expr { [dict exists $pins $pin] ? [dict get $pins $pin] : "no net" }]
      if { $now ne $want } {
        fault "$name/$pin used on $now, the change record says $want"
      }
    }
    continue
  }

  # tie cell drives its group's net alone; every other input is on that net
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    set pin [$mterm getName]
    if { [$mterm getIoType] eq "OUTPUT" } {
      if { $master eq $tie_master } {
        if { $net eq "NULL" || [$net getName] ne $tie_net } {
          fault "$name drives no tie net $tie_net"
          dict set full $group 0
        }
        continue
      }
      if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
        fault "$name/$pin loaded by [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }] pins of [$net getName]"
        dict set full $group 0
      }
    } elseif { $pin eq "CLK" } {
      if { $net eq "NULL" } {
        fault "$name/CLK unclocked"
        dict set full $group 0
      }
    } elseif { $pin eq "SE" } {
      if { [source_port $net] ne "scan_en" } {
        fault "$name/SE not on the scan enable tree"
        dict set full $group 0
      }
    } elseif { $net eq "NULL" || [$net getName] ne $tie_net } {
      fault "$name/$pin not tied: on [expr { $net eq "NULL" ? "no net" : [$net getName] }], not $tie_net"
      dict set full $group 0
    }
  }
}

# tie nets hold their own group and nothing else, with no buffer between
dict for { name entry } $record {
  lassign $entry master group x y orient tie_net
  if { $master ne $tie_master } {
    continue
  }
  set net [$block findNet $tie_net]
  if { $net eq "NULL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getName]
    if { ![dict exists $record $other] || [lindex [dict get $record $other] 1] != $group } {
      fault "tie net $tie_net reaches $other/[[$iterm getMTerm] getName], outside group $group"
      dict set full $group 0
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    fault "tie net $tie_net reaches a port"
  }
}

# spare cells made since insertion
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![dict exists $record [$inst getName]] } {
    fault "[$inst getName] ([[$inst getMaster] getName]) is not in the insertion record"
  }
}

# count by type and by group against the plan
puts [format "%-26s %6s %6s" type cells plan]
dict for { master count } $mix {
  set have [expr { [dict exists $by_type $master] ? [dict get $by_type $master] : 0 }]
  puts [format "%-26s %6d %6d" $master $have [expr { $count * $groups }]]
  if { $have != $count * $groups } {
    fault "$have cells of $master, the plan [expr { $count * $groups }]"
  }
}
dict for { master count } $by_type {
  if { ![dict exists $mix $master] } {
    fault "$count cells of $master, which the plan does not name"
  }
}
for { set group 0 } { $group < $groups } { incr group } {
  set have [expr { [dict exists $by_group $group] ? [dict get $by_group $group] : 0 }]
  if { $have != $per_group } {
    fault "group $group holds $have cells, the plan $per_group"
    dict set full $group 0
  }
}
set full_groups [llength [lsearch -all [dict values $full] 1]]
puts "[tcl::mathop::+ {*}[dict values $by_type]] spare cells in $groups groups, $full_groups of them full"
if { [dict size $used] > 0 } {
  puts "[dict size $used] spare cells used by a change: [join [lsort -dictionary [dict keys $used]] { }]"
}

# group centres, from the cells as they stand; only a full group within its
# spread serves the reach
set centers [dict create]
dict for { name entry } $record {
  set group [lindex $entry 1]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set box [$inst getBBox]
  dict lappend centers $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set points {}
set widest 0.0
dict for { group boxes } $centers {
  set xs {}
  set ys {}
  foreach { x0 y0 x1 y1 } $boxes {
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set gx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 }]
  set gy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 }]

  # every cell near its group's centre
  set within 1
  foreach { x0 y0 x1 y1 } $boxes {
    set d [microns [expr { abs(($x0 + $x1) / 2.0 - $gx) + abs(($y0 + $y1) / 2.0 - $gy) }]]
    set widest [expr { max($widest, $d) }]
    if { $d > $spread + 0.0005 } {
      set within 0
    }
  }
  if { !$within } {
    fault [format "group %d has a cell farther than %.1f um from its centre" $group $spread]
    continue
  }
  if { [dict get $full $group] } {
    lappend points [list $group $gx $gy]
  }
}
puts [format "cells at most %.2f um from their group's centre, bound %.1f um" $widest $spread]

# every control register within reach of a full group
set registers 0
set worst 0.0
set worst_name ""
set beyond 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(SDFH|DFFH)} $master] || [string match spare_* [$inst getName]] } {
    continue
  }
  set in_unit 0
  foreach unit $units {
    if { [string match "$unit.*" [$inst getName]] } {
      set in_unit 1
      break
    }
  }
  if { !$in_unit } {
    continue
  }
  incr registers
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set nearest inf
  foreach point $points {
    lassign $point group gx gy
    set d [microns [expr { abs($x - $gx) + abs($y - $gy) }]]
    if { $d < $nearest } {
      set nearest $d
    }
  }
  if { $nearest > $worst } {
    set worst $nearest
    set worst_name [$inst getName]
  }
  if { $nearest > $reach } {
    incr beyond
    if { $beyond <= 5 && [dict size $used] == 0 } {
      fault [format "%s is %.1f um from a full group, above %.1f um" [$inst getName] $nearest $reach]
    }
  }
}
if { $registers == 0 } {
  fault "no register of units $units"
}
if { $beyond > 5 && [dict size $used] == 0 } {
  fault "[expr { $beyond - 5 }] more control registers beyond $reach um of a full group"
}

# A group that a change drew on is no longer full, so the bound, which the
# base meets, is reported and not judged after a change.
if { [dict size $used] > 0 } {
  puts [format "after the change: %d control registers beyond %.1f um of a full group, not judged" $beyond $reach]
}
puts [format "%d control registers, the farthest %.1f um from a full group (%s), bound %.1f um" \
  $registers $worst $worst_name $reach]

# spare cell table for a later metal-only change
if { [info exists ::env(SPARE_TABLE)] } {
  set channel [open $::env(SPARE_TABLE) w]
  # after a change, a last column names the change that used a cell
  puts $channel "# instance type group x_um y_um orient tie_net[expr { [dict size $used] > 0 ? " used_by" : "" }]"
  foreach name [lsort -dictionary [dict keys $record]] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      continue
    }
    lassign [dict get $record $name] master group x y orient tie_net
    lassign [$inst getLocation] ix iy
    set row [format "%s %s %d %.3f %.3f %s %s" $name [[$inst getMaster] getName] $group [microns $ix] [microns $iy] \
      [$inst getOrient] $tie_net]
    if { [dict size $used] > 0 } {
      append row " " [expr { [dict exists $used $name] ? [dict get $used $name change] : "-" }]
    }
    puts $channel $row
  }
  close $channel
}

if { $faults == 0 } {
  puts "pass spare census: types, groups, ties, open outputs, places[expr { [dict size $used] > 0 ? " and used cells as recorded" : " and reach as planned" }]"
}
exit [expr { $faults > 0 }]
