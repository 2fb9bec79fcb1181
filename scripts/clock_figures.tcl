# usage: CLOCK_DEF=vta_final.def CLOCK_SPEF=vta_slow.spef CLOCK_CORNER=slow CLOCK_SDC=vta.sdc CLOCK_TABLE=slow.txt
#   openroad -exit scripts/clock_figures.tcl
set corner $::env(CLOCK_CORNER)
source [file join [file dirname [info script]] kit_views.tcl]
read_def $::env(CLOCK_DEF)

# func constraints of this corner, on the extracted wires
set ::clock_tree_built 1
set ::VTA_MODE func
set ::VTA_ROLE $corner
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)
report_parasitic_annotation

# clock pin of each register and macro, by instance
set register_pins [dict create]
set macro_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if { [get_property $cell ref_name] in $macros } {
    dict set macro_pins $name $pin
  } else {
    dict set register_pins $name $pin
  }
}

# least early and most late arrival of the rising edge, and the spread of the late one
set rows {}
proc add_row { sinks pins } {
  set by_clock [dict create]
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict lappend by_clock [get_name $clock] $pin
    }
  }
  foreach clock [lsort [dict keys $by_clock]] {
    set early {}
    set late {}
    foreach pin [dict get $by_clock $clock] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late [get_property $pin arrival_max_rise]
    }
    set late_spread [expr { [tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late] }]
    lappend ::rows [list $::corner $clock $sinks [llength $late] \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $late_spread]
  }
}

add_row registers [dict values $register_pins]
add_row "macro clock pins" [dict values $macro_pins]

# registers at each port group, found from the ports
proc group_pins { cells } {
  set pins {}
  foreach cell $cells {
    set name [get_full_name $cell]
    if { [dict exists $::register_pins $name] } {
      lappend pins [dict get $::register_pins $name]
    }
  }
  return $pins
}

foreach group {s_cur_* s_prior_* apb_*} {
  set ports [get_ports -filter "direction == input" $group]
  set cells [get_fanout -from $ports -endpoints_only -only_cells -flat]
  add_row "$group inputs" [group_pins $cells]
}
foreach group {m_out_* apb_prdata*} {
  set ports [get_ports -filter "direction == output" $group]
  set cells [get_fanin -to $ports -startpoints_only -only_cells -flat]
  add_row "$group outputs" [group_pins $cells]
}

set format "%-6s  %-9s  %-20s  %5s  %9s  %9s  %9s"
set channel [open $::env(CLOCK_TABLE) w]
puts $channel [format $format corner clock sinks count least_ps most_ps skew_ps]
foreach row $rows {
  lassign $row corner clock sinks count least most skew
  puts $channel [format $format $corner $clock $sinks $count \
    [format %.1f $least] [format %.1f $most] [format %.1f $skew]]
}
close $channel
