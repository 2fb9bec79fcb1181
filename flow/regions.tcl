source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# output register and skid buffer beside the east pins: east of the last feature bank's
# west edge, over the whole height, so m_out_tready reaches all their enables in one cycle
set east_bank [$core xMin]
foreach inst [$block getInsts] {
  if { [is_macro $inst] } {
    set east_bank [expr { max($east_bank, [[$inst getBBox] xMin]) }]
  }
}
set region [odb::dbRegion_create $block output_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $east_bank [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region output_stage]
set members 0
foreach inst [$block getInsts] {
  if { [regexp $::env(OUTPUT_STAGE_CELLS) [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
puts [format "regions: %d output stage cells east of x = %.2f um" $members [microns $east_bank]]
