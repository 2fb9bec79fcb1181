source $::env(FLOW_SCRIPTS)/cause_util.tcl

load_stage 6_final.odb 6_final.sdc
lassign [read_routed_parasitics $::env(CELL_SPEF)] spef unannotated
set start_time [clock seconds]

proc start_unit { name } {
  set inst [instance_of_pin $name]
  if { $inst eq "" } {
    return "input port"
  }
  unit_of $inst
}

proc start_group { name } {
  set inst [instance_of_pin $name]
  if { $inst eq "" } {
    regsub {\[\d+\]$} $name "" port
    return "port $port"
  }
  if { [is_macro [db_inst $inst]] } {
    return "[register_group $inst] (read data)"
  }
  register_group $inst
}

# worst setup path through each cell of setup repair at the slow corner
set classes {{placement setup repair} {setup repair after the tree}}
set by_end [dict create]
set by_start [dict create]
set by_pair [dict create]
set by_group [dict create]
set by_slack [dict create]
set by_driver_slack [dict create]
set slack_edges {0 50 100 200 ""}
set slack_labels {"below 0 ps" "0 to 50 ps" "50 to 100 ps" "100 to 200 ps" "200 ps and over"}
set detail [open $::env(CAUSE_DETAIL) w]
set total 0
foreach class $classes {
  foreach name [census_cells [list $class]] {
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set path [lindex [find_timing_paths -through $pins -path_delay max -scenes slow] 0]
    incr total
    if { $path eq "" } {
      set inst [[ord::get_db_block] findInst $name]
      set port [source_port [[output_iterm $inst] getNet]]
      set reason [expr { $port eq "" ? "no setup path through the cell" : "no setup path, on the net of port $port" }]
      foreach table {by_end by_start by_pair by_group by_slack by_driver_slack} {
        dict incr $table $reason
      }
      puts $detail [list $name $class "" "" "" ""]
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set end_unit [expr { [instance_of_pin $end] eq "" ? "output port" : [unit_of [instance_of_pin $end]] }]
    set start_unit [start_unit $start]
    set slack [get_property $path slack]
    set input_net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    set driver_slack ""
    if { [llength $driver] == 1 } {
      set driver_path [lindex [find_timing_paths -through $driver -path_delay max -scenes slow] 0]
      if { $driver_path ne "" } {
        set driver_slack [get_property $driver_path slack]
      }
    }
    if { $driver_slack eq "" } {
      dict incr by_driver_slack "driven by a port or not timed"
    } else {
      dict incr by_driver_slack [bin_of $driver_slack $slack_edges $slack_labels]
    }
    dict incr by_end $end_unit
    dict incr by_start $start_unit
    dict incr by_pair "$start_unit to $end_unit"
    dict incr by_group [start_group $start]
    dict incr by_slack [bin_of $slack $slack_edges $slack_labels]
    puts $detail [list $name $class $start $end [format %.1f $slack] $driver_slack]
  }
}
close $detail

set channel [open $::env(CAUSE_TABLE) w]
puts $channel "setup repair cells: $total of the census ([join $classes { and }]) in $::env(CELL_RESULTS)"
puts $channel "setup paths: slow corner, constraints $::env(CELL_RESULTS)/6_final.sdc"
puts $channel "parasitics: $spef for every corner, $unannotated drivers without them"
write_counts $channel "setup repair cells by the unit of the endpoint" $by_end
write_counts $channel "setup repair cells by the unit of the startpoint" $by_start
write_counts $channel "setup repair cells by startpoint and endpoint unit" $by_pair {} 20
foreach group [dict keys $by_group "no setup path*"] {
  dict unset by_group $group
}
write_counts $channel "startpoint register groups by setup repair cells, the first 15 of [dict size $by_group]" \
  $by_group {} 15 $total
write_counts $channel "setup repair cells by routed slack of the worst path through them" $by_slack $slack_labels
write_counts $channel "setup repair cells by slack of the worst path through the pin that drives them" \
  $by_driver_slack $slack_labels
close $channel
puts "cause tables: setup table written in [expr { [clock seconds] - $start_time }] s"
