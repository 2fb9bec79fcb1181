source $::env(FLOW_SCRIPTS)/util.tcl

# no timing endpoint without a constraint
set report $::env(REPORTS_DIR)/unconstrained.rpt
file delete $report
check_setup -verbose -unconstrained_endpoints > $report
if { ![file exists $report] } {
  error "timing check: check_setup wrote no report"
}
set text [read [set channel [open $report]]]
close $channel
if { [regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> count] } {
  puts $text
  error "timing check: $count unconstrained endpoints, listed in $report"
}
puts "timing check: every endpoint constrained"
