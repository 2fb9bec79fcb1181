source $::env(FLOW_SCRIPTS)/util.tcl

# every macro placed, fixed, on the grid, inside the core and clear of the others
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [dbu [expr { [[ord::get_db_tech] getManufacturingGrid] / 1000.0 }]]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if { [is_macro $inst] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend faults "$name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    lappend faults "$name is off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend faults "$name reaches outside the core"
  }
  foreach other $macros {
    if { $other eq $inst || [$other getName] < $name } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
foreach fault $faults {
  puts "macro check: $fault"
}
if { [llength $faults] > 0 } {
  error "macro check: [llength $faults] illegal macro placements"
}
puts "macro check: [llength $macros] macros legal"
