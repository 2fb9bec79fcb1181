# damages of the spare cells, one of each kind the census looks for
set db [ord::get_db]

# group 1: one gate resized, one moved by a site, one taken away
set nand [$block findInst spare_g1_nand2_1]
$nand swapMaster [$db findMaster NAND2x2_ASAP7_75t_R]
set inverter [$block findInst spare_g1_inv_1]
lassign [$inverter getLocation] x y
$inverter setPlacementStatus PLACED
$inverter setLocation [expr { $x + 54 }] $y
odb::dbInst_destroy [$block findInst spare_g1_xor2_1]

# group 4: a gate carried 5 um away from its group
set far [$block findInst spare_g4_xor2_1]
lassign [$far getLocation] x y
$far setPlacementStatus PLACED
$far setLocation [expr { $x + 5000 }] $y

# group 2: an input taken off its tie net, and an output given a load
set aoi [$block findInst spare_g2_aoi21_1]
foreach iterm [$aoi getITerms] {
  if { [[$iterm getMTerm] getName] eq "A1" } {
    $iterm disconnect
    $iterm connect [odb::dbNet_create $block spare_fault_net]
  }
}
set output_gate [$block findInst spare_g2_nor2_1]
set load [odb::dbNet_create $block spare_fault_load]
foreach iterm [$output_gate getITerms] {
  if { [[$iterm getMTerm] getName] eq "Y" } {
    $iterm connect $load
  }
}
foreach iterm [[$block findInst spare_g3_inv_1] getITerms] {
  if { [[$iterm getMTerm] getName] eq "A" } {
    $iterm disconnect
    $iterm connect $load
  }
}

# group 5: a flop's enable tied low with its inputs
set flop [$block findInst spare_g5_sdfh_1]
foreach iterm [$flop getITerms] {
  if { [[$iterm getMTerm] getName] eq "SE" } {
    $iterm disconnect
    $iterm connect [$block findNet spare_g5_low]
  }
}

# a control register carried to the point of the core farthest from every group
set sums [dict create]
foreach inst [$block getInsts] {
  if { [regexp {^spare_g(\d+)_} [$inst getName] -> group] } {
    lassign [$inst getLocation] x y
    dict lappend sums $group [list $x $y]
  }
}
set centers [lmap places [dict values $sums] {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
}]
set core [$block getCoreArea]
set step [expr { [$block getDbUnitsPerMicron] * 2 }]
set best_distance -1
for { set x [$core xMin] } { $x < [$core xMax] } { incr x $step } {
  for { set y [$core yMin] } { $y < [$core yMax] } { incr y $step } {
    set nearest inf
    foreach center $centers {
      set d [expr { abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) }]
      set nearest [expr { min($nearest, $d) }]
    }
    if { $nearest > $best_distance } {
      set best_distance $nearest
      set far [list $x $y]
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match u_ctrl.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$far
    break
  }
}
