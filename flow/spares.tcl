source $::env(FLOW_SCRIPTS)/util.tcl

# the flow sources this inside a procedure, so what the procedures below share is global
global levels blocked level_ys row_height site_width search_reach gain core pitch steps group_masters tie_master spread

set block [ord::get_db_block]
set db [ord::get_db]

# plan
set mix {}
set groups 0
set reach 0.0
set cover_margin 0.0
set search_reach 0.0
set spread 0.0
set units {}
set channel [open $::env(SPARE_PLAN)]
while { [gets $channel line] >= 0 } {
  set line [string trim [regsub {#.*$} $line ""]]
  if { $line eq "" } {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    cell { lappend mix [lindex $words 1] [lindex $words 2] }
    tie { set tie_master_name [lindex $words 1] }
    groups { set groups [lindex $words 1] }
    reach { set reach [lindex $words 1] }
    cover_margin { set cover_margin [lindex $words 1] }
    search_reach { set search_reach [lindex $words 1] }
    spread { set spread [lindex $words 1] }
    units { set units [lrange $words 1 end] }
    default { error "spares: unknown line in $::env(SPARE_PLAN): $line" }
  }
}
close $channel
if { $groups <= 0 || $reach <= 0 || $spread <= 0 || [llength $mix] == 0 || [llength $units] == 0 } {
  error "spares: the plan $::env(SPARE_PLAN) lacks groups, reach, spread, cells or units"
}
set tie_master [$db findMaster $tie_master_name]
if { $tie_master eq "NULL" } {
  error "spares: no master $tie_master_name"
}
set group_masters {}
foreach { name count } $mix {
  set master [$db findMaster $name]
  if { $master eq "NULL" } {
    error "spares: no master $name"
  }
  for { set i 0 } { $i < $count } { incr i } {
    lappend group_masters $master
  }
}

# control unit registers
set registers {}
foreach inst [$block getInsts] {
  if { ![is_flop $inst] } {
    continue
  }
  foreach unit $units {
    if { [string match "$unit.*" [$inst getName]] } {
      set box [$inst getBBox]
      lappend registers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] \
        [$inst getName]]
      break
    }
  }
}
if { [llength $registers] == 0 } {
  error "spares: no register of units $units"
}
puts "spares: [llength $registers] registers in units $units"

# rows by height, and what a spare may not overlap
set site_width 0
set levels {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  dict lappend levels $y [list [$box xMin] [$box xMax] [$row getOrient]]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
}
set level_ys [lsort -integer [dict keys $levels]]

set blocked [dict create]
proc block_box { box } {
  global blocked level_ys row_height
  foreach y $level_ys {
    if { $y + $row_height > [$box yMin] && $y < [$box yMax] } {
      dict lappend blocked $y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} } {
    block_box [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    block_box [$blockage getBBox]
  }
}

# free spans of a level: its rows less what is blocked
proc free_spans { y } {
  global levels blocked
  set spans {}
  foreach row [dict get $levels $y] {
    lassign $row low high
    set pieces [list [list $low $high]]
    if { [dict exists $blocked $y] } {
      foreach cut [dict get $blocked $y] {
        lassign $cut cut_low cut_high
        set next {}
        foreach piece $pieces {
          lassign $piece a b
          if { $cut_high <= $a || $cut_low >= $b } {
            lappend next $piece
            continue
          }
          if { $cut_low > $a } {
            lappend next [list $a $cut_low]
          }
          if { $cut_high < $b } {
            lappend next [list $cut_high $b]
          }
        }
        set pieces $next
      }
    }
    lappend spans {*}$pieces
  }
  return $spans
}

# nearest free sites to a point for a cell of this width, taken unless take
# is 0; returns the cell's left edge and row, or nothing within the limit
# (the search reach unless given)
proc take_place { x y width { take 1 } { limit "" } } {
  global level_ys levels row_height site_width search_reach blocked
  set best {}
  set best_cost inf
  if { $limit eq "" } {
    set limit [dbu $search_reach]
  }
  foreach level $level_ys {
    set dy [expr { abs($level + $row_height / 2 - $y) }]
    if { $dy > $limit || $dy >= $best_cost } {
      continue
    }
    set origin [lindex [lindex [dict get $levels $level] 0] 0]
    foreach span [free_spans $level] {
      lassign $span low high
      set low [expr { $origin + int(ceil(double($low - $origin) / $site_width)) * $site_width }]
      set high [expr { $high - $width }]
      if { $high < $low } {
        continue
      }
      set left [expr { min(max($x - $width / 2, $low), $high) }]
      set left [expr { $origin + int(floor(double($left - $origin) / $site_width)) * $site_width }]
      if { $left < $low } {
        set left [expr { $left + $site_width }]
      }
      if { $left > $high } {
        continue
      }
      set cost [expr { abs($left + $width / 2 - $x) + $dy }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $left $level]
      }
    }
  }
  if { $best ne "" && $take } {
    lassign $best left level
    dict lappend blocked $level [list $left [expr { $left + $width }]]
  }
  return $best
}

# a group's cells round a point: the tie cell first, then the flops and gates;
# returns the centre of their box and each cell's master and place, or
# nothing, with the sites given back, where a cell's centre would stand
# farther than the spread from the group's centre
proc place_group { x y } {
  global group_masters tie_master row_height blocked spread
  set saved $blocked
  set cells {}
  set xs {}
  set ys {}
  foreach master [concat [list $tie_master] $group_masters] {
    set place [take_place $x $y [$master getWidth]]
    if { $place eq "" } {
      set blocked $saved
      return {}
    }
    lassign $place left level
    lappend cells [list $master $left $level]
    lappend xs $left [expr { $left + [$master getWidth] }]
    lappend ys $level [expr { $level + $row_height }]
  }
  set cx [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set cy [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  foreach cell $cells {
    lassign $cell master left level
    set d [expr { abs($left + [$master getWidth] / 2 - $cx) + abs($level + $row_height / 2 - $cy) }]
    if { $d > [dbu $spread] } {
      set blocked $saved
      return {}
    }
  }
  return [list [list $cx $cy] $cells]
}

# a point where a group can stand: in a free span of its row
proc is_free { x y } {
  global level_ys
  set index [lsearch -sorted -integer -bisect $level_ys $y]
  if { $index < 0 } {
    return 0
  }
  foreach span [free_spans [lindex $level_ys $index]] {
    if { $x >= [lindex $span 0] && $x < [lindex $span 1] } {
      return 1
    }
  }
  return 0
}

# group centres: a greedy cover of the control registers within reach less
# the margin, each group where it reaches the most registers still uncovered,
# on a grid of candidate points
set cover [dbu [expr { $reach - $cover_margin }]]
set core [$block getCoreArea]
set pitch [dbu 2.0]
set steps [expr { $cover / $pitch }]
array set gain {}
proc add_gain { x y delta } {
  upvar gain gain core core pitch pitch steps steps
  set cx [expr { ($x - [$core xMin]) / $pitch }]
  set cy [expr { ($y - [$core yMin]) / $pitch }]
  for { set dx -$steps } { $dx <= $steps } { incr dx } {
    set room [expr { $steps - abs($dx) }]
    for { set dy -$room } { $dy <= $room } { incr dy } {
      set key [expr { $cx + $dx }],[expr { $cy + $dy }]
      if { [info exists gain($key)] } {
        incr gain($key) $delta
      } else {
        set gain($key) $delta
      }
    }
  }
}
# global placement leaves some registers over a macro; each is counted at the
# nearest free site, where legalization will put it
set moved 0
set index 0
foreach register $registers {
  lassign $register x y name
  if { ![is_free $x $y] } {
    set place [take_place $x $y $site_width 0 [dbu 100.0]]
    if { $place ne "" } {
      lassign $place left level
      lset registers $index [list $left [expr { $level + $row_height / 2 }] $name]
      incr moved
    }
  }
  incr index
}
puts "spares: $moved control registers over a macro counted at the nearest free site"
foreach register $registers {
  add_gain {*}[lrange $register 0 1] 1
}
set uncovered [lsearch -all $registers *]
set centers {}
while { [llength $uncovered] > 0 } {
  set best_key ""
  set best_gain 0
  foreach key [array names gain] {
    if { $gain($key) > $best_gain } {
      set best_gain $gain($key)
      set best_key $key
    }
  }
  if { $best_key eq "" } {
    foreach i [lrange $uncovered 0 9] {
      lassign [lindex $registers $i] rx ry name
      puts "spares: $name at [microns $rx] [microns $ry] uncovered"
    }
    error "spares: [llength $uncovered] control registers left with no place for a group"
  }
  lassign [split $best_key ,] cx cy
  set x [expr { [$core xMin] + $cx * $pitch }]
  set y [expr { [$core yMin] + $cy * $pitch }]
  if { ![is_free $x $y] } {
    set gain($best_key) -1000000
    continue
  }
  set group [place_group $x $y]
  if { $group eq "" } {
    set gain($best_key) -1000000
    continue
  }
  set center [lindex $group 0]
  set left_over {}
  foreach i $uncovered {
    lassign [lindex $registers $i] rx ry
    if { abs($rx - [lindex $center 0]) + abs($ry - [lindex $center 1]) <= $cover } {
      add_gain $rx $ry -1
    } else {
      lappend left_over $i
    }
  }
  set uncovered $left_over
  lappend centers $group
  if { [llength $centers] > $groups } {
    error "spares: $groups groups leave [llength $uncovered] control registers beyond [microns $cover] um"
  }
}
set cover_groups [llength $centers]
puts "spares: $cover_groups groups cover the [llength $registers] control registers within [microns $cover] um"

# the other groups over the logic of the rest of the core, each at the free
# point of a 5 um square holding standard cells other than port buffers that
# is farthest from every group so far
set spread_pitch [dbu 5.0]
set occupied [dict create]
foreach inst [$block getInsts] {
  if { [is_macro $inst] || [$inst getPlacementStatus] ne "PLACED" || [regexp {^(input|output)[0-9]+$} [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set column [expr { (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $spread_pitch }]
  set row [expr { (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $spread_pitch }]
  dict set occupied $column,$row 1
}
set candidates {}
foreach square [dict keys $occupied] {
  lassign [split $square ,] column row
  set x [expr { [$core xMin] + $column * $spread_pitch + $spread_pitch / 2 }]
  set y [expr { [$core yMin] + $row * $spread_pitch + $spread_pitch / 2 }]
  if { [is_free $x $y] } {
    lappend candidates [list $x $y]
  }
}
while { [llength $centers] < $groups } {
  if { [llength $candidates] == 0 } {
    error "spares: no free point left for group [llength $centers] of $groups"
  }
  set best -1
  set best_distance -1
  set i 0
  foreach candidate $candidates {
    lassign $candidate cx cy
    set nearest inf
    foreach entry $centers {
      lassign [lindex $entry 0] gx gy
      set nearest [expr { min($nearest, abs($cx - $gx) + abs($cy - $gy)) }]
    }
    if { $nearest > $best_distance } {
      set best_distance $nearest
      set best $i
    }
    incr i
  }
  lassign [lindex $candidates $best] x y
  set candidates [lreplace $candidates $best $best]
  set group [place_group $x $y]
  if { $group ne "" } {
    lappend centers $group
  }
}
puts "spares: [expr { $groups - $cover_groups }] more groups spread over the logic of the core"

# cells: placed, fixed and tied, outputs left open; flops on the clock and scan enable
set clock_net [[$block findBTerm $::env(SCAN_CORE_CLOCK)] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set record [open $::env(RESULTS_DIR)/spare_cells.txt w]
puts $record "# instance master group x_um y_um orient tie_net"
set group 0
set created 0
foreach entry $centers {
  # the net is named apart from its tie cell, since a netlist reader refuses
  # a cell named like a net
  set tie_net [odb::dbNet_create $block "spare_g${group}_low"]
  set count [dict create]
  foreach cell [lindex $entry 1] {
    lassign $cell master x y
    set orient [lindex [lindex [dict get $levels $y] 0] 2]
    if { $master eq $tie_master } {
      set name "spare_g${group}_tie"
    } else {
      regexp {^([A-Za-z0-9]+?)(x|xp)} [$master getName] -> kind
      dict incr count $kind
      set name "spare_g${group}_[string tolower $kind]_[dict get $count $kind]"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if { [$mterm getSigType] in {POWER GROUND} } {
        continue
      }
      if { [$mterm getIoType] eq "OUTPUT" } {
        if { $master eq $tie_master } {
          $iterm connect $tie_net
        }
      } elseif { [$mterm getName] eq "CLK" } {
        $iterm connect $clock_net
      } elseif { [$mterm getName] eq "SE" } {
        # the enable follows scan_en like every scan flop's, since the shift
        # constraints hold each scan flop's enable at 1
        $iterm connect $scan_enable_net
      } else {
        $iterm connect $tie_net
      }
    }
    puts $record [format "%s %s %d %.3f %.3f %s %s" $name [$master getName] $group [microns $x] [microns $y] $orient \
      [$tie_net getName]]
    incr created
  }
  incr group
}
close $record
global_connect

# gates and ties kept from resizing, buffering and removal; the flops stay
# free, since the tree builder stops on a flop that may not be touched
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] && ![is_flop $inst] } {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net [$block getNets] {
  if { [string match spare_g*_low [$net getName]] } {
    set_dont_touch [get_nets [$net getName]]
  }
}
puts "spares: $created cells in $groups groups, recorded in $::env(RESULTS_DIR)/spare_cells.txt"
