# Scratch session of the metal-only change. It reads release 1.4's final DEF,
# connects spare cells so that CNT_OVERFLOW, CNT_RANGE and CNT_EXPIRED hold at
# all ones, routes the changed nets on the allowed layers while every other
# wire is held as a special wire, and writes the result for the splice into
# the base DEF.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_START_DEF)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::dbu [$tech getDbUnitsPerMicron]
set dbu $::dbu
set allowed $::env(METAL_LAYERS)
set layers [lsort -dictionary [lmap layer $allowed { expr { [string match M* $layer] ? $layer : [continue] } }]]
set reach_um $::env(METAL_REACH_UM)
set spread_um $::env(METAL_SPREAD_UM)

proc fail { text } {
  error "metal: $text"
}

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}

proc master_of { inst } {
  [$inst getMaster] getName
}

proc pin_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    fail "[$inst getName] ([master_of $inst]) has no pin $pin"
  }
  return $iterm
}

proc net_of { inst pin } {
  set net [[pin_of $inst $pin] getNet]
  if { $net eq "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_copy_cell { inst } {
  regexp {^(BUF|INV)x} [master_of $inst]
}

proc is_inverter { inst } {
  string match INV* [master_of $inst]
}

proc center_of { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc um { value } {
  format %.1f [expr { double($value) / $::dbu }]
}

# copies of a net through buffers and inverters, both ways, with the number
# of inversions from it
proc copies_of { net } {
  set parity [dict create [$net getName] 0]
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue here]
    set here_parity [dict get $parity [$here getName]]
    set next {}
    set driver [driver_of $here]
    if { $driver ne "NULL" && [is_copy_cell $driver] } {
      lappend next [list [net_of $driver A] $driver]
    }
    foreach iterm [$here getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [is_copy_cell $inst] } {
        set out [[pin_of $inst Y] getNet]
        if { $out ne "NULL" } {
          lappend next [list $out $inst]
        }
      }
    }
    foreach entry $next {
      lassign $entry other cell
      if { ![dict exists $parity [$other getName]] } {
        dict set parity [$other getName] [expr { $here_parity ^ [is_inverter $cell] }]
        lappend queue $other
      }
    }
  }
  return $parity
}

# value of a net for given register outputs, from the cells' Liberty
# functions; a net that depends on anything else has none
proc pin_function { master pin } {
  if { ![info exists ::functions($master/$pin)] } {
    set lib_pin [get_lib_pins -quiet */$master/$pin]
    if { [llength $lib_pin] == 0 } {
      set ::functions($master/$pin) ""
    } else {
      set ::functions($master/$pin) [get_property [lindex $lib_pin 0] function]
    }
  }
  return $::functions($master/$pin)
}

proc net_value { net inputs } {
  set name [$net getName]
  if { [dict exists $inputs $name] } {
    return [dict get $inputs $name]
  }
  if { [info exists ::values($name)] } {
    return $::values($name)
  }
  set ::values($name) x
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    return x
  }
  set inst [$driver getInst]
  set function [pin_function [master_of $inst] [[$driver getMTerm] getName]]
  if { $function eq "" || [[$inst getMaster] isSequential] } {
    return x
  }
  set operands [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set value [net_value [$iterm getNet] $inputs]
      if { $value eq "x" } {
        return x
      }
      dict set operands [[$iterm getMTerm] getName] $value
    }
  }
  set text [string map {* " && " + " || " ^ " ^ "} $function]
  set text [regsub -all {\m([A-Za-z_]\w*)\M} $text {[dict get $operands \1]}]
  set ::values($name) [expr [subst $text] ? 1 : 0]
  return $::values($name)
}

# nets in the fan-in of an instance, a few cells deep
proc fanin_nets { inst depth } {
  set nets {}
  set front [list $inst]
  for { set level 0 } { $level < $depth } { incr level } {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if { [$iterm isInputSignal] && $net ne "NULL" && [lsearch -exact $nets $net] < 0 } {
          lappend nets $net
          set driver [driver_of $net]
          if { $driver ne "NULL" && ![[$driver getMaster] isSequential] } {
            lappend next $driver
          }
        }
      }
    }
    set front $next
  }
  return $nets
}

