proc grade_file { } {
  if { [info exists ::env(VTA_GRADE)] } {
    return $::env(VTA_GRADE)
  }
  file join $::env(FLOW_SCRIPTS) .. build grade grade.tcl
}

proc clock_layer_range { layers } {
  return "[lindex $layers 0]-[lindex $layers end]"
}

# a clock pin of a register, clock gate or macro
proc is_clock_sink { iterm } {
  set inst [$iterm getInst]
  if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
    return 0
  }
  if { [is_macro $inst] } {
    return [expr { [[$iterm getMTerm] getName] eq "clk" }]
  }
  expr { [[$iterm getMTerm] getSigType] eq "CLOCK" && ![is_buffer $inst] }
}

proc is_clock_gate { inst } {
  string match ICG* [[$inst getMaster] getName]
}

# nets of a clock from its port: through buffers and inverters, and through
# clock gates unless ungated is asked
proc clock_nets { port { ungated 0 } } {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] || (!$ungated && [is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK") } {
        set out [output_iterm $inst]
        if { $out ne "NULL" && [$out getNet] ne "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc clock_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [is_clock_sink $iterm] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# nets of the leaf buffers, which reach a clock pin of a register or macro
proc is_leaf_net { net } {
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    if { [is_flop $inst] || [is_macro $inst] } {
      return 1
    }
  }
  return 0
}

# clock nets above the leaf buffers
proc trunk_nets { } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "CLOCK" && ![is_leaf_net $net] } {
      lappend nets $net
    }
  }
  return $nets
}

proc iterm_center { iterm } {
  set box [$iterm getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# a buffer in the row under a clock port's pin, which takes over the net's
# loads, so that the driver outside the block sees only its input
proc buffer_port { net master_name } {
  set block [ord::get_db_block]
  set bterm [lindex [$net getBTerms] 0]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_port_buffer]
  set out [odb::dbNet_create $block ${name}_port]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [pin_of $buffer A] connect $net
  [pin_of $buffer Y] connect $out
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { [$core yMax] - [dbu 1.0] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# worst transition at the sinks of a net, and over every clock net
proc worst_sink_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] == 0 } {
      continue
    }
    set slew [get_property [lindex $pin 0] slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc worst_clock_slew { } {
  set worst 0.0
  foreach port {clk_core pclk} {
    foreach net [clock_nets $port] {
      set worst [expr { max($worst, [worst_sink_slew $net]) }]
    }
  }
  return $worst
}

# clock drivers stepped up the tree's buffer sizes until the sinks of each net
# meet the target; a pass repeats for the nets above, whose loads grew. A
# clock port whose own net is too slow gets port_buffer under its pin, if one
# is given.
proc size_clock_tree { stage target sizes port_buffer } {
  set resized {}
  set largest {}
  set buffered_ports {}
  for { set pass 0 } { $pass < 3 } { incr pass } {
    set changed 0
    foreach port {clk_core pclk} {
      foreach net [clock_nets $port] {
        set slew [worst_sink_slew $net]
        if { $slew <= $target } {
          continue
        }
        set driver [driver_iterm $net]
        if { $driver eq "NULL" && [llength [$net getBTerms]] > 0 } {
          # its wire keeps the extracted load of the old net until routed again
          if { [lsearch -exact $buffered_ports [$net getName]] >= 0 } {
            continue
          }
          if { [[ord::get_db_block] findInst [$net getName]_port_buffer] ne "NULL" } {
            puts [format "%s: %s reaches %.1f ps with its root buffer already under the pin" $stage [$net getName] $slew]
            continue
          }
          if { $port_buffer eq "" } {
            puts [format "%s: %s reaches %.1f ps at its pin" $stage [$net getName] $slew]
            continue
          }
          lappend buffered_ports [$net getName]
          set buffer [buffer_port $net $port_buffer]
          puts [format "%s: %s reaches %.1f ps, %s added under its pin" $stage [$net getName] $slew [$buffer getName]]
          lappend resized $buffer
          set changed 1
          continue
        }
        set inst [expr { $driver eq "NULL" ? "NULL" : [$driver getInst] }]
        set index [expr { $inst eq "NULL" ? -1 : [lsearch -exact $sizes [[$inst getMaster] getName]] }]
        if { $index < 0 } {
          puts [format "%s: %s reaches %.1f ps, its driver is not a tree buffer" $stage [$net getName] $slew]
          continue
        }
        if { $index == [llength $sizes] - 1 } {
          if { [lsearch -exact $resized $inst] < 0 && [lsearch -exact $largest $inst] < 0 } {
            puts [format "%s: %s reaches %.1f ps behind %s, the largest size" $stage [$net getName] $slew [$inst getName]]
            lappend largest $inst
          }
          continue
        }
        set before [[$inst getMaster] getName]
        while { $slew > $target && $index < [llength $sizes] - 1 } {
          incr index
          replace_cell [get_cells [$inst getName]] [lindex $sizes $index]
          set slew [worst_sink_slew $net]
        }
        puts [format "%s: %s %s to %s, its sinks at %.1f ps" $stage [$inst getName] $before [lindex $sizes $index] $slew]
        if { [lsearch -exact $resized $inst] < 0 } {
          lappend resized $inst
        }
        set changed 1
      }
    }
    if { !$changed } {
      break
    }
  }
  return $resized
}

# each macro with the clock gate of its own that drives its clk pin; anything
# else in front of a macro's clock stops the flow
proc bank_clock_gates { stage } {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![is_macro $inst] } {
      continue
    }
    set pin [pin_of $inst clk]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      error "$stage: macro [$inst getName] has no connected clk pin"
    }
    set net [$pin getNet]
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      error "$stage: the clk pin of macro [$inst getName] has no driver on [$net getName]"
    }
    set gate [$driver getInst]
    if { ![is_clock_gate $gate] || [[$driver getMTerm] getName] ne "GCLK" } {
      error "$stage: the clk pin of macro [$inst getName] is driven by [$gate getName]\
        ([[$gate getMaster] getName]), not by a clock gate"
    }
    if { [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      error "$stage: clock gate [$gate getName] drives more than the clk pin of macro [$inst getName]"
    }
    lappend gates [list $inst $gate]
  }
  return $gates
}

