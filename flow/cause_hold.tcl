source $::env(FLOW_SCRIPTS)/cause_util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

load_stage 6_final.odb 6_final.sdc
lassign [read_routed_parasitics $::env(CELL_SPEF)] spef unannotated
set block [ord::get_db_block]
set start_time [clock seconds]

# pins that a hold cell feeds, past further hold cells, buffers and inverters
proc served_pins { inst } {
  set pins {}
  set nets [list [[output_iterm $inst] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend pins $bterm
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [is_buffer $load] } {
        lappend nets [[output_iterm $load] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_class { pin } {
  if { [string match *dbBTerm* $pin] } {
    return "output port"
  }
  set inst [$pin getInst]
  set name [[$pin getMTerm] getName]
  if { [is_flop $inst] } {
    switch -- $name {
      SI { return "scan input (SI)" }
      D { return "data input (D)" }
    }
    return "register pin $name"
  }
  if { [is_macro $inst] } {
    set bank [expr { [[$inst getMaster] getName] eq "fakeram7_256x256" ? "feature bank" : "key bank" }]
    regsub {\[\d+\]$} $name "" group_pin
    set group [dict get {wd_in "write data" addr_in address we_in "write enable" ce_in "chip enable"} $group_pin]
    return "$bank $group ($group_pin)"
  }
  if { [is_clock_gate $inst] } {
    return "clock gate enable"
  }
  return "logic gate input ([cell_kind [[$inst getMaster] getName]])"
}

# the register or port whose output reaches a scan input, through buffers
proc scan_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return [$inst getName]
    }
    set net [[pin_of $inst A] getNet]
  }
  return ""
}

# points of one part of a path in the report's json form
proc json_points { text part next } {
  set first [string first "\"$part\"" $text]
  set last [string first "\"$next\"" $text $first]
  if { $first < 0 || $last < 0 } {
    return {}
  }
  set section [string range $text $first $last]
  set pins [regexp -all -inline {"pin": "([^"]+)"} $section]
  set arrivals [regexp -all -inline {"arrival": ([-0-9.e+]+)} $section]
  set points {}
  foreach {- pin} $pins {- arrival} $arrivals {
    lappend points $pin [expr { $arrival * 1e12 }]
  }
  return $points
}

proc json_value { text key } {
  if { ![regexp "\"$key\": (\[-0-9.e+\]+)" $text -> value] } {
    error "cause tables: no $key in the path report"
  }
  expr { $value * 1e12 }
}

# worst hold path of an endpoint: clock pins and arrivals, reconvergence
# credit, slack, and the delay of the hold cells that it passes
proc hold_path { endpoint } {
  with_output_to_variable text {
    report_checks -to $endpoint -path_delay min -scenes fast -format json -digits 4
  }
  if { ![regexp {"startpoint": "([^"]+)"} $text -> start] } {
    return {}
  }
  set launch [json_points $text source_clock_path source_path]
  set data [json_points $text source_path target_clock]
  set capture [json_points $text target_clock_path data_arrival_time]
  set first ""
  set last ""
  foreach {pin arrival} $data {
    if { [dict exists $::hold_set [instance_of_pin $pin]] } {
      if { $first eq "" } {
        set first $arrival
      }
      set last $arrival
    }
  }
  # the report gives no clock path for an output delay on a reference pin, so
  # the capture arrival is read off that pin's line in the text report
  if { [llength $capture] == 0 && [regexp {"type": "output_delay"} $text] } {
    with_output_to_variable report {
      report_checks -to $endpoint -path_delay min -scenes fast -format full_clock_expanded -digits 4
    }
    if { [regexp {([-0-9.]+) [\^v] (\S+) \(\S+\)\s*\n\s*[-0-9.]+\s+[-0-9.]+\s+clock uncertainty} $report -> time pin] } {
      set capture [list $pin $time]
    }
  }
  if { [llength $launch] == 0 || [llength $capture] == 0 } {
    error "cause tables: no clock path in the hold report of [get_full_name $endpoint]"
  }
  dict create start $start slack [json_value $text slack] crpr [json_value $text crpr] \
    launch [lindex $launch end] capture [lindex $capture end] hold_delay [expr { $first eq "" ? 0.0 : $last - $first }]
}

proc start_kind { start endpoint_inst endpoint_pin } {
  set name [instance_of_pin $start]
  if { $name eq "" } {
    return "input port"
  }
  set inst [db_inst $name]
  if { $inst eq "NULL" } {
    error "cause tables: startpoint $start is not in the database"
  }
  if { [is_macro $inst] } {
    return "SRAM read data"
  }
  if { ![is_flop $inst] } {
    return "other ([cell_kind [[$inst getMaster] getName]])"
  }
  if { $endpoint_inst eq "NULL" } {
    return "register to an output port"
  }
  set same_unit [expr { [unit_of $name] eq [unit_of [$endpoint_inst getName]] }]
  set where [expr { $same_unit ? "the same unit" : "another unit" }]
  if { [[$endpoint_pin getMTerm] getName] eq "SI" && [scan_source $endpoint_pin] eq [$inst getName] } {
    return "scan chain neighbour feeding SI, $where"
  }
  if { $inst eq $endpoint_inst } {
    return "the register itself"
  }
  return "register in $where"
}

# hold cells and the pins they serve
set hold_cells [census_cells {{hold repair}}]
set hold_set [dict create]
foreach name $hold_cells {
  dict set hold_set [string map {\\ ""} $name] 1
}
set by_pin_class [dict create]
set by_macro [dict create]
set missing {}
foreach name $hold_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend missing $name
    continue
  }
  set classes {}
  foreach pin [served_pins $inst] {
    lappend classes [pin_class $pin]
    if { [string match *dbITerm* $pin] && [is_macro [$pin getInst]] } {
      set macro [string map {\\ ""} [[$pin getInst] getName]]
    }
  }
  set classes [lsort -unique $classes]
  if { [llength $classes] == 0 } {
    set class "no load"
  } elseif { [llength $classes] == 1 } {
    set class [lindex $classes 0]
  } else {
    set class "several: [join [lsort -unique [lmap class $classes { regsub { \(.*\)$} $class "" }]] {, }]"
  }
  dict incr by_pin_class $class
  set hold_classes($name) $class
  if { [info exists macro] } {
    dict incr by_macro $macro
    unset macro
  }
}
if { [llength $missing] > 0 } {
  error "cause tables: [llength $missing] hold cells of the census are not in 6_final.odb, first [lindex $missing 0]"
}