# The carry into bit 31: a net in bit 31's next-state logic that is 1 exactly
# when bits 30 to 0 are all ones, whatever bit 31 is, or its complement.
# Returns {net polarity} for each found, polarity 1 for the true carry.
proc carry_nets { counter top } {
  set count_n {}
  for { set bit 0 } { $bit < 32 } { incr bit } {
    lappend count_n [[net_of [inst_named "u_regs.u_count_$counter.count\[$bit\]\$_DFF_P_"] QN] getName]
  }
  set vectors {}
  foreach top_bit {0 1} {
    for { set zero -1 } { $zero < 31 } { incr zero } {
      set inputs [dict create]
      for { set bit 0 } { $bit < 32 } { incr bit } {
        set one [expr { $bit == 31 ? $top_bit : $bit != $zero }]
        dict set inputs [lindex $count_n $bit] [expr { !$one }]
      }
      lappend vectors [list [expr { $zero < 0 }] $inputs]
    }
  }
  set found {}
  foreach net [fanin_nets [driver_of [net_of $top D]] 3] {
    set match {1 1}
    foreach vector $vectors {
      lassign $vector carry inputs
      array unset ::values
      set value [net_value $net $inputs]
      if { $value eq "x" } {
        set match {0 0}
        break
      }
      lset match 0 [expr { [lindex $match 0] && $value == $carry }]
      lset match 1 [expr { [lindex $match 1] && $value != $carry }]
    }
    if { [lindex $match 0] } {
      lappend found [list $net 1]
    } elseif { [lindex $match 1] } {
      lappend found [list $net 0]
    }
  }
  return $found
}

# the pin of a net nearest a point, with its distance
proc nearest_pin { net point } {
  set best ""
  foreach iterm [$net getITerms] {
    set far [distance [center_of [$iterm getInst]] $point]
    if { $best eq "" || $far < [lindex $best 0] } {
      set best [list $far [$iterm getInst]]
    }
  }
  return $best
}

# spare table: instance master group x y orient tie_net
set spares [dict create]
set channel [open $::env(METAL_SPARE_TABLE)]
foreach line [split [read $channel] "\n"] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name master group
  set inst [inst_named $name]
  if { [master_of $inst] ne $master } {
    fail "$name is [master_of $inst], the spare table says $master"
  }
  dict lappend spares $group $name
}
close $channel
puts "metal: [dict size $spares] spare groups in the table"

set ::used {}
proc group_center { names } {
  set x 0
  set y 0
  foreach name $names {
    lassign [center_of [inst_named $name]] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr { $x / [llength $names] }] [expr { $y / [llength $names] }]
}

proc free_spare { names pattern } {
  foreach name $names {
    if { [string match $pattern [master_of [inst_named $name]]] && [lsearch -exact $::used $name] < 0 } {
      return $name
    }
  }
  return ""
}

