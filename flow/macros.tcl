source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# banks by master, numbered by the last index in the instance name
proc banks { master_name } {
  set banks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    set number [lindex [regexp -all -inline {\d+} [$inst getName]] end]
    if { $number eq "" || [dict exists $banks $number] } {
      error "macros: no bank number in [$inst getName]"
    }
    dict set banks $number $inst
  }
  if { [lsort -integer [dict keys $banks]] ne {0 1 2 3} } {
    error "macros: expected $master_name banks 0 to 3, found [dict keys $banks]"
  }
  return $banks
}
# the key banks are KEY_MACRO (flow/config.mk); a wider one widens the key block
set key_banks [banks $::env(KEY_MACRO)]
set feature_banks [banks fakeram7_256x256]

set key_master [[dict get $key_banks 0] getMaster]
set feature_master [[dict get $feature_banks 0] getMaster]
set key_width [microns [$key_master getWidth]]
set key_height [microns [$key_master getHeight]]
set feature_width [microns [$feature_master getWidth]]
set band_height [microns [$feature_master getHeight]]
if { abs(2 * $key_height - $band_height) > 0.001 } {
  error "macros: two key banks do not span the feature bank height"
}

# band in the middle
# Its bottom goes where rows (0.27 um) and M4 tracks (0.048 um) meet, every
# 2.16 um, so the macros' pins line up with the tracks.
set band_grid 2.16
set band_y [expr { $core_lly + ($core_ury - $core_lly - $band_height) / 2 }]
set band_y [expr { round($band_y / $band_grid) * $band_grid }]

# columns from the east edge: east column, pair B, pair A, key block
# Banks that meet back to back abut exactly, the others start on a site.
set site_width 0.054
proc snap { x } {
  expr { floor($x / $::site_width + 1e-6) * $::site_width }
}
set feature_x(3) [snap [expr { $core_urx - $::env(EAST_COLUMN_WIDTH) - $feature_width }]]
set feature_x(2) [snap [expr { $feature_x(3) - $::env(FEATURE_CHANNEL_WIDTH) - $feature_width }]]
set feature_x(1) [expr { $feature_x(2) - $feature_width }]
set feature_x(0) [snap [expr { $feature_x(1) - $::env(FEATURE_CHANNEL_WIDTH) - $feature_width }]]
set key_east_x [expr { $feature_x(0) - $key_width }]
set key_west_x [snap [expr { $key_east_x - $::env(KEY_CHANNEL_WIDTH) - $key_width }]]
set west_column [expr { $key_west_x - $core_llx }]
if { $west_column < $::env(WEST_COLUMN_MIN_WIDTH) } {
  error [format "macros: west column %.2f um, under %.2f um" $west_column $::env(WEST_COLUMN_MIN_WIDTH)]
}

# facing pairs: even banks mirrored with pins east, odd banks with pins west
# The upper banks stand a gap above the lower ones, since their lowest pin,
# 0.048 um above the edge, is closer than the M4 spacing to a wide shape
# (0.072 um) to the obstruction of the bank below.
set key_place {
  0 {west 0 MY}
  1 {east 0 R0}
  2 {west 1 MY}
  3 {east 1 R0}
}
foreach {number place} $key_place {
  lassign $place column level orient
  set x [expr { $column eq "west" ? $key_west_x : $key_east_x }]
  set y [expr { $band_y + $level * ($key_height + $::env(KEY_STACK_GAP)) }]
  place_macro -macro_name [[dict get $key_banks $number] getName] -location [list $x $y] -orientation $orient
}
foreach number {0 1 2 3} {
  set orient [expr { $number % 2 == 0 ? "MY" : "R0" }]
  place_macro -macro_name [[dict get $feature_banks $number] getName] \
    -location [list $feature_x($number) $band_y] -orientation $orient
}
foreach inst [concat [dict values $key_banks] [dict values $feature_banks]] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}
puts [format "macros: band %.3f to %.3f um, west column %.2f um" $band_y \
  [expr { $band_y + $band_height }] $west_column]

# soft blockages at the mouths of the feature channels keep the global placer from
# crowding the read and write data as they leave the channels
set depth $::env(CHANNEL_MOUTH_DEPTH)
foreach {west east} {0 1 2 3} {
  set x0 [expr { $feature_x($west) + $feature_width }]
  set x1 $feature_x($east)
  create_blockage -region [list $x0 [expr { $band_y - $depth }] $x1 $band_y] -soft
  create_blockage -region [list $x0 [expr { $band_y + $band_height }] $x1 [expr { $band_y + $band_height + $depth }]] -soft
}
puts [format "macros: soft blockages %.1f um deep at the feature channel mouths" $depth]
