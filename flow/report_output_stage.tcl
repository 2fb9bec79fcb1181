source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

set stage $::env(OUTPUT_STAGE)
load_design $stage.odb $stage.sdc
set block [ord::get_db_block]
set report [open $::env(OUTPUT_STAGE_REPORT) w]

proc fail { text } {
  puts "FAIL output stage: $text"
  exit 1
}

proc center { box } {
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  microns [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# registers that a net reaches first, through any gates
proc fanout_registers { net } {
  set flops {}
  set gates [dict create]
  set queue [list $net]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_flop $inst] } {
        lappend flops $iterm
      } elseif { ![is_macro $inst] } {
        dict set gates [$inst getId] 1
        set output [output_iterm $inst]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  list [lsort -unique $flops] [dict size $gates]
}

# east outputs and the registers that drive them
set rows {}
set outputs 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || ![string match m_out_* [$bterm getName]] } {
    continue
  }
  incr outputs
  if { [$bterm getNet] eq "NULL" } {
    fail "[$bterm getName] has no net"
  }
  set found [register_sources [$bterm getNet]]
  if { [llength $found] == 0 } {
    fail "no register drives [$bterm getName]"
  }
  set pin [center [$bterm getBBox]]
  foreach entry $found {
    lassign $entry inst nets cells
    set span 0
    foreach net $nets {
      incr span [net_span $net]
    }
    lappend rows [list [distance $pin [center [$inst getBBox]]] [microns $span] $cells \
      [$bterm getName] [$inst getName]]
  }
}
if { $outputs == 0 } {
  fail "no m_out output port"
}
set rows [lsort -real -decreasing -index 0 $rows]
set total 0.0
foreach row $rows {
  set total [expr { $total + [lindex $row 0] }]
}
puts $report "$stage: east outputs, register to pin"
puts $report [format "  %d outputs, %d register to pin pairs, distance mean %.1f um, longest %.1f um" \
  $outputs [llength $rows] [expr { $total / [llength $rows] }] [lindex $rows 0 0]]
set spans [lsort -real -decreasing -index 1 $rows]
puts $report [format "  net span longest %.1f um (%s), worst 10 from %.1f to %.1f um" [lindex $spans 0 1] \
  [lindex $spans 0 3] [lindex $spans 0 1] [lindex $spans 9 1]]
puts $report "  distance um, net span um, cells between, pin, register"
foreach row [lrange $rows 0 9] {
  puts $report [format "  %7.1f %7.1f %3d  %s  %s" {*}$row]
}
foreach limit {10 20 40} {
  set beyond 0
  foreach row $rows {
    if { [lindex $row 0] > $limit } {
      incr beyond
    }
  }
  puts $report [format "  pairs beyond %d um: %d" $limit $beyond]
}

# registers behind m_out_tready
set ready [$block findBTerm m_out_tready]
if { $ready eq "NULL" || [$ready getNet] eq "NULL" } {
  fail "m_out_tready has no net"
}
lassign [fanout_registers [$ready getNet]] flops gates
if { [llength $flops] == 0 } {
  fail "m_out_tready reaches no register"
}
set pin [center [$ready getBBox]]
set far 0.0
set far_pin ""
set ready_pins {}
set pins [dict create]
foreach flop $flops {
  set name [[$flop getInst] getName]/[[$flop getMTerm] getName]
  lappend ready_pins $name
  set length [distance $pin [center [[$flop getInst] getBBox]]]
  if { $length > $far } {
    set far $length
    set far_pin $name
  }
  dict incr pins [[$flop getMTerm] getName]
}
puts $report "$stage: m_out_tready to the registers it reaches first"
puts $report [format "  %d registers (pins %s) through %d gates, farthest %.1f um at %s" \
  [llength $flops] $pins $gates $far $far_pin]

# setup at the slow corner on placement parasitics
# A database read back after global routing gives other parasitics than the
# routing session had, so from there on the stage's own log has the figures.
if { [string match 5_* $stage] } {
  puts $report "$stage: slow setup in the stage log, from the routing session"
  set groups {}
} else {
  estimate_parasitics -placement
  set groups [list \
    outputs [list -to [get_ports -filter "direction == output" m_out_*]] \
    m_out_tready [list -from [get_ports m_out_tready]] \
    "farthest from tready" [list -from [get_ports m_out_tready] -to [get_pins $far_pin]] \
    "into those registers" [list -from [all_registers -clock_pins] -to [get_pins $ready_pins]]]
  puts $report "$stage: slow setup on placement parasitics"
}
foreach {title args} $groups {
  set paths [find_timing_paths {*}$args -path_delay max -scenes slow -sort_by_slack \
    -group_path_count 10 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    fail "no timed path for $title"
  }
  set slacks {}
  foreach path $paths {
    lappend slacks [format %.1f [get_property $path slack]]
  }
  set worst [lindex $paths 0]
  set line [format "  %-21s worst %7.1f ps from %s to %s" $title [lindex $slacks 0] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if { [llength $slacks] > 1 } {
    append line ", next [join [lrange $slacks 1 end] " "]"
  }
  puts $report $line
}
if { [llength $groups] > 0 } {
  puts $report [format "  whole design          wns %7.1f ps" [worst_slack -max -scene slow]]
}
close $report

# worst path of each group in full
foreach {title args} $groups {
  report_checks {*}$args -path_delay max -scenes slow -fields {fanout cap slew nets} -digits 1
}
exec cat $::env(OUTPUT_STAGE_REPORT) >@ stdout
