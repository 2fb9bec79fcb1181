set platform $::env(FLOW_HOME)/platforms/asap7
# the spare group's cells
set cells {SDFHx2 INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x2 XOR2x2 TIELOx1}
set loads {2 5 10 15}
set input_transition 40
set transition_limit 75
# late cell derate with aging
set aging_derate [expr {1.05 * 1.06}]

# slow corner libraries
set libraries {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
suppress_msg 1212
foreach {group date} $libraries {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_${date}.lib*]
}
set_cmd_units -time ps -capacitance fF

# typical corner text
set typical {}
foreach {group date} $libraries {
  lappend typical [exec zcat -f [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_${date}.lib*]]
}
set channel [open $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set lef [read $channel]
close $channel

proc cell_width {master} {
  regexp -indices "MACRO $master\\s" $::lef start
  regexp -start [lindex $start 0] {SIZE\s+([0-9.]+)\s+BY} $::lef -> width
  return $width
}

# the kit gives no cell_leakage_power; its leakage_power without a
# condition is the average over the input states
proc cell_leakage {master} {
  foreach text $::typical {
    set start [string first "cell ($master)" $text]
    if {$start >= 0} {
      regexp -start $start {leakage_power \(\) \{\s*value : ([0-9.eE+-]+);\s*related_pg_pin : VDD;} $text -> value
      return $value
    }
  }
}

proc cell_pins {master direction} {
  set names {}
  foreach pin [get_lib_pins */$master/*] {
    if {[get_property $pin direction] eq $direction} {
      lappend names [get_name $pin]
    }
  }
  return $names
}

# one instance per timed input
set ports {}
set body {}
set arcs {}
set outputs {}
set count 0
foreach cell $cells {
  set master ${cell}_ASAP7_75t_R
  set inputs [cell_pins $master input]
  dict set outputs $cell [cell_pins $master output]
  foreach timed $inputs {
    set instance u[incr count]
    set connections [list ".[dict get $outputs $cell]\(y$count\)"]
    lappend ports y$count
    foreach pin $inputs {
      lappend connections ".$pin\(a${count}_$pin\)"
      lappend ports a${count}_$pin
    }
    append body "  $master $instance ([join $connections {, }]);\n"
    dict lappend arcs $cell [list $instance $timed $inputs y$count]
  }
}
set netlist [file tempfile netlist_file .v]
puts $netlist "module spare_cells ([join $ports {, }]);"
foreach port $ports {
  puts $netlist "  [expr {[string match y* $port] ? "output" : "input"}] $port;"
}
puts -nonewline $netlist $body
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_file
link_design spare_cells
file delete $netlist_file
set_input_transition $input_transition [all_inputs]

# other arcs disabled
dict for {cell instances} $arcs {
  foreach arc $instances {
    lassign $arc instance timed inputs
    foreach pin $inputs {
      set edges [get_timing_edges -from [get_pins $instance/$pin] -to [get_pins $instance/[dict get $outputs $cell]]]
      if {$pin ne $timed && $edges ne {}} {
        set_disable_timing $edges
      }
    }
  }
}

proc set_cell_load {cell load} {
  foreach arc [dict get $::arcs $cell] {
    set_load $load [get_ports [lindex $arc 3]]
  }
}

# worst arc delay and slew
proc worst_arc {cell load} {
  set_cell_load $cell $load
  set worst {0 0}
  foreach arc [dict get $::arcs $cell] {
    lassign $arc instance timed
    set output [get_pins $instance/[dict get $::outputs $cell]]
    foreach edge [get_timing_edges -from [get_pins $instance/$timed] -to $output] {
      foreach transition {rise fall} {
        set delay [get_property $edge delay_max_$transition]
        if {$delay > [lindex $worst 0]} {
          set worst [list $delay [get_property $output slew_max_$transition]]
        }
      }
    }
  }
  return $worst
}

# the limit takes the worst slew of any arc
proc worst_slew {cell load} {
  set_cell_load $cell $load
  set worst 0
  foreach arc [dict get $::arcs $cell] {
    set output [get_pins [lindex $arc 0]/[dict get $::outputs $cell]]
    set worst [expr {max($worst, [get_property $output slew_max_rise], [get_property $output slew_max_fall])}]
  }
  return $worst
}

# load at slew limit
proc limit_load {cell} {
  set low 0.0
  set high 50.0
  if {[worst_slew $cell $low] >= $::transition_limit} { return "<0" }
  if {[worst_slew $cell $high] < $::transition_limit} { return ">50" }
  for {set step 0} {$step < 20} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[worst_slew $cell $middle] < $::transition_limit} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return [format %.2f $high]
}

puts "rvt cells at the ss corner, input slew $input_transition ps, leakage at tt"
puts "max_input: largest input pin capacitance, aged_5fF: delay at 5 fF times [format %.4f $aging_derate],"
puts "load_75ps: load at which the worst arc slew reaches $transition_limit ps"
set header [format "%-9s %6s %7s %9s %8s" cell width area max_input leakage]
set units [format "%-9s %6s %7s %9s %8s" {} um um2 fF pW]
foreach load $loads {
  append header [format " %13s" "${load}fF"]
  append units [format " %13s" "delay/slew ps"]
}
puts "$header [format {%8s %9s} aged_5fF load_75ps]"
puts "$units [format {%8s %9s} ps fF]"
foreach cell $cells {
  set master ${cell}_ASAP7_75t_R
  set capacitance {}
  foreach pin [cell_pins $master input] {
    lappend capacitance [get_property [get_lib_pins */$master/$pin] capacitance]
  }
  set capacitance [expr {$capacitance eq {} ? "-" : [format %.3f [tcl::mathfunc::max {*}$capacitance]]}]
  set line [format "%-9s %6.3f %7.5f %9s %8.1f" $cell [cell_width $master] \
    [get_property [get_lib_cells */$master] area] $capacitance [cell_leakage $master]]
  if {![dict exists $arcs $cell]} {
    puts "$line[string repeat [format { %13s} -] [llength $loads]] [format {%8s %9s} - -]"
    continue
  }
  foreach load $loads {
    lassign [worst_arc $cell $load] delay slew
    append line [format " %6.1f/%6.1f" $delay $slew]
    if {$load == 5} { set aged [expr {$delay * $aging_derate}] }
  }
  puts "$line [format {%8.1f %9s} $aged [limit_load $cell]]"
}

