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

source [file join [file dirname [info script]] path_units.tcl]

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
