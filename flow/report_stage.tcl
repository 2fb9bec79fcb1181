source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

# slack by corner, limit violations and clock arrivals of the loaded design
proc report_stage { title } {
  foreach corner {slow fast} {
    foreach {kind side} {setup max hold min} {
      set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
      set end ""
      if { [llength $paths] > 0 } {
        set end [get_full_name [get_property [lindex $paths 0] endpoint]]
      }
      puts [format "%s: %-4s %-5s wns %7.1f tns %9.1f ps, worst at %s" $title $corner $kind \
        [worst_slack -$side -scene $corner] [total_negative_slack -$side -scene $corner] $end]
    }
  }

  # east stream at the slow corner
  foreach {group args} [list "m_out outputs" [list -to [get_ports -filter "direction == output" m_out_*]] \
                             "m_out_tready" [list -from [get_ports m_out_tready]]] {
    set paths [find_timing_paths {*}$args -path_delay max -scenes slow -sort_by_slack]
    if { [llength $paths] == 0 } {
      error "$title: no timed path for $group"
    }
    set path [lindex $paths 0]
    puts [format "%s: slow setup %-13s %7.1f ps, %s to %s" $title $group [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }

  set limits [file join $::env(REPORTS_DIR) limit_violations.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
  set channel [open $limits]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  puts "$title: $count slew, capacitance and fanout violations, listed in $limits"
  puts [format "%s: clock sinks at %.1f ps at most" $title [worst_clock_slew]]
  if { $count > 0 } {
    exec head -n 30 $limits >@ stdout
  }

  # clock pins of macros against the mean of the registers, at each corner
  set block [ord::get_db_block]
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    set macros {}
    foreach inst [$block getInsts] {
      if { [is_flop $inst] } {
        set pin [get_pins -quiet "[$inst getName]/CLK"]
      } elseif { [is_macro $inst] } {
        set pin [get_pins -quiet "[$inst getName]/clk"]
      } else {
        continue
      }
      if { [llength $pin] == 0 } {
        continue
      }
      set arrival [clock_arrival [lindex $pin 0] $corner]
      if { $arrival eq "" } {
        continue
      }
      if { [is_macro $inst] } {
        lappend macros [$inst getName] $arrival
      } elseif { [source_port [[pin_of $inst CLK] getNet]] eq "clk_core" } {
        set sum [expr { $sum + $arrival }]
        incr count
      }
    }
    set mean [expr { $count ? $sum / $count : 0.0 }]
    set offsets {}
    foreach {name arrival} $macros {
      lappend offsets [format %+.1f [expr { $arrival - $mean }]]
    }
    puts [format "%s: %-4s clk_core register mean %.1f ps over %d registers, macros %s" \
      $title $corner $mean $count [join $offsets " "]]
  }
}

# rising clock arrival at a pin in one corner, midway between early and late
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}
