source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/report_stage.tcl
source [grade_file]
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
time_corners_apart
set block [ord::get_db_block]

proc decap_count { block } {
  set count 0
  foreach inst [$block getInsts] {
    if { [string match DECAP* [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}
set routed_decaps [decap_count $block]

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
puts [format "eco: before, clock sinks at %.1f ps at most" [worst_clock_slew]]

# clock nets whose sinks see more than the target transition
# The tree stage sizes the drivers on estimated wires; what routing alone
# changed is mended here the same way.
set target [expr { $grade(clock_transition_ps) - $::env(CLOCK_SLEW_MARGIN) }]
set sizes $::env(CLOCK_DRIVER_SIZES)
set resized [size_clock_tree eco $target $sizes $::env(ECO_PORT_BUFFER)]
puts "eco: [llength $resized] clock buffers added or resized against a target of $target ps"

# a bank gate that is resized leaves its fixed place to be legalized again
set gates_sized [size_bank_clock_gates eco $target $::env(BANK_CLOCK_GATE_SIZES)]
puts "eco: [llength $gates_sized] bank clock gates resized against a target of $target ps"
foreach gate $gates_sized {
  $gate setPlacementStatus PLACED
}
set resized [concat $resized $gates_sized]

if { [llength $resized] > 0 } {
  # legalize the resized cells alone, with the fillers out of the way
  # The fillers are taken out by name, since the decap cells are spacers as
  # well and remove_fillers would take them too.
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
      odb::dbInst_destroy $inst
    }
  }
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
  foreach gate $gates_sized {
    $gate setPlacementStatus FIRM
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

check_bank_clocks eco $target

# decap cells come only from the stage before detailed routing
set late_decaps 0
foreach inst [$block getInsts] {
  if { [string match DECAP* [[$inst getMaster] getName]] && [string match FILLER* [$inst getName]] } {
    incr late_decaps
  }
}
if { $late_decaps > 0 } {
  error "eco: $late_decaps decap cells were placed as fill after routing"
}
if { [decap_count $block] != $routed_decaps } {
  error "eco: [decap_count $block] decap cells left of the $routed_decaps that were routed"
}

report_stage "eco"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
