source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/final_setup.tcl

# decoupling sized from the workload power
# The explicit decap equals the capacitance that the logic switches in a cycle
# of the workload, P / (V^2 f), with the macros' share of the power taken off,
# since each bank holds its own. The idle cells' capacitance comes on top.
set logic_w [expr { ($::env(DECAP_WORKLOAD_MW) - $::env(DECAP_MACRO_MW)) * 1e-3 }]
set supply_v $::env(DECAP_SUPPLY_V)
set target_ff [expr { $logic_w / ($supply_v * $supply_v * $::env(DECAP_CLOCK_MHZ) * 1e6) * 1e15 }]
puts [format "decap: %.1f mW of logic at %.2f V and %s MHz switch %.1f pF a cycle" \
  [expr { $logic_w * 1e3 }] $supply_v $::env(DECAP_CLOCK_MHZ) [expr { $target_ff / 1000 }]]

# placed where the drop is largest, which the clock leaves and the dense logic
# of the strips draw, since the analysis runs the clock nets at full activity
set block [ord::get_db_block]
set before [llength [$block getInsts]]
analyze_power_grid -net VDD -corner slow
insert_decap -target_cap $target_ff -cells $::env(DECAP_CELLS) -net VDD
global_connect
check_placement

set placed 0
set area 0.0
set cap 0.0
array set cell_cap $::env(DECAP_CELLS)
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [info exists cell_cap($master)] } {
    incr placed
    set area [expr { $area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]] }]
    set cap [expr { $cap + $cell_cap($master) }]
  }
}
puts [format "decap: %d cells, %.1f um2, %.1f pF placed against a target of %.1f pF" \
  $placed $area [expr { $cap / 1000 }] [expr { $target_ff / 1000 }]]
if { $cap < 0.9 * $target_ff } {
  error "decap: only [format %.1f [expr { $cap / 1000 }]] pF found room"
}
