#!/usr/bin/env tclsh
# usage: tclsh flow/grade.tcl [output folder]

set out_dir [expr {[llength $argv] ? [lindex $argv 0] : "build/grade"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_dir $flow_home/platforms/asap7
set lib_dir $kit_dir/lib/NLDM

proc fail {message} {
  puts stderr "grade: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path r]
  if {[string match *.gz $path]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  return $text
}

# grade targets
set ocv 0.05
set aging 0.06
set typical_view_ocv 0.10
set data_transition_ps 75.0
set clock_transition_ps 45.0
set clock_layers {M6 M7}

# liberty of the corners used, named as the platform names them
set templates [lsort -unique [regexp -all -inline {asap7sc7p5t_[A-Z]+_PLACEHOLDERVT_(?:SS|FF)_nldm_[0-9]+\.lib(?:\.gz)?} [read_text $kit_dir/config.mk]]]
if {[llength $templates] != 10} { fail "expected 10 slow and fast library names in $kit_dir/config.mk, found [llength $templates]" }
set libs {}
foreach template $templates {
  foreach vt {R L SL} {
    lappend libs $lib_dir/[string map [list PLACEHOLDER $vt] $template]
  }
}
set macros {fakeram7_256x32 fakeram7_256x256}
foreach macro $macros {
  lappend libs $lib_dir/$macro.lib
}

# kit transition limit
set kit_transition_ps {}
foreach lib $libs {
  set text [read_text $lib]
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} { fail "no time unit in $lib" }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set limits [regexp -all -inline {max_transition\s*:\s*([0-9.eE+-]+)\s*;} $text]
  if {![llength $limits]} { fail "no transition limit in $lib" }
  foreach {match value} $limits {
    set value [expr {$value * $scale}]
    if {$kit_transition_ps eq "" || $value < $kit_transition_ps} {
      set kit_transition_ps $value
      set kit_transition_lib [file tail $lib]
    }
  }
}
set data_transition_ps [expr {min($data_transition_ps, $kit_transition_ps)}]
set clock_transition_ps [expr {min($clock_transition_ps, $kit_transition_ps)}]

# macros with only a typical view
foreach macro $macros {
  set text [read_text $lib_dir/$macro.lib]
  if {[llength [glob -nocomplain $lib_dir/${macro}_*.lib*]]} { fail "$macro has corner views; the typical-view derate would not apply" }
  if {![regexp {operating_conditions\s*\(\s*(tt[^)]*)\)} $text -> conditions]} { fail "$macro is not characterised at a typical corner" }
}

# clock layers from the technology lef
set tech_lef [glob -nocomplain $kit_dir/lef/asap7_tech_*.lef]
if {[llength $tech_lef] != 1} { fail "expected one technology LEF in $kit_dir/lef" }
set lef [read_text [lindex $tech_lef 0]]
foreach layer $clock_layers {
  if {![regexp "\nLAYER $layer\n(.*?)\nEND $layer\n" $lef -> body]} { fail "$layer is not in [lindex $tech_lef 0]" }
  if {![regexp {TYPE ROUTING} $body]} { fail "$layer is not a routing layer" }
  regexp {DIRECTION (\w+)} $body -> direction($layer)
  regexp {PITCH ([0-9.]+)} $body -> pitch($layer)
  regexp {WIDTH ([0-9.]+)} $body -> width($layer)
}

# clock wire rc from the platform
set rc_text [read_text $kit_dir/setRC.tcl]
set resistance 0.0
set capacitance 0.0
foreach layer $clock_layers {
  if {![regexp "set_layer_rc -layer $layer -resistance (\[0-9.eE+-\]+) -capacitance (\[0-9.eE+-\]+)" $rc_text -> r c]} {
    fail "no wire RC for $layer in $kit_dir/setRC.tcl"
  }
  set resistance [expr {$resistance + $r / [llength $clock_layers]}]
  set capacitance [expr {$capacitance + $c / [llength $clock_layers]}]
}

# derates by corner role
set derate(slow,cell_late) [expr {(1 + $ocv) * (1 + $aging)}]
set derate(slow,macro_late) [expr {(1 + $typical_view_ocv) * (1 + $aging)}]
foreach role {fast typical} {
  set derate($role,cell_late) [expr {1 + $ocv}]
  set derate($role,macro_late) [expr {1 + $typical_view_ocv}]
}
foreach role {slow fast typical} {
  set derate($role,cell_early) [expr {1 - $ocv}]
  set derate($role,net_late) [expr {1 + $ocv}]
  set derate($role,net_early) [expr {1 - $ocv}]
  set derate($role,macro_early) [expr {1 - $typical_view_ocv}]
}

# write
file mkdir $out_dir
set tcl [open $out_dir/grade.tcl w]
puts $tcl "# written by flow/grade.tcl from $kit_dir"
puts $tcl "# tightest kit transition limit $kit_transition_ps ps ($kit_transition_lib)"
puts $tcl "set grade(kit) [list $kit_dir]"
puts $tcl "set grade(kit_transition_ps) [format %.1f $kit_transition_ps]"
puts $tcl "set grade(data_transition_ps) [format %.1f $data_transition_ps]"
puts $tcl "set grade(clock_transition_ps) [format %.1f $clock_transition_ps]"
foreach key [lsort [array names derate]] {
  puts $tcl "set grade(derate,$key) [format %.4f $derate($key)]"
}
puts $tcl "set grade(typical_view_macros) [list $macros]"
puts $tcl "set grade(clock_layers) [list $clock_layers]"
foreach layer $clock_layers {
  puts $tcl "set grade(clock_layer,$layer) [list [list direction $direction($layer) pitch $pitch($layer) width $width($layer)]]"
}
puts $tcl "set grade(clock_wire_resistance) [format %.5e $resistance]"
puts $tcl "set grade(clock_wire_capacitance) [format %.5e $capacitance]"
close $tcl

set mk [open $out_dir/grade.mk w]
puts $mk "# written by flow/grade.tcl from $kit_dir"
puts $mk "GRADE_DATA_TRANSITION_PS = [format %.1f $data_transition_ps]"
puts $mk "GRADE_CLOCK_TRANSITION_PS = [format %.1f $clock_transition_ps]"
puts $mk "GRADE_CLOCK_LAYERS = $clock_layers"
puts $mk "GRADE_CLOCK_MIN_LAYER = [lindex $clock_layers 0]"
puts $mk "GRADE_CLOCK_MAX_LAYER = [lindex $clock_layers end]"
puts $mk "GRADE_TCL = [file join [pwd] $out_dir grade.tcl]"
close $mk

puts "grade: data ${data_transition_ps} ps, clock ${clock_transition_ps} ps, slow late cell derate [format %.4f $derate(slow,cell_late)], clock layers $clock_layers"
