source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/check_sdc.tcl

# areas, with every flop at its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin ne "" } {
    set master [$db findMaster $twin]
  }
  set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
  if { [is_macro $inst] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# site grid
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# core for the utilization target, in a die of the given aspect
# solves (H/ratio - 2m)(H - 2m) = area for the die height H
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set core_need [expr { ($cell_area + $macro_area) / $utilization }]
set margin $::env(CORE_MARGIN)
set ratio $::env(CORE_ASPECT_RATIO)
set a [expr { 1.0 / $ratio }]
set b [expr { -2.0 * $margin * (1.0 + 1.0 / $ratio) }]
set c [expr { 4.0 * $margin * $margin - $core_need }]
set die_height [expr { (-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) }]

# whole rows and sites
set rows [expr { int(ceil(($die_height - 2 * $margin) / $row_height)) }]
set core_height [expr { $rows * $row_height }]
set die_height [expr { $core_height + 2 * $margin }]
set sites [expr { int(ceil(($die_height / $ratio - 2 * $margin) / $site_width)) }]
set core_width [expr { $sites * $site_width }]
set die_width [expr { $core_width + 2 * $margin }]

# the stock utilization path would size the core without the scan cells
unset ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $rows $sites $die_width $die_height \
  [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]]
