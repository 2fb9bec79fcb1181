source $::env(FLOW_SCRIPTS)/util.tcl

# registers held beside the east pins go to the resizer and the legalizer
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && [is_flop $inst] && ![is_spare $inst] } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
if { $released == 0 } {
  error "output release: no held register"
}
puts "output release: $released registers freed"
