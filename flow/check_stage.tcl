# drain check stage in the south strip
# The check stage's registers go under the key block, beside the drain's
# capture, in a region of their own. Left to the placer they stand in the key
# channel with the decoders, the drain's row buffers move into the north
# strip, and a third of the in-flight buffer moves into the west column, far
# from the merge channels (runs/release_1_6_1.rst).
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]

set x_low ""
set x_high ""
set band_low ""
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(KEY_MACRO) } {
    continue
  }
  set box [$inst getBBox]
  if { $x_low eq "" || [$box xMin] < $x_low } {
    set x_low [$box xMin]
  }
  if { $x_high eq "" || [$box xMax] > $x_high } {
    set x_high [$box xMax]
  }
  if { $band_low eq "" || [$box yMin] < $band_low } {
    set band_low [$box yMin]
  }
}
if { $x_low eq "" } {
  utl::error FLW 9301 "check stage: no key bank of master $::env(KEY_MACRO)"
}

set core [$block getCoreArea]
set region [odb::dbRegion_create $block check_stage]
odb::dbBox_create $region [expr { $x_low - $halo }] [$core yMin] [expr { $x_high + $halo }] [expr { $band_low - $halo }]
$region setRegionType $::env(CHECK_STAGE_REGION_TYPE)

set count 0
foreach inst [$block getInsts] {
  if { [string match $::env(CHECK_STAGE_REGISTERS) [$inst getName]] } {
    $region addInst $inst
    incr count
  }
}
if { $count == 0 } {
  utl::error FLW 9302 "check stage: no register matches $::env(CHECK_STAGE_REGISTERS)"
}
puts "check stage: $count registers in [ord::dbu_to_microns [expr { $x_low - $halo }]] [ord::dbu_to_microns [$core yMin]]\
  [ord::dbu_to_microns [expr { $x_high + $halo }]] [ord::dbu_to_microns [expr { $band_low - $halo }]]"
