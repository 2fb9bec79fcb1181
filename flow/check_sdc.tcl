# every object query in the constraints must find something
# The file is run again in a child interpreter that forwards queries to the
# design and drops every other command, so no constraint is applied twice.
proc sdc_query { command args } {
  if { ![string match get_* $command] && ![string match all_* $command] } {
    return ""
  }
  set result [$command {*}$args]
  set objects {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  if { $command in $objects && [llength $result] == 0 } {
    lappend ::sdc_misses "$command $args"
  }
  return $result
}

set ::sdc_misses {}
set sdc_file $::env(RESULTS_DIR)/1_2_yosys.sdc
interp create sdc_check
sdc_check alias unknown sdc_query
if { [catch { sdc_check eval [list source $sdc_file] } message] } {
  interp delete sdc_check
  error "constraints check: $sdc_file could not be run: $message"
}
interp delete sdc_check
foreach miss $::sdc_misses {
  puts "constraints check: matches nothing: $miss"
}
if { [llength $::sdc_misses] > 0 } {
  error "constraints check: [llength $::sdc_misses] queries in $sdc_file match nothing"
}
puts "constraints check: every query in $sdc_file matches"
