# usage: READ_BACK_VIEW=lef|liberty|netlist READ_BACK_DIR=handoff [READ_BACK_MODE=func] [READ_BACK_CORNER=slow]
#   READ_BACK_PORTS=ports.txt sta -exit scripts/read_back.tcl (openroad for lef)
set view $::env(READ_BACK_VIEW)
set dir $::env(READ_BACK_DIR)
set kit $::env(FLOW_HOME)/platforms/asap7
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another, and the feature banks'
set macros [list [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }] fakeram7_256x256]

proc fail { text } {
  puts "FAIL $::view: $text"
  exit 1
}

# the corner's cell libraries as the kit's settings name them, since the
# kit also holds later issues of some libraries that the flow does not read
proc kit_liberty { corner } {
  set channel [open $::kit/config.mk r]
  set settings [read $channel]
  close $channel
  set tag [dict get {slow SS fast FF} $corner]
  set pattern "asap7sc7p5t_\[A-Z\]+_PLACEHOLDERVT_${tag}_nldm_\[0-9\]+\\.lib(?:\\.gz)?"
  set files {}
  foreach template [lsort -unique [regexp -all -inline $pattern $settings]] {
    foreach flavor {R L SL} {
      lappend files $::kit/lib/NLDM/[string map [list PLACEHOLDER $flavor] $template]
    }
  }
  if { [llength $files] != 15 } {
    fail "expected 15 cell libraries of the $corner corner in the kit, found [llength $files]"
  }
  foreach file $files {
    read_liberty $file
  }
  foreach macro $::macros {
    read_liberty $::kit/lib/NLDM/$macro.lib
  }
}

proc write_ports { lines } {
  set channel [open $::env(READ_BACK_PORTS) w]
  puts $channel [join [lsort $lines] \n]
  close $channel
}

proc bus_count { names } {
  llength [lsort -unique [lmap name $names { regsub {\[[0-9]+\]$} $name {} }]]
}

# abstract, over the kit's technology, cells and macros
proc read_lef_view { } {
  read_lef $::kit/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $::kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $::macros {
    read_lef $::kit/lef/$macro.lef
  }
  read_lef $::dir/vta.lef

  set master NULL
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster vta]
    if { $found ne "NULL" } {
      set master $found
    }
  }
  if { $master eq "NULL" } {
    fail "vta.lef holds no macro vta"
  }
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set ports {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if { [$mterm getSigType] in {POWER GROUND} } {
      lappend supplies $name
      continue
    }
    if { [llength [$mterm getMPins]] == 0 } {
      fail "pin $name has no shape"
    }
    lappend ports "$name [string tolower [$mterm getIoType]]"
  }
  set layers [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
  puts [format "lef: macro vta %.3f x %.3f um, class %s, %d signal pins, supply pins %s" \
    [expr { double([$master getWidth]) / $units }] [expr { double([$master getHeight]) / $units }] \
    [$master getType] [llength $ports] [join [lsort $supplies] { }]]
  puts "lef: obstructions on [join $layers { }]"
  if { [llength $supplies] == 0 } {
    fail "no power or ground pin"
  }
  write_ports $ports
  set channel [open $::env(READ_BACK_PORTS).size w]
  puts $channel [format "%.3f %.3f" [expr { double([$master getWidth]) / $units }] [expr { double([$master getHeight]) / $units }]]
  puts $channel [join [lsort $supplies] { }]
  close $channel
}

