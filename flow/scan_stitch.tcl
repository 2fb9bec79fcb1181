source $::env(FLOW_SCRIPTS)/util.tcl

set db [ord::get_db]
set block [ord::get_db_block]

source $::env(FLOW_SCRIPTS)/scan_util.tcl

# scan flops by clock domain
set domain_of [scan_domains]
set flops [scan_flops_by_clock $domain_of]

set second_stage [synchronizer_stages $domain_of]
puts "scan: [dict size $second_stage] synchronizer first stages kept ahead of their second stage"

# chains by place: slabs of equal size from west to east, each run north to south
# on its west half and back north on its east half, so both ends lie near the north pins
proc chains_by_place { units count } {
  set units [lsort -integer -index 0 $units]
  set chains {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * [llength $units] / $count }]
    set last [expr { ($chain + 1) * [llength $units] / $count - 1 }]
    set slab [lrange $units $first $last]
    set half [expr { [llength $slab] / 2 }]
    set down [lsort -integer -decreasing -index 1 [lrange $slab 0 [expr { $half - 1 }]]]
    set up [lsort -integer -index 1 [lrange $slab $half end]]
    set order {}
    foreach unit [concat $down $up] {
      lappend order {*}[lindex $unit 2]
    }
    lappend chains $order
  }
  return $chains
}

set core_chains [expr { $::env(SCAN_CHAINS) - 1 }]
set chains [chains_by_place [scan_units [dict get $flops $::env(SCAN_CORE_CLOCK)] $second_stage] $core_chains]
lappend chains {*}[chains_by_place [scan_units [dict get $flops $::env(SCAN_APB_CLOCK)] $second_stage] 1]

# stitch: scan_in to the first flop, each flop's QN to the next SI, the last QN to scan_out
set index 0
foreach chain $chains {
  set scan_in [port_net "scan_in\[$index\]"]
  if { [$scan_in getNet] eq "NULL" } {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set net [$scan_in getNet]
  foreach inst $chain {
    [pin_of $inst SI] connect $net
    set net [output_net $inst]
  }

  # the constant that drove scan_out goes, with its buffers if they drive nothing else
  set scan_out [port_net "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  while { $old ne "NULL" && [llength [$old getBTerms]] == 0 &&
          [llength [$old getITerms]] == 1 } {
    set driver [[lindex [$old getITerms] 0] getInst]
    set upstream NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $upstream
  }
  $scan_out connect $net
  puts "scan: chain $index, [llength $chain] flops, clock [dict get $domain_of [lindex $chain 0]]"
  incr index
}

# scan enable: one buffer per 32 flops along the chain, under one buffer per chain.
# buffers and nets take different names, since a netlist reader refuses a
# cell named like a net
set scan_en_net [[port_net scan_en] getNet]
set flavor [lindex [regexp -inline {_ASAP7_75t_\w+$} $::env(TAP_CELL_NAME)] 0]
set buffer_master [$db findMaster BUFx4$flavor]
set index 0
foreach chain $chains {
  set chain_net [odb::dbNet_create $block scan_en_chain$index]
  set chain_buffer [odb::dbInst_create $block $buffer_master scan_en_buffer$index]
  [pin_of $chain_buffer A] connect $scan_en_net
  [pin_of $chain_buffer Y] connect $chain_net
  set leaves {}
  for { set first 0 } { $first < [llength $chain] } { incr first 32 } {
    set group [lrange $chain $first [expr { $first + 31 }]]
    set leaf [llength $leaves]
    set leaf_net [odb::dbNet_create $block scan_en_chain${index}_$leaf]
    set leaf_buffer [odb::dbInst_create $block $buffer_master scan_en_buffer${index}_$leaf]
    [pin_of $leaf_buffer A] connect $chain_net
    [pin_of $leaf_buffer Y] connect $leaf_net
    set x 0
    set y 0
    foreach inst $group {
      [pin_of $inst SE] connect $leaf_net
      lassign [center $inst] cx cy
      incr x $cx
      incr y $cy
    }
    $leaf_buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
    $leaf_buffer setPlacementStatus PLACED
    lappend leaves $leaf_buffer
  }
  set x 0
  set y 0
  foreach leaf $leaves {
    incr x [[$leaf getBBox] xMin]
    incr y [[$leaf getBBox] yMin]
  }
  $chain_buffer setLocation [expr { $x / [llength $leaves] }] [expr { $y / [llength $leaves] }]
  $chain_buffer setPlacementStatus PLACED
  foreach inst [concat [list $chain_buffer] $leaves] {
    set_dont_touch [get_cells [$inst getName]]
  }
  incr index
}
puts "scan: [llength $chains] chains stitched, scan_en buffered"
