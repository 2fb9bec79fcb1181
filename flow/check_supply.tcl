source $::env(FLOW_SCRIPTS)/util.tcl

# every supply pin on a net of its kind, and each supply net one connected grid
set block [ord::get_db_block]
set faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if { $kind ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] ne $kind } {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach fault [lrange $faults 0 19] {
  puts "supply check: $fault"
}
if { [llength $faults] > 0 } {
  error "supply check: [llength $faults] supply pins not on their supply"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
puts "supply check: every supply pin connected, VDD and VSS grids whole"
