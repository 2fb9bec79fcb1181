# a check stage register moved to the north-west corner of the core
foreach inst [$block getInsts] {
  if { [string match $::env(CHECK_STAGE_REGISTERS) [$inst getName]] } {
    set core [$block getCoreArea]
    $inst setPlacementStatus PLACED
    $inst setLocation [$core xMin] [expr { [$core yMax] - 2160 }]
    break
  }
}
