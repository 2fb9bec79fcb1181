source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl

set block [ord::get_db_block]

# ungated leaf buffers of a clock, the buffers that drive register clock pins
proc ungated_leaves { port } {
  set leaves {}
  foreach net [clock_nets $port 1] {
    set driver [driver_iterm $net]
    if { $driver eq "NULL" || ![is_buffer [$driver getInst]] } {
      continue
    }
    foreach sink [clock_sinks $net] {
      if { [is_flop [$sink getInst]] } {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

# bank clock gates on the register tree
# Each gate's clock comes from a buffer of its own, driven from the net above
# the nearest ungated leaf buffer's driver, so that it sits at the depth of
# the registers around it without loading the nets that feed the leaves. The
# buffer stands beside that driver and the gate at the bank, whose clock pin
# takes 25 fF.
set index 0
foreach entry $::held_clock_gates {
  lassign $entry macro gate net_name
  set port [source_port [$block findNet $net_name]]
  if { $port eq "" } {
    error "clock tree: no clock port behind $net_name"
  }
  set pin [pin_of $macro clk]
  lassign [iterm_center $pin] x y
  set nearest NULL
  set distance 0
  foreach leaf [ungated_leaves $port] {
    set parent [driver_iterm [[pin_of $leaf A] getNet]]
    if { $parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]] ||
         ![string match BUF* [[$leaf getMaster] getName]] } {
      continue
    }
    lassign [iterm_center [output_iterm $leaf]] leaf_x leaf_y
    set leaf_distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $nearest eq "NULL" || $leaf_distance < $distance } {
      set nearest $leaf
      set distance $leaf_distance
    }
  }
  if { $nearest eq "NULL" } {
    error "clock tree: $port has no ungated leaf buffer below a buffer"
  }
  set parent [[driver_iterm [[pin_of $nearest A] getNet]] getInst]
  set first [odb::dbInst_create $block [$parent getMaster] macro_clock_buffer_${index}_0]
  set first_net [odb::dbNet_create $block macro_clock_${index}_0]
  $first_net setSigType CLOCK
  [pin_of $first A] connect [[pin_of $parent A] getNet]
  [pin_of $first Y] connect $first_net
  [pin_of $gate CLK] connect $first_net
  set parent_box [$parent getBBox]
  $first setLocation [$parent_box xMin] [$parent_box yMin]
  $first setPlacementStatus PLACED
  set gate_master [$gate getMaster]
  $gate setLocation [expr { $x - [$gate_master getWidth] / 2 }] [expr { $y - [$gate_master getHeight] / 2 }]
  $gate setPlacementStatus PLACED
  puts [format "clock tree: %s/clk gated by %s under %s, beside %s, %.1f um away" [$macro getName] \
    [$gate getName] [$parent getName] [$nearest getName] [microns $distance]]
  incr index
}
detailed_placement

# every clock has a tree, however few registers it has
regexp {_ASAP7_75t_\w+$} $::env(TAP_CELL_NAME) flavor
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set net [[$block findBTerm $port] getNet]
    set sinks [llength [clock_sinks $net]]
    if { $sinks > 0 } {
      puts "clock tree: $port drives $sinks clock pins with no buffer, one added"
      insert_buffer -buffer_cell BUFx12f$flavor -net [$net getName] \
        -buffer_name ${port}_root -net_name ${port}_root
    }
  }
}
global_connect

source $::env(FLOW_SCRIPTS)/scan_order.tcl

# port budgets follow the tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)

# scan shift paths are repaired too: the flow leaves scan_en free, and sign-off
# holds it at 0 in func and at 1 in shift
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
time_corners_apart
source $::env(FLOW_SCRIPTS)/hold_repair.tcl

# transition limits before timing repair
estimate_parasitics -placement
repair_design_helper

# clock drivers sized for their wires
# Branches that cross the macro band run long on M6 and M7. Their drivers go up
# the tree's buffer sizes until the sinks meet the clock limit less a margin,
# so that the routed tree needs no change for it.
source [grade_file]
set clock_target [expr { $grade(clock_transition_ps) - $::env(CLOCK_SLEW_MARGIN) }]
set sized [size_clock_tree "clock tree" $clock_target $::env(CLOCK_DRIVER_SIZES) ""]
puts "clock tree: [llength $sized] clock drivers sized against a target of $clock_target ps"

# The flow's buffer sizing leaves clock gates alone, so each bank gate steps
# up its own sizes for the 25 fF of its pin. A larger gate is wider and moves
# when legalized, which can take its pin over the target again, so the sizing
# is repeated on the legal placement. The gates are then fixed where they
# stand, as the root buffers are.
set gates_sized {}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set resized [size_bank_clock_gates "clock tree" $clock_target $::env(BANK_CLOCK_GATE_SIZES)]
  if { [llength $resized] == 0 } {
    break
  }
  lappend gates_sized {*}$resized
  detailed_placement
  estimate_parasitics -placement
}
puts "clock tree: [llength [lsort -unique $gates_sized]] bank clock gates sized against a target of $clock_target ps"
foreach entry $::held_clock_gates {
  set gate [lindex $entry 1]
  $gate setPlacementStatus FIRM
  set_dont_touch [get_cells [$gate getName]]
}

# setup at the slow corner and hold at the fast one, on the built tree
puts "clock tree: before repair"
report_check_types -max_delay -min_delay -max_slew -max_capacitance
repair_timing_helper

# setup repair takes out repeaters on a few long nets, which then miss the
# transition limit; the repeaters put back cost those paths setup again
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal

# Power recovery: where a layout meets its setup with room, the cells of
# paths with slack beyond the margin go down in size or to a higher threshold
# voltage, and hold is repaired again. None unless a layout sets it.
if { $::env(POWER_RECOVERY) > 0 } {
  puts "clock tree: power recovery on $::env(POWER_RECOVERY)% of the paths with slack"
  repair_timing -recover_power $::env(POWER_RECOVERY) -setup_margin $::env(POWER_RECOVERY_MARGIN)
  repair_timing_helper -hold
}

detailed_placement
check_placement
global_connect
source $::env(FLOW_SCRIPTS)/check_supply.tcl

# each root buffer still alone on its pin's net
foreach port $::env(CLOCK_ROOT_PORTS) {
  set loads [[[$block findBTerm $port] getNet] getITerms]
  if { [llength $loads] != 1 || [[[lindex $loads 0] getInst] getName] ne "${port}_port_buffer" } {
    error "clock tree: $port drives more than its root buffer"
  }
}

estimate_parasitics -placement
check_bank_clocks "clock tree" $clock_target
source $::env(FLOW_SCRIPTS)/report_stage.tcl
report_stage "clock tree"
report_clock_skew
report_clock_skew -hold
report_clock_latency
