# hold slack of the flow against sign-off, endpoint by endpoint, and the repair margin that follows
lassign $argv timing_dir report
set views [lrange $argv 2 end]
set corners {slow SS fast FF}
set modes {func shift capture}
set near_ps 30.0

proc read_slack { file } {
  set slack [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    lassign $line corner endpoint value
    dict set slack $corner $endpoint $value
  }
  close $channel
  return $slack
}

# the least hold slack of each endpoint over the sign-off modes, in ps
proc read_signoff { timing_dir corner modes } {
  set slack [dict create]
  foreach mode $modes {
    set file [file join $timing_dir $mode $corner sta.tsv]
    if { ![file readable $file] } {
      error "hold margin: $file is missing"
    }
    set channel [open $file]
    set rows 0
    while { [gets $channel line] >= 0 } {
      set fields [split $line \t]
      if { [lindex $fields 0] ne "slack" || [lindex $fields 1] ne "min" } {
        continue
      }
      set endpoint [lindex $fields 5]
      set value [expr { [lindex $fields 4] * 1000.0 }]
      if { ![dict exists $slack $endpoint] || $value < [dict get $slack $endpoint] } {
        dict set slack $endpoint $value
      }
      incr rows
    }
    close $channel
    if { $rows == 0 } {
      error "hold margin: no hold slack in $file"
    }
  }
  return $slack
}

proc quantile { values share } {
  lindex $values [expr { int($share * ([llength $values] - 1)) }]
}

set channel [open $report w]
puts $channel "sign-off hold slack less the flow's, per endpoint, in ps"
puts $channel "sign-off: $timing_dir, the least of [join $modes {, }] at each corner"
puts $channel "near: endpoints under $near_ps ps in the flow's view"
puts $channel [format "\n%-6s %-10s %-4s %9s %8s %8s %8s %8s %8s %9s %9s" corner view set endpoints least 0.1% 1% median most \
  "flow wns" "sign-off"]
set derived ""
foreach {view file} $views {
  set flow [read_slack $file]
  foreach {corner signoff_corner} $corners {
    set signoff [read_signoff $timing_dir $signoff_corner $modes]
    set all {}
    set near {}
    set worst {}
    set missing 0
    dict for {endpoint value} [dict get $flow $corner] {
      if { ![dict exists $signoff $endpoint] } {
        incr missing
        continue
      }
      set difference [expr { [dict get $signoff $endpoint] - $value }]
      lappend all $difference
      if { $value < $near_ps } {
        lappend near $difference
        lappend worst [list $difference $endpoint $value [dict get $signoff $endpoint]]
      }
    }
    if { $missing > 0 } {
      puts $channel "$corner $view: $missing endpoints of the flow are not in sign-off"
    }
    set flow_wns [tcl::mathfunc::min {*}[dict values [dict get $flow $corner]]]
    set signoff_wns [tcl::mathfunc::min {*}[dict values $signoff]]
    foreach {name values} [list all $all near $near] {
      if { [llength $values] == 0 } {
        puts $channel [format "%-6s %-10s %-4s %9d" $corner $view $name 0]
        continue
      }
      set values [lsort -real $values]
      puts $channel [format "%-6s %-10s %-4s %9d %8.2f %8.2f %8.2f %8.2f %8.2f %9.2f %9.2f" $corner $view $name \
        [llength $values] [lindex $values 0] [quantile $values 0.001] [quantile $values 0.01] [quantile $values 0.5] \
        [lindex $values end] $flow_wns $signoff_wns]
    }
    foreach row [lrange [lsort -real -index 0 $worst] 0 4] {
      lassign $row difference endpoint value signoff_value
      puts $channel [format "    %8.2f  %s (flow %.2f, sign-off %.2f)" $difference $endpoint $value $signoff_value]
    }
    if { $view eq [lindex $views 0] && [llength $near] > 0 } {
      set shortfall [expr { int(ceil(-[lindex [lsort -real $near] 0])) }]
      if { $derived eq "" || $shortfall > $derived } {
        set derived [expr { max(0, $shortfall) }]
      }
    }
  }
}
if { $derived ne "" } {
  puts $channel "\nmargin: $derived ps, the largest shortfall of sign-off under the [lindex $views 0] view among the near endpoints\
    at either corner, rounded up"
}
close $channel
