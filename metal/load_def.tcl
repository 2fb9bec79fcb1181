foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_DEF)

# A DEF holds no dont_touch, which the base's spare cells and tie nets carry
# and the hand-off's scan table reads to leave the spare flops out, so it is
# set again from the spare table.
set block [ord::get_db_block]
set channel [open $::env(METAL_SPARE_TABLE)]
set spares 0
foreach line [split [read $channel] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name master group x y orient tie_net
  set inst [$block findInst $name]
  set net [$block findNet $tie_net]
  if { $inst eq "NULL" || $net eq "NULL" } {
    error "load: spare $name or its tie net $tie_net is missing"
  }
  $inst setDoNotTouch 1
  $net setDoNotTouch 1
  incr spares
}
close $channel
puts "load: $spares spare cells and their tie nets kept as in the base"
write_db $::env(RESULTS_DIR)/5_route.odb
