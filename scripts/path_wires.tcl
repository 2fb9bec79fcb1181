# usage: PATHS_DEF=final.def PATHS_REPORTS="a.max b.min .." PATHS_TABLE=out.txt openroad -exit scripts/path_wires.tcl
set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_lef $kit/lef/$key_macro.lef
read_lef $kit/lef/fakeram7_256x256.lef
read_def $::env(PATHS_DEF)
source [file join [file dirname [info script]] .. flow util.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc fail { text } {
  puts "FAIL path wires: $text"
  exit 1
}

# one row per path of a report: slack, data path cells, wire, start, end
proc read_paths { file } {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  set rows {}
  foreach path [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
    lappend starts [lindex $path 0]
  }
  if { ![info exists starts] } {
    fail "no path in $file"
  }
  lappend starts [string length $text]
  for { set index 0 } { $index < [llength $starts] - 1 } { incr index } {
    set body [string range $text [lindex $starts $index] [expr { [lindex $starts [expr { $index + 1 }]] - 1 }]]
    if { ![regexp {Startpoint: (\S+)} $body -> start] || ![regexp {Endpoint: (\S+)} $body -> end]
         || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $body -> slack] } {
      fail "a path of $file cannot be read"
    }
    # the data path runs from the launch to the arrival line
    set arrival [string first "data arrival time" $body]
    set launch [regexp -indices -inline {\n[^\n]*/(CLK|GCLK) \(} [string range $body 0 $arrival]]
    set first [expr { [llength $launch] ? [lindex $launch 0 1] : 0 }]
    set data [string range $body $first $arrival]
    set cells [llength [regexp -all -inline {/[A-Z0-9]+ \([A-Za-z0-9_]+\)\n} $data]]
    set wire 0
    foreach {match net} [regexp -all -inline {\n\s+(\S+) \(net\)} $data] {
      set db_net [$::block findNet $net]
      if { $db_net eq "NULL" } {
        fail "net $net of $file is not in the layout"
      }
      incr wire [net_span $db_net]
    }
    lappend rows [list $slack $cells [expr { $wire / double($::units) }] $start $end]
  }
  return $rows
}

set table [open $::env(PATHS_TABLE) w]
foreach file $::env(PATHS_REPORTS) {
  set rows [lsort -real -index 0 [read_paths $file]]
  puts $table "[file tail $file]: slack ps, cells on the data path, wire um (sum of each net's pin box half perimeter), start, end"
  foreach row [lrange $rows 0 4] {
    puts $table [format "  %7.1f %3d %7.1f  %s -> %s" {*}$row]
  }
}
close $table