# timing model of one corner, beside the kit's cells of that corner
proc read_liberty_view { corner } {
  kit_liberty $corner
  read_liberty $::dir/vta_$corner.lib
  set cell [get_lib_cells -quiet vta_$corner/vta]
  if { [llength $cell] != 1 } {
    fail "vta_$corner.lib holds no cell vta"
  }
  # a bus is listed both whole and by bit, and only its bits are ports
  set pins [get_lib_pins vta_$corner/vta/*]
  set names [lmap pin $pins { get_name $pin }]
  set buses [lsort -unique [lmap name $names { regsub {\[[0-9]+\]$} $name {} }]]
  set ports {}
  foreach pin $pins name $names {
    if { $name ni $buses || [lsearch -glob $names "$name\\\[*"] < 0 } {
      lappend ports "$name [get_property $pin direction]"
    }
  }
  puts "liberty $corner: library vta_$corner, cell vta, [llength $ports] ports in [bus_count [lmap port $ports { lindex $port 0 }]] buses and pins"
  write_ports $ports
}

# routed netlist, linked to the kit, with the corner's parasitics and the mode's constraints
proc read_netlist_view { mode corner } {
  kit_liberty $corner
  read_verilog $::dir/vta.v
  link_design vta
  set ports {}
  foreach port [get_ports *] {
    lappend ports "[get_full_name $port] [get_property $port direction]"
  }
  puts "netlist $mode $corner: vta linked, [llength [get_cells *]] instances, [llength [get_nets *]] nets,\
    [llength $ports] ports in [bus_count [lmap port $ports { lindex $port 0 }]] buses and pins"
  write_ports $ports

  read_spef $::dir/vta_$corner.spef
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
       || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial] } {
    fail "no annotation report from read_spef"
  }

  # a driver with no load has no wire to extract
  set loaded {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if { $name eq "" || [string match Found* $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      set pin [get_ports -quiet $name]
    }
    if { [llength $pin] != 1 } {
      fail "unannotated driver $name is not in the netlist"
    }
    if { [string first / $name] >= 0 } {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if { [llength $net] == 0 || $net eq "NULL" } {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if { [llength $loads] + [llength $outputs] > 0 } {
      lappend loaded $name
    }
  }
  set drivers [llength [get_pins -quiet -hierarchical * -filter "direction == output"]]
  incr drivers [llength [get_ports -quiet -filter "direction == input" *]]
  puts "spef $corner: $drivers drivers, $unannotated unannotated ([expr { $unannotated - [llength $loaded] }] without load),\
    $partial partially annotated, [llength $loaded] loaded nets without parasitics"
  if { [llength $loaded] > 0 } {
    fail "[llength $loaded] loaded nets have no parasitics in vta_$corner.spef, first [lrange $loaded 0 4]"
  }
  if { $partial > 0 } {
    fail "$partial drivers are partly annotated in vta_$corner.spef"
  }

  # the mode's constraints as the level above reads them, with the kit and
  # the views alone: a file sourced from elsewhere, an error or a warning fails
  set ::VTA_ROLE $corner
  rename ::source ::read_back_source
  proc ::source { args } {
    set file [file normalize [lindex $args end]]
    if { [file dirname $file] ne [file normalize $::dir] } {
      error "the constraints source $file, which is not a hand-off view"
    }
    uplevel 1 [list ::read_back_source {*}$args]
  }
  sta::redirect_string_begin
  set status [catch { read_sdc $::dir/vta_$mode.sdc } error]
  set messages [sta::redirect_string_end]
  rename ::source {}
  rename ::read_back_source ::source
  if { $status } {
    fail "vta_$mode.sdc: $error"
  }
  set problems [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
  if { [llength $problems] > 0 } {
    fail "vta_$mode.sdc gives [llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
  set clocks [lmap clock [all_clocks] { format "%s %g" [get_name $clock] [get_property $clock period] }]
  puts "sdc $mode $corner: clocks [join $clocks {, }],\
    [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"

  # every endpoint timed, with the kit's own cell models
  with_output_to_variable setup { check_setup -verbose }
  set findings [lsearch -all -inline -regexp [split $setup \n] {^\S}]
  set unconstrained 0
  foreach finding $findings {
    puts "sdc $mode $corner: check_setup: $finding"
    regexp {There are (\d+) unconstrained endpoints} $finding -> unconstrained
  }
  puts "sdc $mode $corner: $unconstrained unconstrained endpoints"
  if { [llength $findings] > 0 } {
    puts $setup
    fail "check_setup in $mode at the $corner corner: [lindex $findings 0]"
  }
  puts "sdc $mode $corner: check_setup clean"

  if { $mode eq "capture" } {
    check_capture_hold $corner
  }
  puts [format "timing $mode $corner: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [worst_slack -max] [worst_slack -min]]
  if { [info exists ::env(READ_BACK_PATHS)] } {
    write_worst_paths $::env(READ_BACK_PATHS) $mode $corner
  }
}

# Flow hold repair reads func with scan_en left free, which covers func and
# shift. Capture differs from func only in test_mode, so it adds hold paths
# only through the logic that test_mode reaches past its buffers. None may
# pass there.
proc check_capture_hold { corner } {
  set loads {}
  set nets [get_nets test_mode]
  while { [llength $nets] > 0 } {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if { [regexp {^(BUF|INV|HB)} [get_property $cell ref_name]] } {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $cell
      }
    }
    set nets $next
  }
  if { [llength $loads] == 0 } {
    fail "test_mode reaches no logic"
  }
  set names [lsort -unique [lmap cell $loads { get_full_name $cell }]]
  set through {}
  foreach name $names {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
    if { [llength $paths] > 0 } {
      lappend through $name
    }
  }
  puts "capture $corner: test_mode reaches [llength $names] cells past its buffers: [join $names {, }]"
  if { [llength $through] > 0 } {
    fail "capture at the $corner corner has hold paths through [join $through {, }], which func and shift do not time"
  }
  puts "capture $corner: no hold path passes them"
}

# the worst setup and hold paths by endpoint, with their nets, for the run
# record; scripts/path_wires.tcl measures the nets in the layout
proc write_worst_paths { file mode corner } {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {net} -digits 1 > $file.max
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {net} -digits 1 > $file.min
}

if { [catch {
  switch $view {
    lef { read_lef_view }
    liberty { read_liberty_view $::env(READ_BACK_CORNER) }
    netlist { read_netlist_view $::env(READ_BACK_MODE) $::env(READ_BACK_CORNER) }
    default { fail "unknown view $view" }
  }
} message] } {
  fail $message
}
puts "$view: read"
