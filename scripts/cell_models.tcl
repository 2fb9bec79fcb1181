# usage: CELL_MODELS=cells.v yosys -c scripts/cell_models.tcl
yosys -import
set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(CELL_MODELS)

# the clock gates have a state table in place of a function, so they are written below
foreach flavor {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    set library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_*.lib*]
    read_liberty -ignore_miss_func [lindex $library 0]
  }
}
write_verilog -noattr $output.liberty

set channel [open $output.liberty]
set models [read $channel]
close $channel
set defined [dict create]
foreach {match name} [regexp -all -inline -line {^module\s+(\w+)} $models] {
  dict set defined $name 1
}
set channel [open $output w]
puts -nonewline $channel $models

# clock gates: enable latched while the clock is low
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib*] {
  set text [exec zcat -f $library]
  foreach {match name} [regexp -all -inline {cell\s*\(\s*(ICG\w+)\s*\)} $text] {
    if { [dict exists $defined $name] } {
      continue
    }
    puts $channel "module $name (GCLK, ENA, SE, CLK);"
    puts $channel "  output GCLK;"
    puts $channel "  input ENA, SE, CLK;"
    puts $channel "  reg enabled;"
    puts $channel "  always @(*) if (!CLK) enabled = ENA | SE;"
    puts $channel "  assign GCLK = CLK & enabled;"
    puts $channel "endmodule"
    dict set defined $name 1
  }
}

# taps, fillers and decaps carry no signal
foreach flavor {R L SL} {
  set lef [open $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  set text [read $lef]
  close $lef
  foreach {match name class} [regexp -all -inline {MACRO\s+(\w+)\s+CLASS\s+([A-Z ]+?)\s*;} $text] {
    if { $class in {{CORE WELLTAP} {CORE SPACER} ENDCAP} && ![dict exists $defined $name] } {
      puts $channel "module $name ();"
      puts $channel "endmodule"
      dict set defined $name 1
    }
  }
}
close $channel
file delete $output.liberty
puts "[dict size $defined] cell models in $output"
