source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set distance $::env(TAP_DISTANCE)

# rows round the macros, with the halo
cut_rows -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
tapcell -distance $distance -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# taps by row
set taps_at [dict create]
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $tap_master } {
    set box [$inst getBBox]
    dict lappend taps_at [$box yMin] [$box xMin]
  }
}

# short rows (the key channel, the east column) need a tap of their own,
# and no point of any row may be farther than the tap distance from one
set short_rows 0
set added 0
set reach [dbu $distance]
set tap_width [$tap_master getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set row_taps {}
  if { [dict exists $taps_at $y] } {
    foreach x [dict get $taps_at $y] {
      if { $x >= [$box xMin] && $x + $tap_width <= [$box xMax] } {
        lappend row_taps $x
      }
    }
  }
  if { [$box xMax] - [$box xMin] < [dbu 14] } {
    incr short_rows
  }
  set row_taps [lsort -integer $row_taps]
  set site [[$row getSite] getWidth]
  set needed {}
  set last [expr { [$box xMin] - $reach }]
  foreach x [concat $row_taps [list [expr { [$box xMax] + $reach }]]] {
    while { $x - $last > 2 * $reach } {
      set next [expr { min($last + 2 * $reach, [$box xMax] - $tap_width) }]
      set next [expr { [$box xMin] + ($next - [$box xMin]) / $site * $site }]
      lappend needed $next
      set last $next
    }
    set last $x
  }
  foreach x $needed {
    set tap [odb::dbInst_create $block $tap_master [format "TAP_SHORT_ROW_%d" $added]]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "taps: $short_rows rows under 14 um, $added taps added where the tap command left a gap"