# The count holds when a counted event finds it at all ones, so the clock
# gate's enable becomes clear or (enable and not all ones), where all ones is
# count[31] and the carry into bit 31:
#   enable_n = OAI21(count_n[31], carry_n, old enable)
#   enable   = NAND2(enable_n, clear_n)
# The carry is taken from bit 31's next-state logic, through a spare inverter
# where only the true carry is routed there. The clear term is the enable
# gate's input whose buffered copies reach that logic, and clear_n its
# nearest inverted copy.
set reroute {}
set stubs [dict create]
set record {}
foreach counter $::env(METAL_COUNTERS) {
  set icg [inst_named "u_regs.u_count_$counter.u_icg.u_cell"]
  set old_enable [net_of $icg ENA]
  set enable_gate [driver_of $old_enable]
  if { $enable_gate eq "NULL" || ![string match OR2x* [master_of $enable_gate]] } {
    fail "the clock gate enable of $counter is not driven by an OR2"
  }
  set top [inst_named "u_regs.u_count_$counter.count\[31\]\$_DFF_P_"]
  set count_n [net_of $top QN]
  set next_gate [driver_of [net_of $top D]]
  set next_nets [lmap net [fanin_nets $next_gate 1] { $net getName }]

  set clear_copies ""
  foreach pin {A B} {
    set copies [copies_of [net_of $enable_gate $pin]]
    foreach name [dict keys $copies] {
      if { [lsearch -exact $next_nets $name] >= 0 } {
        set clear_copies $copies
      }
    }
  }
  if { $clear_copies eq "" } {
    fail "no input of the enable gate of $counter reaches [$next_gate getName]"
  }

  # the carry, its complement first
  set carries [lsort -integer -index 1 [carry_nets $counter $top]]
  if { [llength $carries] == 0 } {
    fail "no carry into bit 31 of $counter in its next-state logic"
  }
  lassign [lindex $carries 0] carry polarity
  puts "metal: $counter carry candidates [join [lmap entry $carries { expr { [lindex $entry 1] ? "[[lindex $entry 0] getName]" : "not [[lindex $entry 0] getName]" } }] {, }]"

  # the group nearest the points that the change joins
  set best ""
  dict for {group names} $spares {
    set gate [free_spare $names OAI21x*]
    set nand [free_spare $names NAND2x*]
    set inverter [expr { $polarity ? [free_spare $names INVx*] : "none" }]
    if { $gate eq "" || $nand eq "" || $inverter eq "" } {
      continue
    }
    set center [group_center $names]
    set cost [lindex [nearest_pin $carry $center] 0]
    foreach inst [list $top $enable_gate $icg] {
      incr cost [distance [center_of $inst] $center]
    }
    if { $best eq "" || $cost < [lindex $best 0] } {
      set best [list $cost $group $gate $nand $inverter $center]
    }
  }
  if { $best eq "" } {
    fail "no group with the free spares for $counter"
  }
  lassign $best cost group gate_name nand_name inverter_name center
  set gate [inst_named $gate_name]
  set nand [inst_named $nand_name]
  set spares_used [list $gate $nand]
  lappend ::used $gate_name $nand_name
  if { $inverter_name ne "none" } {
    set inverter [inst_named $inverter_name]
    lappend spares_used $inverter
    lappend ::used $inverter_name
  }

  # the inverted copy of the clear nearest the NAND2
  set clear_n ""
  dict for {name parity} $clear_copies {
    if { $parity == 1 } {
      set net [$block findNet $name]
      set near [lindex [nearest_pin $net [center_of $nand]] 0]
      if { $clear_n eq "" || $near < [lindex $clear_n 0] } {
        set clear_n [list $near $net]
      }
    }
  }
  if { $clear_n eq "" } {
    fail "no inverted copy of the clear of $counter"
  }
  set clear_n [lindex $clear_n 1]

  # bounds of the spare plan
  foreach spare $spares_used {
    if { [distance [center_of $spare] $center] > $spread_um * $dbu } {
      fail "[$spare getName] lies [um [distance [center_of $spare] $center]] um from its group's centre"
    }
  }
  set carry_point [lindex [nearest_pin $carry $center] 1]
  foreach {what inst} [list "count\[31\]" $top "enable gate" $enable_gate "clock gate" $icg \
    "carry [$carry getName]" $carry_point "clear_n [$clear_n getName]" [lindex [nearest_pin $clear_n $center] 1]] {
    set far [distance [center_of $inst] $center]
    puts [format "metal: %-8s group %-3s %-40s %5s um from the group's centre" $counter $group $what [um $far]]
    if { $far > $reach_um * $dbu } {
      fail "$counter: $what lies [um $far] um from group $group, beyond $reach_um um"
    }
  }

  # connections
  set tie [[pin_of $gate A1] getNet]
  foreach spare $spares_used {
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm disconnect
      }
    }
  }
  set enable_n [odb::dbNet_create $block "u_regs.u_count_$counter.saturate_enable_n"]
  set enable [odb::dbNet_create $block "u_regs.u_count_$counter.saturate_enable"]
  set new_nets [list $enable_n $enable]
  if { $polarity } {
    set carry_n [odb::dbNet_create $block "u_regs.u_count_$counter.saturate_carry_n"]
    lappend new_nets $carry_n
    [pin_of $inverter A] connect $carry
    [pin_of $inverter Y] connect $carry_n
    dict set stubs [$carry getName] [list $carry [pin_of $inverter A]]
  } else {
    set carry_n $carry
    dict set stubs [$carry getName] [list $carry [pin_of $gate A2]]
  }
  [pin_of $gate A1] connect $count_n
  [pin_of $gate A2] connect $carry_n
  [pin_of $gate B] connect $old_enable
  [pin_of $gate Y] connect $enable_n
  [pin_of $nand A] connect $enable_n
  [pin_of $nand B] connect $clear_n
  [pin_of $nand Y] connect $enable
  [pin_of $icg ENA] disconnect
  [pin_of $icg ENA] connect $enable

  foreach net [concat [list $old_enable $tie] $new_nets] {
    if { [lsearch -exact $reroute $net] < 0 } {
      lappend reroute $net
    }
  }
  dict set stubs [$count_n getName] [list $count_n [pin_of $gate A1]]
  dict set stubs [$clear_n getName] [list $clear_n [pin_of $nand B]]
  foreach spare $spares_used {
    foreach iterm [$spare getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
        lappend record [list $counter $group [$spare getName] [master_of $spare] [[$iterm getMTerm] getName] \
          [[$iterm getNet] getName]]
      }
    }
  }
  puts "metal: $counter uses [join [lmap spare $spares_used { $spare getName }] {, }] of group $group;\
    carry [expr { $polarity ? "" : "not " }][$carry getName], clear_n [$clear_n getName], count_n [$count_n getName],\
    old enable [$old_enable getName]"
}

