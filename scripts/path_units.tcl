# unit of a path end: the first level of the instance name, banks merged, or the port group
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [llength [get_ports -quiet $name]] } {
    regexp {^([a-z]+_[a-z]+)} $name -> group
    return "port $group"
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  if { [get_property [get_cells -of_objects $pin] ref_name] in $::macros } {
    regsub {\[[0-9]+\]} [lindex [split $cell .] 0] {[*]} bank
    return "macro $bank"
  }
  set parts [split $cell .]
  set unit [lindex $parts 0]
  if { [string match g_bank* $unit] && [llength $parts] > 1 } {
    set unit "g_bank\[*\].[lindex $parts 1]"
  }
  return $unit
}

# depth and span of a path: cells passed and the box of their locations
proc path_shape { end } {
  set cells {}
  set xs {}
  set ys {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if { [llength [get_ports -quiet [get_full_name $pin]]] } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [lsearch -exact $cells $name] < 0 } {
      lappend cells $name
      set inst [$::block findInst $name]
      if { $inst ne "NULL" } {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set span 0.0
  if { [llength $xs] } {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr { ([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($::units) }]
  }
  list [expr { [llength $cells] - 1 }] $span
}
