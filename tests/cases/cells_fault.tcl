# every third RVT cell swapped for its SLVT twin
set db [ord::get_db]
set seen 0
foreach inst [$block getInsts] {
  if { [regexp {^(\w+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base] } {
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if { $twin ne "NULL" && [incr seen] % 3 == 0 } {
      $inst swapMaster $twin
    }
  }
}

# and 48,001 unplaced SLVT buffers, over the cell limit alone
set buffer [$db findMaster BUFx2_ASAP7_75t_SL]
for { set index 0 } { $index <= 48000 } { incr index } {
  odb::dbInst_create $block $buffer fault_buffer_$index
}
