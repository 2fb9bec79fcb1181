#!/usr/bin/env tclsh
# usage: tclsh flow/handoff_signoff.tcl RUN_FOLDER "VERDICT ..." FILE ...
package require json

lassign $argv run verdicts
set files [lrange $argv 2 end]

proc fail { text } {
  puts "FAIL $text"
  exit 1
}

proc sha256 { path } {
  lindex [exec sha256sum $path] 0
}

set report_path [file join $run report.json]
if { ![file readable $report_path] } {
  fail "no report.json in $run"
}
set channel [open $report_path r]
set report [json::json2dict [read $channel]]
close $channel

set verdict [dict get $report verdict]
puts "sign-off run: [file normalize $run]"
puts "verdict: SIGNOFF $verdict"

# the layout is named first and must be among what the run read, and every file read must match;
# a run that read several files of one name, such as an ECO's start and final layout, is held to
# the one at the same path
set inputs [dict get $report inputs]
foreach path $files {
  set name [file tail $path]
  set read [dict filter $inputs script {key value} { expr { [file normalize $key] eq [file normalize $path] } }]
  if { [dict size $read] == 0 } {
    set read [dict filter $inputs script {key value} { expr { [file tail $key] eq $name } }]
  }
  if { [dict size $read] == 0 } {
    if { $path eq [lindex $files 0] } {
      fail "the run did not read $name"
    }
    puts "not read: $name"
    continue
  }
  set hash [sha256 $path]
  dict for {key value} $read {
    if { $value ne $hash } {
      fail "the run read another $name ($key $value, here $hash)"
    }
    puts "read: $key, equal to $path"
  }
}

if { $verdict ni $verdicts } {
  fail "SIGNOFF $verdict is not among the verdicts that may be handed off ($verdicts)"
}
