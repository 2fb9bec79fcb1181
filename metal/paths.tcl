# setup and hold at the slow and fast corners on the paths that the change
# touches: each counter's clock gate enable and bit 31's next state
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source [grade_file]
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
time_corners_apart
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

foreach counter $::env(METAL_COUNTERS) {
  foreach pin [list "u_regs.u_count_$counter.u_icg.u_cell/ENA" "u_regs.u_count_$counter.count\[31\]\$_DFF_P_/D"] {
    set line [format "paths: %-46s" $pin]
    foreach corner {slow fast} {
      foreach side {max min} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay $side -scenes $corner]
        if { [llength $paths] == 0 } {
          error "paths: no timed path to $pin at the $corner corner"
        }
        append line [format " %s %s %7.1f" $corner [expr { $side eq "max" ? "setup" : "hold" }] \
          [expr { [get_property [lindex $paths 0] slack] }]]
      }
    }
    puts $line
  }
}
report_checks -through [get_pins u_regs.u_count_expired.u_icg.u_cell/ENA] -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap} -digits 1
