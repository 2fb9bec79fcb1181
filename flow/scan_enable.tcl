source $::env(FLOW_SCRIPTS)/util.tcl

# scan_en tree rebuilt by place
# The tree from scan stitching groups the enables in chain order, so a group
# can span the macro band, and such nets missed the transition limit with no
# room for repeaters. Here the loads are grouped by place instead: halves
# split along the longer side until a group is small and short enough.
set db [ord::get_db]
set block [ord::get_db_block]
set port [$block findBTerm scan_en]
set leaf_loads $::env(SCAN_ENABLE_LEAF_LOADS)
set leaf_span [dbu $::env(SCAN_ENABLE_LEAF_SPAN)]
set branch_loads $::env(SCAN_ENABLE_BRANCH_LOADS)
regexp {_ASAP7_75t_\w+$} $::env(TAP_CELL_NAME) flavor
set buffer_master [$db findMaster BUFx4$flavor]

# the loads behind the standing tree, and its buffers
set loads {}
set buffers {}
set nets {}
set queue [list [$port getNet]]
while { [llength $queue] > 0 } {
  set queue [lassign $queue net]
  lappend nets $net
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_buffer $inst] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend buffers $inst
      lappend queue [[output_iterm $inst] getNet]
    } else {
      lappend loads $iterm
    }
  }
}
foreach inst $buffers {
  unset_dont_touch [get_cells [$inst getName]]
}
foreach iterm $loads {
  $iterm disconnect
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net [lrange $nets 1 end] {
  odb::dbNet_destroy $net
}

proc center_of { object } {
  set box [$object getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# groups of at most count objects and span, by halves along the longer side
proc split_by_place { objects count span } {
  set points {}
  foreach object $objects {
    lappend points [concat [center_of $object] [list $object]]
  }
  set groups {}
  set pending [list $points]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending group]
    set xs [lmap point $group { lindex $point 0 }]
    set ys [lmap point $group { lindex $point 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { [llength $group] <= $count && $width + $height <= $span } {
      lappend groups [lmap point $group { lindex $point 2 }]
      continue
    }
    set axis [expr { $width >= $height ? 0 : 1 }]
    set sorted [lsort -integer -index $axis $group]
    set half [expr { [llength $sorted] / 2 }]
    lappend pending [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]
  }
  return $groups
}

# one buffer for a group, at its center, driving the group
proc buffer_group { group master name } {
  set block [ord::get_db_block]
  # the instance and its output net have different names, since a netlist
  # reader takes a cell and a net of one name as the same object
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  [pin_of $buffer Y] connect $net
  set x 0
  set y 0
  foreach object $group {
    if { [$object getTypeName] eq "dbITerm" } {
      $object connect $net
    } else {
      [pin_of $object A] connect $net
    }
    lassign [center_of $object] cx cy
    incr x $cx
    incr y $cy
  }
  $buffer setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set leaves {}
foreach group [split_by_place $loads $leaf_loads $leaf_span] {
  lappend leaves [buffer_group $group $buffer_master scan_en_leaf[llength $leaves]]
}
set branches {}
foreach group [split_by_place $leaves $branch_loads [dbu 1000]] {
  lappend branches [buffer_group $group $buffer_master scan_en_branch[llength $branches]]
}
foreach branch $branches {
  [pin_of $branch A] connect [$port getNet]
}
puts "scan enable: [llength $loads] enable pins under [llength $leaves] leaf buffers and [llength $branches] branch buffers"
