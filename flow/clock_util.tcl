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
