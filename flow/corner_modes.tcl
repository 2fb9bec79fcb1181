source $::env(FLOW_SCRIPTS)/clock_util.tcl

# the derates that the constraints give a corner role
proc set_role_derates { role } {
  source [grade_file]
  foreach side {early late} {
    set_timing_derate -$side -cell_delay $grade(derate,$role,cell_$side)
    set_timing_derate -$side -net_delay $grade(derate,$role,net_$side)
    foreach macro $grade(typical_view_macros) {
      set_timing_derate -$side -cell_delay $grade(derate,$role,macro_$side) [get_lib_cells -quiet */$macro]
    }
  }
}

# each corner in a mode of its own, with its role's derates
# The constraints set the derates once for the session's role, and a derate
# has no corner, so with both corners loaded the fast one was timed and
# repaired with the slow role's late derate (1.113 for 1.05). Each corner
# gets the loaded constraints with the derates of its own role, as sign-off
# reads them one corner at a time. The scenes that the corners were loaded
# into stay on a mode without constraints, which times nothing, and the
# slow corner's mode is left current, so that the stage writes its
# constraints as before.
proc time_corners_apart { } {
  if { [info exists ::corners_apart] } {
    return
  }
  set sdc [file join $::env(OBJECTS_DIR) corner_constraints.sdc]
  write_sdc $sdc
  set_mode loaded
  foreach corner $::env(CORNERS) {
    read_sdc -mode $corner $sdc
    define_scene $corner -mode $corner -liberty $::env([string toupper $corner]_LIB_FILES)
    set_mode $corner
    set_role_derates $corner
  }
  set_mode [lindex $::env(CORNERS) 0]
  set ::corners_apart 1
}
