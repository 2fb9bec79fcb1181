source $::env(FLOW_SCRIPTS)/cause_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

load_stage 3_3_place_gp.odb 3_place.sdc
set block [ord::get_db_block]
set start_time [clock seconds]

# every buffer and inverter that timing-driven global placement added, and
# whether the routed layout still holds it
set class {{timing-driven placement repair (slew, load, fanout and setup)}}
set routed [dict create]
foreach name [census_cells $class] {
  dict set routed $name 1
}
set added [dict create]
foreach name [census_cells $class 0] {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    error "cause tables: $name of the census is not in 3_3_place_gp.odb"
  }
  dict set added $name $inst
}

proc is_added { inst } {
  dict exists $::added [$inst getName]
}

# driver of the net that an added cell buffers, back through added cells
proc root_of { inst } {
  for { set depth 0 } { $depth < 256 } { incr depth } {
    set net [[pin_of $inst A] getNet]
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      set bterm [lindex [$net getBTerms] 0]
      if { $bterm eq "" } {
        error "cause tables: [$net getName] has no driver"
      }
      return [list "port [$bterm getName]" "input port" $net]
    }
    set inst [$driver getInst]
    if { ![is_added $inst] } {
      set kind "[cell_kind [[$inst getMaster] getName]]/[[$driver getMTerm] getName]"
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $kind $net]
    }
  }
  error "cause tables: no driver found behind [$inst getName]"
}