# A change through one spare gate: a NAND2x1 driver takes d um of wire to
# the spare's first input, and the spare takes d um back to a register pin,
# against the driver beside the pin. Cell delays are aged; each leg adds the
# Elmore delay of its wire.
set gates {INVx1 NAND2x1 NOR2x1 AOI21x1 OAI21x1 AO22x2 XOR2x2}
set distances {15 17 19 21}
set wire_cap 0.173
set wire_res 0.0323
set register_pin 0.9

set ports {a0 b0 y0}
set body "  NAND2x1_ASAP7_75t_R driver0 (.A(a0), .B(b0), .Y(y0));\n"
set paths {}
set count 0
foreach gate $gates {
  set master ${gate}_ASAP7_75t_R
  set inputs [cell_pins $master input]
  set output [cell_pins $master output]
  foreach distance $distances {
    incr count
    lappend ports a$count b$count y$count
    append body "  NAND2x1_ASAP7_75t_R driver$count (.A(a$count), .B(b$count), .Y(n$count));\n"
    set connections [list ".[lindex $inputs 0](n$count)" ".$output\(y$count\)"]
    foreach pin [lrange $inputs 1 end] {
      lappend ports s${count}_$pin
      lappend connections ".$pin\(s${count}_$pin\)"
    }
    append body "  $master spare$count ([join $connections {, }]);\n"
    lappend paths [list $gate $distance $count [lindex $inputs 0]]
  }
}
set netlist [file tempfile netlist_file .v]
puts $netlist "module spare_paths ([join $ports {, }]);"
foreach port $ports {
  puts $netlist "  [expr {[string match y* $port] ? "output" : "input"}] $port;"
}
puts $netlist "  wire [join [lmap path $paths { string cat n [lindex $path 2] }] {, }];"
puts -nonewline $netlist $body
puts $netlist "endmodule"
close $netlist
read_verilog $netlist_file
link_design spare_paths
file delete $netlist_file
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [all_inputs]
set_output_delay 0 -clock virtual [all_outputs]
set_input_transition $input_transition [all_inputs]
set_load [expr {$register_pin + $wire_cap}] [get_ports y0]

proc arrival { port } {
  expr {1000 - [get_property [find_timing_paths -to [get_ports $port] -path_delay max] slack]}
}
proc worst_pin_slew { pin } {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
proc elmore { distance load } {
  expr {$::wire_res * $distance * ($::wire_cap * $distance / 2 + $load)}
}

set direct [arrival y0]
puts ""
puts "added delay of a change through one spare gate at d um (aged, ps), the driver's and the spare's output transition (ps)"
set header [format "%-9s" gate]
foreach distance $distances {
  append header [format " %19s" "d = $distance"]
}
puts $header
foreach gate $gates {
  set line [format "%-9s" $gate]
  foreach path [lsearch -all -inline -index 0 $paths $gate] {
    lassign $path gate distance count input
    set_load [expr {$wire_cap * $distance}] [get_nets n$count]
    set_load [expr {$wire_cap * $distance + $register_pin}] [get_ports y$count]
    set input_pin [get_pins spare$count/$input]
    set input_load [get_property [get_lib_pins */${gate}_ASAP7_75t_R/$input] capacitance]
    set added [expr {$aging_derate * ([arrival y$count] - $direct) + [elmore $distance $input_load] + \
      [elmore $distance $register_pin]}]
    append line [format " %7.1f %5.1f %5.1f" $added [worst_pin_slew $input_pin] [worst_pin_slew [get_ports y$count]]]
  }
  puts $line
}
