source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# sign-off's parasitics of this corner come first, so that the clock
# arrivals behind the port budgets are those of the routed layout
set corner $::env(HANDOFF_CORNER)
read_spef $::env(HANDOFF_SPEF)

# the mode's constraints as sign-off reads them
set ::clock_tree_built 1
set ::VTA_MODE $::env(HANDOFF_MODE)
set ::VTA_ROLE $corner
read_sdc $::env(CONSTRAINTS_SDC)

# register clock pin nearest the mean arrival of each clock, which the
# constraints took as the reference of its port budgets
set channel [open $::env(HANDOFF_REFERENCE) w]
foreach clock {clk_core pclk} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    error "handoff reference: $clock has no reference pin, so its tree is not built"
  }
  set name [get_full_name [lindex $words $at+1]]
  if { [llength [get_pins -quiet $name]] != 1 } {
    error "handoff reference: $name does not name exactly one pin"
  }
  puts "handoff reference: $::VTA_MODE $corner $clock $name"
  puts $channel [list set vta_port_reference($corner,$clock) $name]
}
close $channel
