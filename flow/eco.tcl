source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/report_stage.tcl
source [grade_file]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# parasitics of the routed wires, for each corner
define_process_corner -ext_model_index 0 X
proc extract_routed { name } {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
extract_routed 5_4_eco_routed

proc worst_sink_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if { [llength $pin] == 0 } {
      continue
    }
    set slew [get_property [lindex $pin 0] slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

# clock buffers whose sinks see more than the target transition
# The tree is built against estimated wires, and a few branches that cross
# the macro band come out slower once routed on M6 and M7 alone. Each driver
# goes up the tree's own buffer sizes until its sinks meet the target, and
# the pass repeats for the nets above, whose loads grew.
set target [expr { $grade(clock_transition_ps) - $::env(ECO_CLOCK_SLEW_MARGIN) }]
set sizes $::env(ECO_CLOCK_BUFFERS)
set resized {}
set buffered_ports {}

# a clock port whose net is too slow gets a buffer in the row under its pin,
# which takes over the net's loads, so that the driver outside the block sees
# only that buffer's input
proc buffer_port { net master_name } {
  set block [ord::get_db_block]
  set bterm [lindex [$net getBTerms] 0]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${name}_port_buffer]
  set out [odb::dbNet_create $block ${name}_port]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $out
  }
  [pin_of $buffer A] connect $net
  [pin_of $buffer Y] connect $out
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax]) / 2 }] [expr { [$core yMax] - [dbu 1.0] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}
for { set pass 0 } { $pass < 3 } { incr pass } {
  set changed 0
  foreach port {clk_core pclk} {
    foreach net [clock_nets $port] {
      set slew [worst_sink_slew $net]
      if { $slew <= $target } {
        continue
      }
      set driver [driver_iterm $net]
      if { $driver eq "NULL" && [llength [$net getBTerms]] > 0 } {
        # its wire keeps the extracted load of the old net until routed again
        if { [lsearch -exact $::buffered_ports [$net getName]] >= 0 } {
          continue
        }
        lappend ::buffered_ports [$net getName]
        set buffer [buffer_port $net $::env(ECO_PORT_BUFFER)]
        puts [format "eco: %s reaches %.1f ps, %s added under its pin" [$net getName] $slew [$buffer getName]]
        lappend resized $buffer
        set changed 1
        continue
      }
      set inst [expr { $driver eq "NULL" ? "NULL" : [$driver getInst] }]
      set index [expr { $inst eq "NULL" ? -1 : [lsearch -exact $sizes [[$inst getMaster] getName]] }]
      if { $index < 0 } {
        puts [format "eco: %s reaches %.1f ps, its driver is not a tree buffer" [$net getName] $slew]
        continue
      }
      set before [[$inst getMaster] getName]
      while { $slew > $target && $index < [llength $sizes] - 1 } {
        incr index
        replace_cell [get_cells [$inst getName]] [lindex $sizes $index]
        set slew [worst_sink_slew $net]
      }
      puts [format "eco: %s %s to %s, its sinks at %.1f ps" [$inst getName] $before [lindex $sizes $index] $slew]
      if { [lsearch -exact $resized $inst] < 0 } {
        lappend resized $inst
      }
      set changed 1
    }
  }
  if { !$changed } {
    break
  }
}
puts "eco: [llength $resized] clock buffers added or resized against a target of $target ps"

if { [llength $resized] > 0 } {
  # legalize the resized cells alone, with the fillers out of the way
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # the nets of the resized cells routed again
  source $::env(FLOW_SCRIPTS)/global_route_setup.tcl
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
  }
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed 5_4_eco_final
}

report_stage "eco"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
