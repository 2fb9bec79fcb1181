# The derivative's netlist under its own grade, then under the base grade,
# first with the kit's views of the design's macros alone and then with the
# base key bank master loaded beside them. The own grade must be accepted and
# each base read refused.
# usage: KEY_MACRO=fakeram7_256x34 CASE_NETLIST=vta.v CASE_OWN_GRADE=grade.tcl CASE_BASE_GRADE=grade.tcl
#   CASE_DIR=folder openroad -no_splash -exit tests/cases/grade_fault.tcl
set corner slow
source scripts/kit_views.tcl
read_verilog $::env(CASE_NETLIST)
link_design vta

# derates are cleared first, since a read keeps those of the one before
proc read_constraints { name grade } {
  unset_timing_derate
  set ::VTA_GRADE $grade
  if { [catch { uplevel #0 { source constraints/vta.sdc } } message] } {
    puts "$name: refused: $message"
    return
  }
  puts "$name: accepted"
  # macro derates as the timer holds them
  write_sdc $::env(CASE_DIR)/$name.sdc
  set channel [open $::env(CASE_DIR)/$name.sdc r]
  foreach line [split [read $channel] \n] {
    if { [string match "set_timing_derate *get_lib_cells*" $line] } {
      puts "$name: $line"
    }
  }
  close $channel
}

read_constraints own $::env(CASE_OWN_GRADE)
read_constraints base $::env(CASE_BASE_GRADE)
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_constraints base_loaded $::env(CASE_BASE_GRADE)
