#!/usr/bin/env tclsh
# usage: tclsh flow/handoff_sdc.tcl MODE CONSTRAINTS REFERENCE ... > vta_MODE.sdc

lassign $argv mode constraints
set references [lrange $argv 2 end]

proc fail { text } {
  puts stderr "handoff sdc: $text"
  exit 1
}

proc replace_once { text old new } {
  set at [string first $old $text]
  if { $at < 0 || [string first $old $text [expr { $at + 1 }]] >= 0 } {
    fail "expected exactly one copy of: [lindex [split $old \n] 0]"
  }
  string replace $text $at [expr { $at + [string length $old] - 1 }] $new
}

set channel [open $constraints r]
set body [read $channel]
close $channel

# the routed layout's tree is built, and its port budgets count from the
# reference pins found on it, so the sign-off helper is not needed
set body [replace_once $body \
  {set vta_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]} \
  {set vta_tree_built 1}]
set body [replace_once $body \
"source /opt/signoff/sdc.tcl
set core \[at_mean_arrival clk_core\]
set apb \[at_mean_arrival pclk\]" \
"if {!\[info exists vta_port_reference(\$vta_role,clk_core)\]} { error \"vta.sdc: no reference pins for the \$vta_role corner\" }
set core \[list -clock clk_core -reference_pin \[get_pins \$vta_port_reference(\$vta_role,clk_core)\]\]
set apb \[list -clock pclk -reference_pin \[get_pins \$vta_port_reference(\$vta_role,pclk)\]\]"]

puts "# $mode mode of the constraints for the routed layout, written by make handoff"
# the period of the grade built, so that a reader's own VTA_CORE_PERIOD cannot change it
set period 1250
if {[info exists ::env(VTA_CORE_PERIOD)]} {
  set period $::env(VTA_CORE_PERIOD)
}
puts "set VTA_MODE $mode"
puts "set VTA_CORE_PERIOD $period"
puts {if {![info exists ::env(VTA_GRADE)]} { set ::env(VTA_GRADE) [file join [file dirname [file normalize [info script]]] grade.tcl] }}
puts ""
puts "# port budgets count from these register clock pins, nearest the mean clock arrival at each corner"
foreach path $references {
  set channel [open $path r]
  puts -nonewline [read $channel]
  close $channel
}
puts ""
puts -nonewline $body
