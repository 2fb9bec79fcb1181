source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/stream_pins.tcl

set block [ord::get_db_block]

# output registers beside their pins
# Each register behind an east output is set at the east end of the row at
# its pin's height, its skid register just west of it, and both are held
# (FIRM) through global placement, until the step before the resizer frees
# them. Left to the placer they follow the selection registers north and
# south of feature bank 3, and the pins in the middle of the edge are then
# reached along the column, inside the output budget.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row [$block getRows] {
  dict set rows_at [[$row getBBox] yMin] $row
}

set taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# west edge of the easternmost free stretch of a row that takes this width
proc free_start { row width spans } {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr { [$box xMin] + ([$box xMax] - $width - [$box xMin]) / $site * $site }]
  set moved 1
  while { $moved && $x >= [$box xMin] } {
    set moved 0
    foreach span $spans {
      lassign $span low high
      if { $high > $x && $low < $x + $width } {
        set x [expr { [$box xMin] + ($low - $width - [$box xMin]) / $site * $site }]
        set moved 1
      }
    }
  }
  if { $x < [$box xMin] } {
    return ""
  }
  return $x
}

proc hold_at { inst row taken_name } {
  upvar 1 $taken_name taken
  set y [[$row getBBox] yMin]
  set width [[$inst getMaster] getWidth]
  set x [free_start $row $width [expr { [dict exists $taken $y] ? [dict get $taken $y] : {} }]]
  if { $x eq "" } {
    error "output hold: no room for [$inst getName] in [$row getName]"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr { $x + $width }]]
}

lassign $::env(OUTPUT_SKID_PREFIXES) output_prefix skid_prefix
set core_bottom [[$block getCoreArea] yMin]
set held 0
foreach {name y} [stream_heights m_out] {
  set bterm [$block findBTerm $name]
  if { [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set row_bottom [expr { $core_bottom + ([dbu $y] - $core_bottom) / $row_height * $row_height }]
  if { ![dict exists $rows_at $row_bottom] } {
    error "output hold: no row at the height of $name"
  }
  set row [dict get $rows_at $row_bottom]
  set sources [register_sources [$bterm getNet]]
  if { [llength $sources] == 0 } {
    error "output hold: no register drives $name"
  }
  foreach source $sources {
    set register [lindex $source 0]
    hold_at $register $row taken
    incr held
    if { [string first $output_prefix [$register getName]] == 0 } {
      set skid [$block findInst $skid_prefix[string range [$register getName] [string length $output_prefix] end]]
      if { $skid eq "NULL" } {
        error "output hold: [$register getName] has no skid register"
      }
      hold_at $skid $row taken
      incr held
    }
  }
}
puts "output hold: $held output and skid registers held beside the east pins"

if { [info exists ::env(CHECK_STAGE_REGISTERS)] && $::env(CHECK_STAGE_REGISTERS) ne "" } {
  source $::env(FLOW_SCRIPTS)/check_stage.tcl
}
