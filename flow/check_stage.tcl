# drain check stage in the south strip
# The check stage's registers go under the key block, in a region of their
# own. Left to the placer they stand in the key block and the west column,
# where with bank issue's added registers they push a third of the in-flight
# buffer's registers into the west column, far from the merge channels
# (runs/release_1_6_1.rst).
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

# The region is a fence over the strip under the key block, from the core's
# south edge to the banks' halo: the check stage stands in it alone. Held to
# the strip's top 20 rows instead, with the rest open to other cells, the
# placement started at -537 ps with 263 of the in-flight buffer's registers
# in the west column again.
set core [$block getCoreArea]
set top [expr { $band_low - $halo }]
set bottom [$core yMin]
set region [odb::dbRegion_create $block check_stage]
odb::dbBox_create $region [expr { $x_low - $halo }] $bottom [expr { $x_high + $halo }] $top
$region setRegionType INCLUSIVE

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
puts "check stage: $count registers in [ord::dbu_to_microns [expr { $x_low - $halo }]] [ord::dbu_to_microns $bottom]\
  [ord::dbu_to_microns [expr { $x_high + $halo }]] [ord::dbu_to_microns $top]"
