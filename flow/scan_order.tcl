source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/scan_util.tcl

# The stitch by place links neighbours that hang on different leaf nets, whose
# clocks split high in the tree, and most hold cells sat on those links. Here
# the chains are cut again after the tree so that the flops of a leaf net
# follow each other.
set block [ord::get_db_block]
set domain_of [scan_domains]
set flops [scan_flops_by_clock $domain_of]
set second_stage [synchronizer_stages $domain_of]

proc distance { from to } {
  expr { abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) }
}

# leaf groups: units by the net on the first flop's clock pin, with their center
proc leaf_groups { units } {
  set members [dict create]
  foreach unit $units {
    dict lappend members [[pin_of [lindex $unit 2 0] CLK] getNet] $unit
  }
  set groups {}
  dict for {net group} $members {
    set x 0
    set y 0
    foreach unit $group {
      incr x [lindex $unit 0]
      incr y [lindex $unit 1]
    }
    lappend groups [list [expr { $x / [llength $group] }] [expr { $y / [llength $group] }] $group]
  }
  return $groups
}

# the units of a group from a point, each to the nearest one left
proc walk_group { units point } {
  set order {}
  while { [llength $units] > 0 } {
    set best 0
    for { set index 1 } { $index < [llength $units] } { incr index } {
      if { [distance [lindex $units $index] $point] < [distance [lindex $units $best] $point] } {
        set best $index
      }
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order {*}[lindex $unit 2]
    set point [center [lindex $unit 2 end]]
  }
  return $order
}

# chains from leaf groups: slabs of equal length from west to east, cut
# between groups where a group ends there and through one where it does not;
# each slab runs north to south on its west half and back north on its east
# half, group by group, so both ends lie near the north pins
proc chains_by_leaf { units count } {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set slabs [lrepeat $count {}]
  set placed 0
  foreach group [lsort -integer -index 0 [leaf_groups $units]] {
    foreach unit [lsort -integer -index 0 [lindex $group 2]] {
      set slab [expr { $placed * $count / $total }]
      lset slabs $slab [concat [lindex $slabs $slab] [list $unit]]
      incr placed [llength [lindex $unit 2]]
    }
  }

  set chains {}
  set die_top [[[ord::get_db_block] getDieArea] yMax]
  foreach slab $slabs {
    set groups [lsort -integer -index 0 [leaf_groups $slab]]
    set half [expr { [llength $groups] / 2 }]
    set down [lsort -integer -decreasing -index 1 [lrange $groups 0 [expr { $half - 1 }]]]
    set up [lsort -integer -index 1 [lrange $groups $half end]]
    set order {}
    set point [list [lindex $groups 0 0] $die_top]
    foreach group [concat $down $up] {
      lappend order {*}[walk_group [lindex $group 2] $point]
      set point [center [lindex $order end]]
    }
    lappend chains $order
  }
  return $chains
}

set core_chains [expr { $::env(SCAN_CHAINS) - 1 }]
set chains [chains_by_leaf [scan_units [dict get $flops $::env(SCAN_CORE_CLOCK)] $second_stage] $core_chains]
lappend chains {*}[chains_by_leaf [scan_units [dict get $flops $::env(SCAN_APB_CLOCK)] $second_stage] 1]

# the chains off their nets
# Each scan input and the scan_out port leave the net they hang on. The port
# keeps the one cell that buffers it, and the repeaters that then drive
# nothing go.
set loose {}
foreach inst [dict keys $domain_of] {
  set si [pin_of $inst SI]
  if { [$si getNet] ne "NULL" } {
    lappend loose [$si getNet]
    $si disconnect
  }
}
set heads {}
set tails {}
for { set index 0 } { $index < [llength $chains] } { incr index } {
  set net [[port_net "scan_in\[$index\]"] getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
  }
  lappend heads $net

  set tail [port_net "scan_out\[$index\]"]
  set driver [driver_iterm [$tail getNet]]
  if { $driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [[$tail getNet] getITerms]] == 1 } {
    set tail [pin_of [$driver getInst] A]
  }
  lappend loose [$tail getNet]
  $tail disconnect
  lappend tails $tail
}

# stitch: each flop's QN to the next SI, the last QN to the scan_out port or its buffer
set index 0
foreach chain $chains head $heads tail $tails {
  set net $head
  foreach inst $chain {
    [pin_of $inst SI] connect $net
    set net [output_net $inst]
  }
  $tail connect $net
  puts "scan order: chain $index, [llength $chain] flops, clock [dict get $domain_of [lindex $chain 0]]"
  incr index
}

# repeaters left without a load, by net name, since a net can be met twice
set removed 0
set loose [lsort -unique [lmap net $loose { $net getName }]]
while { [llength $loose] > 0 } {
  set loose [lassign $loose name]
  set net [$block findNet $name]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1 } {
    continue
  }
  set driver [driver_iterm $net]
  if { $driver eq "NULL" || ![is_buffer [$driver getInst]] || [[$driver getInst] isDoNotTouch] } {
    continue
  }
  set inst [$driver getInst]
  set upstream [[pin_of $inst A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if { $upstream ne "NULL" } {
    lappend loose [$upstream getName]
  }
}
puts "scan order: [llength $chains] chains stitched by leaf, $removed repeaters that drove nothing removed"