# a spare left with no input on its tie net is not expected: every spare has
# several inputs, and the tie net keeps the other cells of the group
foreach net $reroute {
  if { [llength [$net getITerms]] < 2 } {
    fail "[$net getName] is left with [llength [$net getITerms]] pin"
  }
}

# layers of a net's wire
proc wire_layers { net } {
  set layers {}
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# a rerouted net loses its old wire, so the old wire must lie on the allowed layers
foreach net $reroute {
  set outside [lmap layer [wire_layers $net] { expr { $layer in $allowed ? [continue] : $layer } }]
  if { [llength $outside] > 0 } {
    fail "[$net getName] must be routed again but has wire on $outside"
  }
}

# Hold every other wire: its shapes become special wires of its net, which
# the router neither moves nor routes, and the net becomes special. Nets with
# no wire near the change lose their wire in this session only.
set xs {}
set ys {}
foreach net [concat $reroute [lmap {name entry} $stubs { lindex $entry 0 }]] {
  foreach iterm [$net getITerms] {
    lassign [center_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
}
set margin [expr { $::env(METAL_WINDOW_MARGIN_UM) * $dbu }]
set window [list [expr { [tcl::mathfunc::min {*}$xs] - $margin }] [expr { [tcl::mathfunc::min {*}$ys] - $margin }] \
  [expr { [tcl::mathfunc::max {*}$xs] + $margin }] [expr { [tcl::mathfunc::max {*}$ys] + $margin }]]
puts "metal: window [join [lmap value $window { um $value }] { }] um"

proc hold_wire { net window } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return {}
  }
  lassign $window left bottom right top
  set boxes {}
  set near 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { !([$shape xMax] < $left || [$shape xMin] > $right || [$shape yMax] < $bottom || [$shape yMin] > $top) } {
      set near 1
    }
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      lappend boxes [list $via {*}[$shape getViaXY]]
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  if { !$near } {
    return {}
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $special {*}$box NONE
  }
  return $boxes
}

set held_nets 0
set held_shapes 0
set changed_names [concat [lmap net $reroute { $net getName }] [dict keys $stubs]]
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [lsearch -exact $changed_names [$net getName]] >= 0 } {
    continue
  }
  incr held_shapes [llength [hold_wire $net $window]]
  $net setSpecial
  incr held_nets
}
puts "metal: $held_nets nets held, $held_shapes shapes in the window"

