# times in ps, capacitance in fF

# mode and corner
set vta_mode func
foreach name {SIGNOFF_MODE VTA_MODE} {
  if {[info exists ::env($name)]} { set vta_mode $::env($name) }
  if {[info exists ::$name]} { set vta_mode [set ::$name] }
}
if {$vta_mode ni {func shift capture}} { error "vta.sdc: unknown mode $vta_mode" }

set vta_role slow
foreach name {SIGNOFF_ROLE VTA_ROLE} {
  if {[info exists ::env($name)]} { set vta_role $::env($name) }
  if {[info exists ::$name]} { set vta_role [set ::$name] }
}
if {$vta_role ni {slow fast typical}} { error "vta.sdc: unknown corner role $vta_role" }

# grade written by flow/grade.tcl, found beside the checkout unless VTA_GRADE
# names it, since the flow runs a copy of this file from its results folder
set vta_grade [file join [file dirname [info script]] .. build grade grade.tcl]
if {[info exists ::env(FLOW_SCRIPTS)]} { set vta_grade [file join $::env(FLOW_SCRIPTS) .. build grade grade.tcl] }
if {[info exists ::env(VTA_GRADE)]} { set vta_grade $::env(VTA_GRADE) }
if {[info exists ::VTA_GRADE]} { set vta_grade $::VTA_GRADE }
if {![file exists $vta_grade]} { error "vta.sdc: $vta_grade is missing, run make grade" }
source $vta_grade

set vta_tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# clocks
# the func period of clk_core is the grade's: 1250 for 800 MHz unless
# VTA_CORE_PERIOD names another, such as 1066 for 937.5 MHz
set func_period 1250
if {[info exists ::env(VTA_CORE_PERIOD)]} { set func_period $::env(VTA_CORE_PERIOD) }
if {[info exists ::VTA_CORE_PERIOD]} { set func_period $::VTA_CORE_PERIOD }
if {![string is integer -strict $func_period] || $func_period <= 0} {
  error "vta.sdc: VTA_CORE_PERIOD must be a period in ps, not $func_period"
}
set core_period [expr {$vta_mode eq "func" ? $func_period : 10000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

if {$vta_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$vta_mode eq "func"} {
  # func mode: scan muxes select functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # func mode: reset synchronizers in the reset path
  set_case_analysis 0 [get_ports test_mode]
} elseif {$vta_mode eq "shift"} {
  # shift mode: scan muxes select the chain. The value is set on the scan
  # flops' enable pins and not on the port, because at the port it would also
  # hold the clock gates' test pins at 1, and the kit's clock gate model then
  # passes no clock edge, which leaves every gated flop untimed. The gates
  # see scan_en as a timed input instead.
  set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_flops]} {
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  }
  # shift mode: resets come straight from their pins
  set_case_analysis 1 [get_ports test_mode]
} else {
  # capture mode: scan muxes select functional data and clock gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # capture mode: resets come straight from their pins
  set_case_analysis 1 [get_ports test_mode]
}

# port electrical
# a timing view is written without the driving cell, which it would count
# into every arc, so that the level above adds its own driver once
if {[info exists ::vta_timing_view] && $::vta_timing_view} {
  set_drive 0 [all_inputs]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# grade
set_max_transition $grade(data_transition_ps) [current_design]
set_max_transition -clock_path $grade(clock_transition_ps) [all_clocks]

set_timing_derate -early -cell_delay $grade(derate,$vta_role,cell_early)
set_timing_derate -late -cell_delay $grade(derate,$vta_role,cell_late)
set_timing_derate -early -net_delay $grade(derate,$vta_role,net_early)
set_timing_derate -late -net_delay $grade(derate,$vta_role,net_late)

# typical-view macros
# A grade whose macros are not the design's is refused, since a macro that it
# leaves out keeps the cell derate. Unlisted memories are counted, not queried,
# because the flow's constraints check fails a query that matches nothing.
foreach macro $grade(typical_view_macros) {
  set cells [get_lib_cells -quiet */$macro]
  if {![llength $cells]} { error "vta.sdc: $macro, a typical-view macro of $vta_grade, matches no loaded library cell" }
  set_timing_derate -early -cell_delay $grade(derate,$vta_role,macro_early) $cells
  set_timing_derate -late -cell_delay $grade(derate,$vta_role,macro_late) $cells
}
set typical_view_filter [join [lmap macro $grade(typical_view_macros) {string cat "ref_name == $macro"}] " || "]
set memories [get_cells -quiet -hierarchical -filter "is_memory == 1" *]
set typical_view_memories [get_cells -quiet -hierarchical -filter "is_memory == 1 && ($typical_view_filter)" *]
if {[llength $typical_view_memories] < [llength $memories]} {
  set other_memories [get_cells -quiet -hierarchical -filter "is_memory == 1 && !($typical_view_filter)" *]
  set masters [lsort -unique [lmap cell $other_memories {get_property $cell ref_name}]]
  error "vta.sdc: $vta_grade does not list the design's [join $masters {, }] as a typical-view macro"
}

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# west streams
set west_in [get_ports -filter "direction == input" {s_cur_* s_prior_*}]
set west_out [get_ports -filter "direction == output" {s_cur_* s_prior_*}]
set_input_delay {*}$core -max 500 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 500 $west_out
set_output_delay {*}$core -min 0 $west_out

# east stream
set east_in [get_ports -filter "direction == input" m_out_*]
set east_out [get_ports -filter "direction == output" m_out_*]
set_input_delay {*}$core -max 625 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 625 $east_out
set_output_delay {*}$core -min 0 $east_out

# apb
set apb_in [get_ports -filter "direction == input" apb_*]
set apb_out [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# scan, chains 0 to 14 on clk_core and chain 15 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
set apb_scan_in [get_ports {scan_in[15]}]
set apb_scan_out [get_ports {scan_out[15]}]

# scan budget: a fixed 500 ps in func, which carries nothing there, and
# 4,000 ps, 40% of the 10 ns period, in shift and capture
set scan_budget [expr {$vta_mode eq "func" ? 500 : 4000}]
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max $scan_budget $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max $scan_budget $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

# scan_en reaches the clock gates' test pins in shift, under the scan budget
if {$vta_mode eq "shift"} {
  set_input_delay {*}$core -max 4000 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# resets
set rst_core [get_ports rst_core_n]
set rst_apb [get_ports presetn]
set_input_delay {*}$core 0 $rst_core
set_input_delay {*}$apb 0 $rst_apb

# Both resets are asynchronous. In func they reach only two-flop
# synchronizers, and in shift and capture, where test_mode takes them straight
# to the logic, the tester changes them only while both clocks are stopped.
# Each is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [list $rst_core $rst_apb]
# no hold relation to either clock in any mode, for the same reasons
set_false_path -hold -from [list $rst_core $rst_apb]

# apb bridge
# pclk and clk_core are asynchronous: request and acknowledge pass two-flop
# synchronizers and the words beside them are held while those are high, so
# each direction is bounded to one core period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# core to apb, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
