read_db $::env(CELL_LIST_ODB)
set out [open $::env(CELL_LIST_FILE) w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [string match FILLER* [$master getName]] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / 1e6 }]
  puts $out [list [$inst getName] [$master getName] $area]
}
close $out