# endpoint of the worst hold path through each cell at the fast corner
set cell_endpoint [dict create]
set endpoints [dict create]
set no_path 0
foreach name $hold_cells {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set path [lindex [find_timing_paths -through $pins -path_delay min -scenes fast] 0]
  if { $path eq "" } {
    incr no_path
    continue
  }
  set endpoint [get_property $path endpoint]
  dict set cell_endpoint $name [get_full_name $endpoint]
  dict set endpoints [get_full_name $endpoint] $endpoint
}

# worst hold path of each endpoint served, with its startpoint kind
proc endpoint_paths { endpoints } {
  set paths [dict create]
  dict for {name endpoint} $endpoints {
    set info [hold_path $endpoint]
    if { [llength $info] == 0 } {
      error "cause tables: no hold path reported to $name"
    }
    set inst NULL
    set pin NULL
    if { [instance_of_pin $name] ne "" } {
      set inst [db_inst [instance_of_pin $name]]
      set pin [pin_of $inst [lindex [split $name /] end]]
    }
    dict set info kind [start_kind [dict get $info start] $inst $pin]
    dict set info distance ""
    set start [dict get $info start]
    if { [instance_of_pin $start] ne "" && $pin ne "NULL" } {
      lassign [iterm_center [pin_of [db_inst [instance_of_pin $start]] [lindex [split $start /] end]]] start_x start_y
      lassign [iterm_center $pin] end_x end_y
      dict set info distance [microns [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]]
    }
    dict set paths $name $info
  }
  return $paths
}

set skew_edges {0 10 20 40 ""}
set skew_labels {"below 0 ps" "0 to 10 ps" "10 to 20 ps" "20 to 40 ps" "40 ps and over"}
set margin $::env(HOLD_SLACK_MARGIN)
set need_edges [list 0 $margin ""]
set distance_labels {"under 10 um" "10 to 30 um" "30 to 100 um" "100 um and over"}
set credit_labels {"under 5 ps" "5 to 10 ps" "10 to 20 ps" "20 ps and over"}
set need_labels [list "below 0 ps (needed for the constraint)" "0 to $margin ps (needed for the flow's margin)" \
  "$margin ps and over (not needed on routed wires)"]

# hold cells counted by the clock arrivals, startpoint and slack of their endpoint's path
proc count_cells { paths } {
  global hold_cells cell_endpoint hold_classes no_path skew_edges skew_labels need_edges need_labels distance_labels \
    credit_labels
  foreach table {skew credit effective kind need class_kind distance group} {
    set counts($table) [dict create]
    if { $no_path > 0 } {
      dict set counts($table) "no hold path through the cell" $no_path
    }
  }
  foreach name $hold_cells {
    if { ![dict exists $cell_endpoint $name] } {
      continue
    }
    set info [dict get $paths [dict get $cell_endpoint $name]]
    set skew [expr { [dict get $info capture] - [dict get $info launch] }]
    set kind [dict get $info kind]
    dict incr counts(skew) [bin_of $skew $skew_edges $skew_labels]
    dict incr counts(credit) [bin_of [expr { -[dict get $info crpr] }] {5 10 20 ""} $credit_labels]
    dict incr counts(effective) [bin_of [expr { $skew + [dict get $info crpr] }] $skew_edges $skew_labels]
    dict incr counts(kind) $kind
    dict incr counts(need) [bin_of [expr { [dict get $info slack] - [dict get $info hold_delay] }] $need_edges $need_labels]
    dict incr counts(class_kind) "$hold_classes($name), from $kind"
    set distance [dict get $info distance]
    dict incr counts(distance) [expr { $distance eq "" ? "from or to a port" : [bin_of $distance {10 30 100 ""} $distance_labels] }]
    if { ![string match "scan chain*" $kind] } {
      set start [dict get $info start]
      dict incr counts(group) [expr { [instance_of_pin $start] eq "" ? "port [register_group $start]" : [register_group [instance_of_pin $start]] }]
    }
  }
  array get counts
}

