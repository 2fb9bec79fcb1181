# usage: CLASS_DEF=final.def CLASS_SPEF=SS.spef CLASS_SDC=vta.sdc CLASS_TABLE=classes.txt CLASS_PATHS=worst.rpt
#   [CLASS_SLACK_PS=0] [VTA_CORE_PERIOD=1066] openroad -exit scripts/path_classes.tcl
# Setup endpoints of func at the slow corner under CLASS_SLACK_PS, grouped by
# the units of their start and end, with the worst path of each group written out.
set corner slow
source [file join [file dirname [info script]] kit_views.tcl]
read_def $::env(CLASS_DEF)

set ::clock_tree_built 1
set ::VTA_MODE func
set ::VTA_ROLE slow
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]
# early and late clocks apart, with the common part of the tree credited back, as sign-off times them
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(CLASS_SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail { text } {
  puts "FAIL path classes: $text"
  exit 1
}

# unit of a path end: the first level of the instance name, banks merged, or the port group
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [llength [get_ports -quiet $name]] } {
    regexp {^([a-z]+_[a-z]+)} $name -> group
    return "port $group"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if { [get_property [get_cells -of_objects $pin] ref_name] in $::macros } {
    regsub {\[[0-9]+\]} [lindex [split $cell .] 0] {[*]} bank
    return "macro $bank"
  }
  set parts [split $cell .]
  set unit [lindex $parts 0]
  if { [string match g_bank* $unit] && [llength $parts] > 1 } {
    set unit "g_bank\[*\].[lindex $parts 1]"
  }
  return $unit
}

set limit 0.0
if { [info exists ::env(CLASS_SLACK_PS)] } {
  set limit $::env(CLASS_SLACK_PS)
}
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]

# per class: endpoints, worst slack and its path
set classes [dict create]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set class "[unit_of $start_pin] -> [unit_of $end_pin]"
  set slack [get_property $end slack]
  if { ![dict exists $classes $class] } {
    dict set classes $class [list 0 $slack $end]
  }
  lassign [dict get $classes $class] count worst worst_end
  incr count
  if { $slack < $worst } {
    set worst $slack
    set worst_end $end
  }
  dict set classes $class [list $count $worst $worst_end]
}

# depth and span of a path: cells passed and the box of their locations
proc path_shape { end } {
  set cells {}
  set xs {}
  set ys {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if { [llength [get_ports -quiet [get_full_name $pin]]] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [lsearch -exact $cells $name] < 0 } {
      lappend cells $name
      set inst [$::block findInst $name]
      if { $inst ne "NULL" } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set span 0.0
  if { [llength $xs] } {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::units) }]
  }
  list [expr { [llength $cells] - 1 }] $span
}

set rows {}
dict for {class entry} $classes {
  lassign $entry count worst end
  lassign [path_shape $end] depth span
  lappend rows [list $worst $count $depth $span $class \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $end]
}
set rows [lsort -real -index 0 $rows]

set table [open $::env(CLASS_TABLE) w]
puts $table "setup, func, slow corner, period [get_property [get_clocks clk_core] period] ps"
puts $table "endpoints under $limit ps: [llength $ends]"
puts $table [format "%9s %6s %6s %8s  %s" "worst ps" ends cells "span um" "class (start unit -> end unit)"]
foreach row $rows {
  lassign $row worst count depth span class
  puts $table [format "%9.1f %6d %6d %8.1f  %s" $worst $count $depth $span $class]
}
close $table

# worst path of each class in full
sta::redirect_file_begin $::env(CLASS_PATHS)
foreach row $rows {
  lassign $row worst count depth span class start end
  puts "class $class"
  set from [expr { [llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start] }]
  set to [expr { [llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end] }]
  report_checks -path_delay max -format full -fields {fanout cap slew} -digits 1 -from $from -to $to
}
sta::redirect_file_end
puts "path classes: [llength $ends] endpoints under $limit ps in [llength $rows] classes"
