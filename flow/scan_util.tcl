proc center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# the cell or port that drives a net, past buffers and inverters
proc net_source { net } {
  while { $net ne "NULL" } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { ![is_buffer $inst] } {
      return $inst
    }
    set net [[pin_of $inst A] getNet]
  }
  return ""
}

# scan flops with the clock port behind each; spare flops stay out of the chains
proc scan_domains { } {
  set domain_of [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] } {
      dict set domain_of $inst [source_port [[pin_of $inst CLK] getNet]]
    }
  }
  return $domain_of
}

# scan flops by the clock of their chains
proc scan_flops_by_clock { domain_of } {
  set flops [dict create $::env(SCAN_CORE_CLOCK) {} $::env(SCAN_APB_CLOCK) {}]
  dict for {inst clock} $domain_of {
    if { ![dict exists $flops $clock] } {
      error "scan: [$inst getName] is clocked from '$clock'"
    }
    dict lappend flops $clock $inst
  }
  return $flops
}

# synchronizers: a first stage from another domain is followed by its second stage
# in the chain, so no chain ends on a first stage and a first stage feeds nothing else
proc synchronizer_stages { domain_of } {
  set second_stage [dict create]
  foreach inst [dict keys $domain_of] {
    set source [net_source [[pin_of $inst D] getNet]]
    if { $source eq "" || ![dict exists $domain_of $source] ||
         [dict get $domain_of $source] eq [dict get $domain_of $inst] } {
      continue
    }
    set loads [fanout_flops [[pin_of $inst QN] getNet]]
    if { [llength $loads] == 1 && [dict exists $domain_of [lindex $loads 0]] } {
      dict set second_stage $inst [lindex $loads 0]
    }
  }
  return $second_stage
}

# units of one flop, or a first and a second stage, at the first flop's place
proc scan_units { flops second_stage } {
  set followers [dict values $second_stage]
  set units {}
  foreach inst $flops {
    if { $inst in $followers } {
      continue
    }
    set unit [list $inst]
    while { [dict exists $second_stage [lindex $unit end]] } {
      lappend unit [dict get $second_stage [lindex $unit end]]
    }
    lappend units [concat [center $inst] [list $unit]]
  }
  return $units
}

proc output_net { inst } {
  set qn [pin_of $inst QN]
  if { [$qn getNet] eq "NULL" } {
    $qn connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
  }
  return [$qn getNet]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan: no port $name"
  }
  return $bterm
}
