# spare groups, in a build that has a plan for them
if { $::env(SPARE_PLAN) ne "none" } {
  source $::env(FLOW_SCRIPTS)/spares.tcl
}

source $::env(FLOW_SCRIPTS)/check_timing.tcl
