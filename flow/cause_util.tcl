source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/util.tcl

# a saved stage of the results folder under study, which need not be the flow's own
proc load_stage { odb sdc } {
  set ::env(RESULTS_DIR) $::env(CELL_RESULTS)
  load_design $odb $sdc
}

# extracted wires of the routed layout for every corner
proc read_routed_parasitics { spef } {
  if { ![file exists $spef] } {
    error "cause tables: $spef is missing"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  with_output_to_variable text { report_parasitic_annotation }
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
    error "cause tables: no parasitic annotation report"
  }
  return [list $spef $unannotated]
}

# names of the census cells of the given classes, those in the routed layout
# unless every cell that a stage held is asked for
proc census_cells { classes { routed_only 1 } } {
  set names {}
  set channel [open $::env(CELL_CLASSES)]
  while { [gets $channel line] >= 0 } {
    lassign $line name master stage class routed
    if { $class in $classes && ($routed || !$routed_only) } {
      lappend names $name
    }
  }
  close $channel
  if { [llength $names] == 0 } {
    error "cause tables: no cell of [join $classes {, }] in $::env(CELL_CLASSES)"
  }
  return $names
}

# top-level instance that holds a cell, by its hierarchical name
proc unit_of { name } {
  set name [string map {\\ ""} $name]
  if { [regexp {^(g_bank\[\d+\]\.u_\w+)\.} $name -> unit] || [regexp {^(u_\w+)\.} $name -> unit] } {
    return $unit
  }
  return "top level"
}

# register name without bit index or the cell suffix of synthesis
proc register_group { name } {
  set name [string map {\\ ""} $name]
  regsub {\$_.*$} $name "" name
  regsub {(\[\d+\])+$} $name "" name
  return $name
}

proc cell_kind { master_name } {
  regsub {_ASAP7_75t_\w+$} $master_name "" kind
  return $kind
}

# database instance of a timing name, whose brackets the database escapes
proc db_inst { sta_name } {
  [ord::get_db_block] findInst [string map {[ \\[ ] \\]} $sta_name]
}

proc instance_of_pin { pin_name } {
  set slash [string last / $pin_name]
  if { $slash < 0 } {
    return ""
  }
  string range $pin_name 0 [expr { $slash - 1 }]
}

proc bin_of { value edges labels } {
  foreach edge $edges label $labels {
    if { $edge eq "" || $value < $edge } {
      return $label
    }
  }
}

# count table with a share column, rows in the given order and then by count; past
# the limit of rows the rest are summed, and the share is of the given total
proc write_counts { channel title counts { order {} } { limit 0 } { total 0 } } {
  set sum 0
  dict for {key count} $counts {
    incr sum $count
  }
  if { $total == 0 } {
    set total $sum
  }
  foreach pair [lsort -integer -decreasing -index 1 [lmap {key count} $counts { list $key $count }]] {
    if { [lindex $pair 0] ni $order } {
      lappend order [lindex $pair 0]
    }
  }
  puts $channel "\n$title"
  set shown 0
  set rest 0
  foreach key $order {
    set count [expr { [dict exists $counts $key] ? [dict get $counts $key] : 0 }]
    if { $limit > 0 && [incr shown] > $limit } {
      incr rest $count
      continue
    }
    puts $channel [format "  %-58s %7d %6.1f%%" $key $count [expr { $total ? 100.0 * $count / $total : 0.0 }]]
  }
  if { $rest > 0 } {
    puts $channel [format "  %-58s %7d %6.1f%%" "[expr { [llength $order] - $limit }] others" $rest [expr { 100.0 * $rest / $total }]]
  }
  puts $channel [format "  %-58s %7d" total $sum]
}
