#!/usr/bin/env tclsh
# usage: tclsh flow/handoff_manifest.tcl HANDOFF_FOLDER RUN_FOLDER RELEASE [SPARE_TABLE] > manifest
package require json

lassign $argv dir run release spare_table

# file, view, mode and corner, with a dash where the view serves every mode or corner
set views {
  vta.gds              gds           -      -
  vta.lef              lef           -      -
  vta_slow.lib         liberty       func   slow
  vta_fast.lib         liberty       func   fast
  vta.v                netlist       -      -
  vta_slow.spef        spef          -      slow
  vta_fast.spef        spef          -      fast
  vta_func.sdc         sdc           func   -
  vta_shift.sdc        sdc           shift  -
  vta_capture.sdc      sdc           capture -
  grade.tcl            grade         -      -
  write_grade.tcl      grade_script  -      -
  vta_clock_layers.rpt clock_layers  -      -
  vta_scan_chains.txt  scan_chains   shift  -
}
if { $spare_table ne "" } {
  lappend views $spare_table spare_cells - -
}

set commit [exec git rev-parse HEAD]
set changed [exec git status --porcelain]
set state [expr { $changed eq "" ? "clean" : "dirty" }]

set channel [open [file join $run report.json] r]
set report [json::json2dict [read $channel]]
close $channel
set figures [dict get $report figures]

puts "design: vta"
puts "release: $release"
puts "commit: $commit ($state)"
foreach line [split $changed \n] {
  if { $line ne "" } {
    puts "changed: [string trim $line]"
  }
}
puts "sign-off run: [file normalize $run]"
puts "verdict: SIGNOFF [dict get $report verdict]"
foreach figure {setup_slack_ns hold_slack_ns} {
  if { [dict exists $figures $figure] } {
    puts "$figure: [dict get $figures $figure]"
  }
}
puts ""

set format "%-22s %-13s %-6s %-6s %s"
puts [format $format file view mode corner sha256]
foreach {name view mode corner} $views {
  set path [file join $dir $name]
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts stderr "manifest: $path is missing or empty"
    exit 1
  }
  puts [format $format $name $view $mode $corner [lindex [exec sha256sum $path] 0]]
}
