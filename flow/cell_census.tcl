# cells of the routed layout by class: the stage that added each cell, and its name
lassign $argv list_dir report class_list
set stages {2_1_floorplan 2_3_floorplan_tapcell 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt 5_3_fillcell 5_route}

proc read_list { file } {
  set cells [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    lassign $line name master area
    dict set cells $name [list $master $area]
  }
  close $channel
  return $cells
}

proc class_of { stage name master } {
  if { [string match fakeram* $master] } {
    return "SRAM macros"
  }
  if { [string match DECAP* $master] } {
    return "decap cells"
  }
  if { $stage eq "5_route" } {
    return "ECO"
  }
  switch -glob -- $name {
    TAP_* - PHY_EDGE_* { return "tap and end cells" }
    clkbuf_* - macro_clock_buffer_* - *_port_buffer { return "clock trees" }
    scan_en_* { return "scan enable tree" }
    hold* { return "hold repair" }
    spare_* { return "spare cells" }
  }
  switch -- $stage {
    2_1_floorplan { return "synthesis and scan swap" }
    3_3_place_gp {
      if { [regexp {^(input|output)[0-9]+$} $name] } {
        return "port buffers"
      }
      return "timing-driven placement repair (slew, load, fanout and setup)"
    }
    3_4_place_resized { return "placement repair for slew, load and fanout" }
    3_5_place_dp { return "placement setup repair" }
    4_1_cts {
      if { [regexp {^(load|wire)} $name] } {
        return "repair after the tree for slew, load and fanout"
      }
      return "setup repair after the tree"
    }
    5_1_grt { return "repair after global route" }
    5_route { return "ECO" }
  }
  return "other ($stage)"
}

set removals {}
set previous [dict create]
set count [dict create]
set area [dict create]
set order {}
foreach stage $stages {
  set file [file join $list_dir $stage.cells]
  if { ![file exists $file] } {
    error "cell census: $file is missing"
  }
  set cells [read_list $file]
  dict for {name entry} $cells {
    if { [dict exists $previous $name] } {
      continue
    }
    lassign $entry master cell_area
    set class [class_of $stage $name $master]
    if { $class ni $order } {
      lappend order $class
    }
    dict incr count $class
    dict set area $class [expr { ([dict exists $area $class] ? [dict get $area $class] : 0.0) + $cell_area }]
  }
  set removed 0
  dict for {name entry} $previous {
    if { ![dict exists $cells $name] } {
      incr removed
    }
  }
  if { $removed > 0 } {
    lappend removals "$stage removed $removed"
  }
  set previous $cells
}

# what stands in the routed layout, by the class of each cell's first stage
set final_count [dict create]
set final_area [dict create]
set total 0
set total_area 0.0
set birth [dict create]
foreach stage $stages {
  dict for {name entry} [read_list [file join $list_dir $stage.cells]] {
    if { ![dict exists $birth $name] } {
      dict set birth $name [list [class_of $stage $name [lindex $entry 0]] $stage [lindex $entry 0]]
    }
  }
}
dict for {name entry} $previous {
  lassign [dict get $birth $name] class
  dict incr final_count $class
  dict set final_area $class [expr { ([dict exists $final_area $class] ? [dict get $final_area $class] : 0.0) + [lindex $entry 1] }]
  incr total
  set total_area [expr { $total_area + [lindex $entry 1] }]
}

set channel [open $report w]
puts $channel [format "%-64s %8s %10s" class cells "area um2"]
foreach class $order {
  if { ![dict exists $final_count $class] } {
    continue
  }
  puts $channel [format "%-64s %8d %10.1f" $class [dict get $final_count $class] [dict get $final_area $class]]
}
puts $channel [format "%-64s %8d %10.1f" "routed layout, fill left out" $total $total_area]
foreach line $removals {
  puts $channel "removed: $line"
}
close $channel

# every cell that a stage held, with its first stage and class and whether the
# routed layout keeps it, for the cause tables
if { $class_list ne "" } {
  set channel [open $class_list w]
  dict for {name entry} $birth {
    lassign $entry class stage master
    puts $channel [list $name $master $stage $class [dict exists $previous $name]]
  }
  close $channel
}