# A tapped net whose wire stays on the allowed layers is loaded as it is and
# the router joins the new pin to it, changing only allowed layers. One with
# wire above them would be routed anew, so its wire is held as its own
# special wire and a temporary pin is laid on its segment nearest the new
# pin; in this session the net has only that pin and the new one, and the
# router draws just the branch between them.
set redrawn $reroute
set branches {}
dict for {name entry} $stubs {
  lassign $entry net new_pin
  set outside [lmap layer [wire_layers $net] { expr { $layer in $allowed ? [continue] : $layer } }]
  if { [llength $outside] == 0 } {
    lappend reroute $net
    continue
  }
  lassign [center_of [$new_pin getInst]] px py
  set boxes [hold_wire $net $window]
  set anchor ""
  foreach box $boxes {
    lassign $box layer x0 y0 x1 y1
    if { $x1 eq "" || [$layer getName] ni [lrange $layers 1 end] } {
      continue
    }
    set far [expr { abs(($x0 + $x1) / 2 - $px) + abs(($y0 + $y1) / 2 - $py) }]
    if { $anchor eq "" || $far < [lindex $anchor 0] } {
      set anchor [list $far $box]
    }
  }
  if { $anchor eq "" } {
    fail "[$net getName] has no segment on [lrange $layers 1 end] for a branch"
  }
  lassign [lindex $anchor 1] layer x0 y0 x1 y1
  foreach iterm [$net getITerms] {
    if { $iterm ne $new_pin } {
      $iterm disconnect
    }
  }
  set tap [odb::dbBTerm_create $net "metal_tap_[llength $branches]"]
  $tap setIoType INOUT
  set pin [odb::dbBPin_create $tap]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  lappend branches $net
  puts "metal: [$net getName] has wire on $outside, so it gains a branch to its [$layer getName] wire at\
    [um [expr { ($x0 + $x1) / 2 }]] [um [expr { ($y0 + $y1) / 2 }]] um, [um [lindex $anchor 0]] um from the new pin"
}

foreach net $redrawn {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# route the changed nets alone
set_routing_layers -signal [lindex $layers 1]-[lindex $layers end]
global_route -verbose
detailed_route -output_drc $::env(METAL_REPORTS)/metal_drc.rpt -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers end] -verbose 1

foreach net [concat $reroute [lmap {name entry} $stubs { lindex $entry 0 }]] {
  if { [$net getWire] eq "NULL" } {
    fail "[$net getName] has no wire after routing"
  }
  set outside [lmap layer [wire_layers $net] { expr { $layer in $allowed ? [continue] : $layer } }]
  if { [llength $outside] > 0 } {
    fail "[$net getName] was routed on $outside"
  }
}

write_def $::env(METAL_SCRATCH_DEF)

# the change for the splice: nets routed anew, stub nets, and the spares used
set channel [open $::env(METAL_CHANGE) w]
foreach net $reroute {
  puts $channel "reroute [$net getName]"
}
foreach net $branches {
  puts $channel "stub [$net getName]"
}
close $channel
set channel [open $::env(METAL_RECORD) w]
puts $channel "# counter group spare master pin net"
foreach entry $record {
  puts $channel [join $entry " "]
}
close $channel
puts "metal: [llength $reroute] nets routed anew, [llength $branches] branches, [llength $::used] spares used"
