source $::env(FLOW_SCRIPTS)/util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]

# output register and skid buffer beside the east pins: in the east column, east of the last
# feature bank, over the whole height, so that m_out_tready reaches all their enables in one
# cycle and no output net has to cross the bank, where it can get no repeater
set east_bank [$core xMin]
foreach inst [$block getInsts] {
  if { [is_macro $inst] } {
    set east_bank [expr { max($east_bank, [[$inst getBBox] xMax]) }]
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

# the inverters and buffers between those registers and the east outputs join them, since
# the placer otherwise drags them away and the output nets cross the bank
set drivers 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || ![string match m_out_* [$bterm getName]] || [$bterm getNet] eq "NULL" } {
    continue
  }
  set net [$bterm getNet]
  while { $net ne "NULL" } {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      break
    }
    set inst [$driver getInst]
    if { [$inst getGroup] eq "NULL" } {
      $group addInst $inst
      incr drivers
    }
    set net [[pin_of $inst A] getNet]
  }
}

puts [format "regions: %d output stage cells and %d output drivers east of x = %.2f um" $members $drivers [microns $east_bank]]
