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

  # clock pins of macros against the mean of the registers, and of the
  # registers within MACRO_CLOCK_REACH of the pin, at each corner
  set block [ord::get_db_block]
  set reach [dbu $::env(MACRO_CLOCK_REACH)]
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    set macros {}
    set registers {}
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
        lappend macros $inst $arrival
      } elseif { [source_port [[pin_of $inst CLK] getNet]] eq "clk_core" } {
        set sum [expr { $sum + $arrival }]
        incr count
        lappend registers [concat [iterm_center [pin_of $inst CLK]] $arrival]
      }
    }
    set mean [expr { $count ? $sum / $count : 0.0 }]
    set offsets {}
    set near_offsets {}
    set slews {}
    foreach {inst arrival} $macros {
      lappend offsets [format %+.1f [expr { $arrival - $mean }]]
      lassign [iterm_center [pin_of $inst clk]] x y
      set near_sum 0.0
      set near_count 0
      foreach register $registers {
        lassign $register register_x register_y register_arrival
        if { abs($register_x - $x) + abs($register_y - $y) <= $reach } {
          set near_sum [expr { $near_sum + $register_arrival }]
          incr near_count
        }
      }
      if { $near_count > 0 } {
        lappend near_offsets [format "%+.1f (%d)" [expr { $arrival - $near_sum / $near_count }] $near_count]
      } else {
        lappend near_offsets "none near"
      }
      lappend slews [format %.1f [pin_slew [get_pins "[$inst getName]/clk"] $corner]]
    }
    puts [format "%s: %-4s clk_core register mean %.1f ps over %d registers, macros %s" \
      $title $corner $mean $count [join $offsets " "]]
    puts [format "%s: %-4s macro clock pins against the registers within %s um: %s" \
      $title $corner $::env(MACRO_CLOCK_REACH) [join $near_offsets ", "]]
    puts [format "%s: %-4s macro clock pin transitions %s ps" $title $corner [join $slews " "]]
  }
}

# worst rising or falling transition at a pin in one corner
proc pin_slew { pin corner } {
  with_output_to_variable text { report_slews -scenes $corner -digits 3 $pin }
  set values [regexp -all -inline {[0-9.]+:([0-9.]+)} $text]
  if { [llength $values] == 0 } {
    error "no transition reported at [get_full_name $pin]: $text"
  }
  set worst 0.0
  foreach {-> value} $values {
    set worst [expr { max($worst, $value) }]
  }
  return $worst
}

# worst slack of the paths to some pins, or from some to others
proc worst_path_slack { side corner args } {
  set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack {*}$args]
  if { [llength $paths] == 0 } {
    return "none"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

# setup at the bank gates' enables, of the key scan's path from the key
# banks' read data to them, and hold at the macro inputs
proc report_bank_timing { title } {
  set enables {}
  set holds {}
  set key_clocks {}
  set key_enables {}
  foreach entry [bank_clock_gates $title] {
    lassign $entry macro gate
    set enable [get_pins "[$gate getName]/ENA"]
    lappend enables [worst_path_slack max slow -to $enable]
    lappend holds [worst_path_slack min fast -to [get_pins "[$macro getName]/*"]]
    if { [[$macro getMaster] getName] eq $::env(KEY_MACRO) } {
      lappend key_clocks [get_pins "[$macro getName]/clk"]
      lappend key_enables $enable
    }
  }
  puts "$title: slow setup slack at the bank gate enables [join $enables " "] ps"
  puts "$title: slow setup slack from the key banks to their gate enables\
    [worst_path_slack max slow -from $key_clocks -to $key_enables] ps"
  puts "$title: fast hold slack at the macro inputs [join $holds " "] ps"
}

# rising clock arrival at a pin in one corner, midway between early and late
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { [regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}
