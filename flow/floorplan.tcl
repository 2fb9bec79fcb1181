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

# core of the frozen outline
# The outline was sized at RTL freeze for 52% of that netlist and is held
# since, so the utilization at the start follows the netlist. It must stay
# within a point of the target, or the outline is due to be sized again.
set rows $::env(CORE_ROWS)
set sites $::env(CORE_SITES)
set margin $::env(CORE_MARGIN)
set core_height [expr { $rows * $row_height }]
set core_width [expr { $sites * $site_width }]
set die_height [expr { $core_height + 2 * $margin }]
set die_width [expr { $core_width + 2 * $margin }]
set start_utilization [expr { 100.0 * ($cell_area + $macro_area) / ($core_width * $core_height) }]
if { abs($start_utilization - $::env(CORE_UTILIZATION)) > $::env(CORE_UTILIZATION_RANGE) } {
  error [format "floorplan: %.1f%% utilization in the frozen outline, more than %s points from %s%%" \
    $start_utilization $::env(CORE_UTILIZATION_RANGE) $::env(CORE_UTILIZATION)]
}

# the stock flow takes the outline from these in place of a utilization
unset ::env(CORE_UTILIZATION)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $rows $sites $die_width $die_height \
  $start_utilization]
