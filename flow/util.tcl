proc scan_twin { master_name } {
  if { [regexp {^DFFHQN?x(\d)_(ASAP7_75t_\w+)$} $master_name -> drive flavor] } {
    return "SDFHx${drive}_$flavor"
  }
  return ""
}

proc is_flop { inst } {
  set name [[$inst getMaster] getName]
  expr { [scan_twin $name] ne "" || [string match SDFH* $name] }
}

# buffers and inverters, the clock kinds too, which repair may choose for data
proc is_buffer { inst } {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# a spare cell, whose inputs wait on a tie net that may not be touched
proc is_spare { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch] } {
      return 1
    }
  }
  return 0
}

proc is_macro { inst } {
  expr { [[$inst getMaster] getType] eq "BLOCK" }
}

proc microns { dbu } {
  expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }
}

proc dbu { microns } {
  expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }
}

# instance terminal by pin name
proc pin_of { inst name } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq $name } {
      return $iterm
    }
  }
  return NULL
}

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# half perimeter of the box round a net's pins
proc net_span { net } {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if { [llength $xs] < 2 } {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }
}

# passes buffers, inverters and clock gates on the way to the port that drives a net
proc source_port { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_buffer $inst] } {
      set net [[pin_of $inst A] getNet]
    } elseif { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[pin_of $inst CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops whose D a net reaches, through buffers and inverters
proc fanout_flops { net } {
  set flops {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_flop $inst] && [[$iterm getMTerm] getName] eq "D" } {
        lappend flops $inst
      } elseif { [is_buffer $inst] } {
        set next [[output_iterm $inst] getNet]
        if { $next ne "NULL" } {
          lappend nets $next
        }
      }
    }
  }
  return $flops
}

# registers behind a net, through repeaters and at most one other gate, each
# with the nets and the count of cells on its way to the net
# One gate is the AND of m_out_tvalid with the reset. Past a second one the
# search reaches the core reset synchronizer, which drives the whole block.
proc register_sources { net } {
  set found {}
  set queue [list [list $net 0 {} 0]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue entry]
    lassign $entry net gates nets cells
    if { [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    lappend nets $net
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [is_flop $inst] } {
      lappend found [list $inst $nets $cells]
      continue
    }
    if { ![is_buffer $inst] } {
      if { $gates > 0 } {
        continue
      }
      incr gates
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend queue [list [$iterm getNet] $gates $nets [expr { $cells + 1 }]]
      }
    }
  }
  return $found
}