set paths [endpoint_paths $endpoints]
array set flow_counts [count_cells $paths]
set detail [open $::env(CAUSE_DETAIL) w]
dict for {name endpoint} $cell_endpoint {
  set info [dict get $paths $endpoint]
  puts $detail [list $name $hold_classes($name) $endpoint [dict get $info start] [dict get $info kind] \
    [format %.1f [expr { [dict get $info capture] - [dict get $info launch] }]] [format %.1f [dict get $info crpr]] \
    [format %.1f [dict get $info slack]] [format %.1f [dict get $info hold_delay]] [dict get $info distance]]
}
close $detail

# clk_core insertion delay at the register clock pins, early and late, by corner
set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if { [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] clk_core] >= 0 &&
       [is_flop [db_inst [instance_of_pin [get_full_name $pin]]]] } {
    lappend clock_pins $pin
  }
}
set insertion {}
foreach corner $::env(CORNERS) {
  set early {}
  set late {}
  foreach pin $clock_pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if { [regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> low high] } {
      lappend early $low
      lappend late $high
    }
  }
  if { [llength $early] != [llength $clock_pins] } {
    error "cause tables: [expr { [llength $clock_pins] - [llength $early] }] clk_core register pins without an arrival at $corner"
  }
  foreach side {early late} {
    set values [lsort -real [set $side]]
    set low [lindex $values 0]
    set high [lindex $values end]
    lappend insertion [format "  %-5s %-6s %8.1f %8.1f %8.1f" $corner $side $low $high [expr { $high - $low }]]
  }
}

# The flow times both corners with the derates of the slow role, so the
# fast corner is timed once more with the grade's own derates for it.
source $::env(CELL_GRADE)
foreach side {early late} {
  set_timing_derate -$side -cell_delay $grade(derate,fast,cell_$side)
  set_timing_derate -$side -net_delay $grade(derate,fast,net_$side)
  foreach macro $grade(typical_view_macros) {
    set_timing_derate -$side -cell_delay $grade(derate,fast,macro_$side) [get_lib_cells -quiet */$macro]
  }
}
array set role_counts [count_cells [endpoint_paths $endpoints]]

set channel [open $::env(CAUSE_TABLE) w]
puts $channel "hold repair cells: [llength $hold_cells] of the census in $::env(CELL_RESULTS)"
puts $channel "hold paths: fast corner, constraints $::env(CELL_RESULTS)/6_final.sdc"
puts $channel "parasitics: $spef for every corner, $unannotated drivers without them"
puts $channel "endpoints served: [dict size $endpoints]"
write_counts $channel "hold cells by the endpoint pins they serve" $by_pin_class
write_counts $channel "hold cells that serve a macro pin, by macro" $by_macro
write_counts $channel "hold cells by capture less launch clock arrival of the worst hold path" $flow_counts(skew) $skew_labels
write_counts $channel "hold cells by the reconvergence pessimism given back on that path" $flow_counts(credit) $credit_labels
write_counts $channel "hold cells by the clock arrival difference less that pessimism" $flow_counts(effective) $skew_labels
write_counts $channel "hold cells by startpoint of the worst hold path" $flow_counts(kind)
write_counts $channel "hold cells by the slack of that path less the delay of its hold cells" $flow_counts(need) $need_labels
write_counts $channel "hold cells by endpoint pin and startpoint" $flow_counts(class_kind) {} 12
write_counts $channel "hold cells by the distance from launch to capture pin" $flow_counts(distance) \
  [concat $distance_labels {{from or to a port}}]
dict unset flow_counts(group) "no hold path through the cell"
write_counts $channel "hold cells not on a scan chain, by startpoint register group" $flow_counts(group) {} 12
puts $channel "\nthe same endpoints timed with the fast corner's derates of $::env(CELL_GRADE)"
write_counts $channel "hold cells by capture less launch clock arrival less reconvergence pessimism" $role_counts(effective) $skew_labels
write_counts $channel "hold cells by the slack of that path less the delay of its hold cells" $role_counts(need) $need_labels
puts $channel "\nclk_core insertion delay at [llength $clock_pins] register clock pins (ps)"
puts $channel [format "  %-5s %-6s %8s %8s %8s" corner side least most spread]
puts $channel [join $insertion \n]
close $channel
puts "cause tables: hold table written in [expr { [clock seconds] - $start_time }] s"