# loads that a driver had before the added cells
proc original_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { [is_added [$iterm getInst]] } {
        lappend nets [[output_iterm [$iterm getInst]] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc pin_center { pin } {
  if { [string match *dbBTerm* $pin] } {
    set box [$pin getBBox]
    return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  iterm_center $pin
}

# nets that the added cells buffer, by their original driver
set roots [dict create]
dict for {name inst} $added {
  lassign [root_of $inst] key kind net
  if { ![dict exists $roots $key] } {
    dict set roots $key [dict create kind $kind net $net cells 0 kept 0]
  }
  dict with roots $key {
    incr cells
    incr kept [dict exists $routed $name]
  }
}

set fanout_labels {"1 load" "2 to 4 loads" "5 to 16 loads" "over 16 loads"}
set length_labels {"under 20 um" "20 to 50 um" "50 to 100 um" "100 um and over"}
dict for {key root} $roots {
  set loads [original_loads [dict get $root net]]
  if { [dict get $root kind] eq "input port" } {
    set points [list [pin_center [lindex [[dict get $root net] getBTerms] 0]]]
  } else {
    set points [list [pin_center [driver_iterm [dict get $root net]]]]
  }
  foreach load $loads {
    lappend points [pin_center $load]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
  set length [microns [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]]
  dict set roots $key loads $loads
  dict set roots $key fanout [bin_of [llength $loads] {2 5 17 ""} $fanout_labels]
  dict set roots $key length [bin_of $length {20 50 100 ""} $length_labels]
}

# nets, added cells and cells kept in the routed layout, by one property of the net
proc group_roots { field } {
  set groups [dict create]
  dict for {key root} $::roots {
    set group [dict get $root $field]
    if { ![dict exists $groups $group] } {
      dict set groups $group {nets 0 cells 0 kept 0}
    }
    foreach {item amount} [list nets 1 cells [dict get $root cells] kept [dict get $root kept]] {
      dict set groups $group $item [expr { [dict get $groups $group $item] + $amount }]
    }
  }
  return $groups
}

proc write_groups { channel title groups { order {} } { limit 0 } } {
  if { [llength $order] == 0 } {
    set order [lmap pair [lsort -integer -decreasing -index 1 [lmap {key group} $groups { list $key [dict get $group cells] }]] {
      lindex $pair 0
    }]
  }
  puts $channel "\n$title"
  puts $channel [format "  %-40s %8s %8s %8s" "" nets added routed]
  set rest {0 0 0}
  set sums {0 0 0}
  set shown 0
  foreach key $order {
    if { ![dict exists $groups $key] } {
      continue
    }
    set values [lmap item {nets cells kept} { dict get $groups $key $item }]
    set sums [lmap sum $sums value $values { expr { $sum + $value } }]
    if { $limit > 0 && [incr shown] > $limit } {
      set rest [lmap sum $rest value $values { expr { $sum + $value } }]
      continue
    }
    puts $channel [format "  %-40s %8d %8d %8d" $key {*}$values]
  }
  if { $limit > 0 && $shown > $limit } {
    puts $channel [format "  %-40s %8d %8d %8d" "[expr { $shown - $limit }] other kinds" {*}$rest]
  }
  puts $channel [format "  %-40s %8d %8d %8d" total {*}$sums]
}

set cross [dict create]
dict for {key root} $roots {
  dict incr cross "[dict get $root fanout],[dict get $root length]" [dict get $root cells]
}

# Every load goes back onto its driver's net and the added cells are deleted,
# in this run only, to see which nets would break the transition limit.
dict for {key root} $roots {
  set net [dict get $root net]
  foreach load [dict get $root loads] {
    if { [string match *dbBTerm* $load] } {
      $load connect $net
    } elseif { [$load getNet] ne $net } {
      $load disconnect
      $load connect $net
    }
  }
}
set orphans {}
dict for {name inst} $added {
  lappend orphans [[output_iterm $inst] getNet]
  odb::dbInst_destroy $inst
}
foreach net $orphans {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
estimate_parasitics -placement
with_output_to_variable text { report_check_types -max_slew -violators -scenes slow -digits 2 }
set worst [dict create]
set violations 0
set limit ""
foreach line [split $text \n] {
  if { ![string match *VIOLATED* $line] } {
    continue
  }
  incr violations
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit slew] } {
    dict set worst $pin [expr { [dict exists $worst $pin] ? max([dict get $worst $pin], $slew) : $slew }]
  }
}
if { $violations != [dict size $worst] } {
  error "cause tables: [expr { $violations - [dict size $worst] }] transition violations not read"
}

set slew_labels [list "within the limit" "over it by up to 25 ps" "over it by 25 to 75 ps" "over it by 75 ps and more"]
dict for {key root} $roots {
  set net [dict get $root net]
  set highest 0.0
  foreach iterm [$net getITerms] {
    set pin [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [dict exists $worst $pin] } {
      set highest [expr { max($highest, [dict get $worst $pin]) }]
    }
  }
  set over [expr { $highest > 0.0 ? $highest - $limit : -1 }]
  dict set roots $key slew [bin_of $over {0 25 75 ""} $slew_labels]
}

set channel [open $::env(CAUSE_TABLE) w]
puts $channel "cells added by timing-driven global placement: [dict size $added], [dict size $routed] of them in the routed layout"
puts $channel "nets read in $::env(CELL_RESULTS)/3_3_place_gp.odb, [dict size $roots] nets buffered"
write_groups $channel "by the driver of the net" [group_roots kind] {} 12
write_groups $channel "by the loads of the net" [group_roots fanout] $fanout_labels
write_groups $channel "by the span of the net (half perimeter of driver and loads)" [group_roots length] $length_labels
puts $channel "\nadded cells by loads and span of the net"
puts $channel [format "  %-16s %14s %14s %14s %14s" "" {*}$length_labels]
foreach fanout $fanout_labels {
  set row [lmap length $length_labels { expr { [dict exists $cross "$fanout,$length"] ? [dict get $cross "$fanout,$length"] : 0 } }]
  puts $channel [format "  %-16s %14d %14d %14d %14d" $fanout {*}$row]
}
puts $channel "\nwithout the added cells, placement wires, slow corner, limit $limit ps ($violations pins over it)"
write_groups $channel "by the worst transition on the net" [group_roots slew] $slew_labels
close $channel
puts "cause tables: placement table written in [expr { [clock seconds] - $start_time }] s"
