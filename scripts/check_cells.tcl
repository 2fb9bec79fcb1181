# usage: CHECK_DEF=final.def [CHECK_EDIT=case.tcl] openroad -exit scripts/check_cells.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_lef $platform/lef/$key_macro.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set slvt_limit 25.0
# the grade's own limit on standard cells, 48,000 unless CHECK_CELL_LIMIT gives another
set cell_limit 48000
if { [info exists ::env(CHECK_CELL_LIMIT)] } {
  set cell_limit $::env(CHECK_CELL_LIMIT)
}

# a test case edits the design before it is checked
if { [info exists ::env(CHECK_EDIT)] } {
  source $::env(CHECK_EDIT)
}

# standard cells by threshold flavor; taps, fillers and decaps carry no logic and are left out
set count [dict create LVT 0 RVT 0 SLVT 0]
set area [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set physical 0
set unknown {}
# spare cells, named by CHECK_SPARE_PREFIX, are counted apart from the limit
set spare_prefix [expr { [info exists ::env(CHECK_SPARE_PREFIX)] ? $::env(CHECK_SPARE_PREFIX) : "" }]
set spares 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    continue
  }
  if { $spare_prefix ne "" && [string match $spare_prefix* [$inst getName]] } {
    incr spares
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP CORE_ANTENNACELL} || [$master isFiller] } {
    incr physical
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> suffix] } {
    lappend unknown [$master getName]
    continue
  }
  set flavor [dict get {SL SLVT L LVT R RVT} $suffix]
  dict incr count $flavor
  dict set area $flavor [expr { [dict get $area $flavor] + double([$master getWidth]) * [$master getHeight] }]
}

set cells [expr { [dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT] }]
set total_area [expr { [dict get $area LVT] + [dict get $area RVT] + [dict get $area SLVT] }]
set faults 0
if { [llength $unknown] > 0 } {
  puts "FAIL [llength $unknown] cells of no known flavor: [lrange [lsort -unique $unknown] 0 4]"
  incr faults
}
if { $cells == 0 } {
  puts "FAIL no standard cells in $::env(CHECK_DEF)"
  exit 1
}
puts [format "%-6s %7s %7s %8s" flavor cells share "of area"]
foreach flavor {LVT RVT SLVT} {
  puts [format "%-6s %7d %6.1f%% %7.1f%%" $flavor [dict get $count $flavor] \
    [expr { 100.0 * [dict get $count $flavor] / $cells }] [expr { 100.0 * [dict get $area $flavor] / $total_area }]]
}
puts "$cells standard cells, $physical taps, fillers and decaps left out"
if { $spare_prefix ne "" } {
  puts [format "%d spare cells left out, %.2f%% of the standard cells" $spares [expr { 100.0 * $spares / $cells }]]
}

if { $cells > $cell_limit } {
  puts "FAIL $cells standard cells, above $cell_limit"
  incr faults
} else {
  puts "pass $cells standard cells, at most $cell_limit"
}

set share [expr { 100.0 * [dict get $count SLVT] / $cells }]
if { $share > $slvt_limit } {
  puts [format "FAIL SLVT cells %.1f%% of standard cells, above %.0f%%" $share $slvt_limit]
  incr faults
} else {
  puts [format "pass SLVT cells %.1f%% of standard cells, at most %.0f%%" $share $slvt_limit]
}
exit [expr { $faults > 0 }]
