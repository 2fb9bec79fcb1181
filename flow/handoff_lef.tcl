source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# The writer takes the pins in the database's order, which puts the supply
# pins first in a database read from a DEF, so they are moved after the
# signal pins, where a database from the flow has them, to keep the view
# equal between the two.
set channel [open $::env(HANDOFF_LEF)]
set lines [split [read -nonewline $channel] "\n"]
close $channel
set kept {}
set supplies {}
set block {}
foreach line $lines {
  if { [regexp {^  PIN (\S+)$} $line -> pin] } {
    set block [list $line]
    continue
  }
  if { [llength $block] > 0 } {
    lappend block $line
    if { $line eq "  END $pin" } {
      if { [lsearch -regexp $block {^\s+USE (POWER|GROUND) ;$}] >= 0 } {
        lappend supplies {*}$block
      } else {
        lappend kept {*}$block
      }
      set block {}
    }
    continue
  }
  if { $line eq "  OBS" } {
    lappend kept {*}$supplies
    set supplies {}
  }
  lappend kept $line
}
if { [llength $supplies] > 0 || [llength $block] > 0 } {
  error "handoff lef: no OBS section after the pins of $::env(HANDOFF_LEF)"
}
set channel [open $::env(HANDOFF_LEF) w]
puts $channel [join $kept "\n"]
close $channel