# transition of a bank clock, the worse of the gate's output and the macro pin
# The timer gives the driver pin a slower rise than the pin it drives, and
# the limit report holds the driver pin to the clock limit too.
proc bank_clock_slew { macro gate } {
  set net [[pin_of $macro clk] getNet]
  set output [get_pins -quiet "[$gate getName]/GCLK"]
  set slew [worst_sink_slew $net]
  if { [llength $output] > 0 } {
    set slew [expr { max($slew, [get_property [lindex $output 0] slew_max]) }]
  }
  return $slew
}

# bank clock gates stepped up their sizes until the gate's output and the
# macro's clock pin meet the target
proc size_bank_clock_gates { stage target sizes } {
  set resized {}
  foreach entry [bank_clock_gates $stage] {
    lassign $entry macro gate
    set slew [bank_clock_slew $macro $gate]
    set before [[$gate getMaster] getName]
    set index [lsearch -exact $sizes $before]
    if { $index < 0 } {
      error "$stage: clock gate [$gate getName] is a $before, which is not among $sizes"
    }
    if { $slew <= $target || $index == [llength $sizes] - 1 } {
      continue
    }
    unset_dont_touch [get_cells [$gate getName]]
    while { $slew > $target && $index < [llength $sizes] - 1 } {
      incr index
      replace_cell [get_cells [$gate getName]] [lindex $sizes $index]
      set slew [bank_clock_slew $macro $gate]
    }
    set_dont_touch [get_cells [$gate getName]]
    puts [format "%s: %s %s to %s, %s/clk at %.1f ps" $stage [$gate getName] $before [lindex $sizes $index] \
      [$macro getName] $slew]
    lappend resized $gate
  }
  return $resized
}

# the transition at every macro clock pin, and a stop if one is over the target
proc check_bank_clocks { stage target } {
  set over 0
  foreach entry [bank_clock_gates $stage] {
    lassign $entry macro gate
    set slew [bank_clock_slew $macro $gate]
    puts [format "%s: %s/clk at %.1f ps behind %s (%s)" $stage [$macro getName] $slew [$gate getName] \
      [[$gate getMaster] getName]]
    if { $slew > $target } {
      incr over
    }
  }
  if { $over > 0 } {
    error "$stage: $over macro clock pins over the target of $target ps"
  }
}
