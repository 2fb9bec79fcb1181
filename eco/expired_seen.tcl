source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_start.odb 5_4_start.sdc
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
source $::env(FLOW_SCRIPTS)/report_stage.tcl
source [grade_file]
set_propagated_clock [all_clocks]
source $::env(FLOW_SCRIPTS)/corner_modes.tcl
time_corners_apart

set db [ord::get_db]
set block [ord::get_db_block]

proc fail { text } {
  error "eco: $text"
}

proc inst_named { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    fail "no instance $name"
  }
  return $inst
}

proc net_of { inst pin } {
  set iterm [pin_of $inst $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    fail "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc master_of { inst } {
  [$inst getMaster] getName
}

# the net behind buffers and inverter pairs that a pin reads
proc driver_inst { net } {
  set iterm [driver_iterm $net]
  if { $iterm eq "NULL" } {
    return NULL
  }
  $iterm getInst
}

proc expect_master { inst pattern what } {
  if { ![string match $pattern [master_of $inst]] } {
    fail "$what: [$inst getName] is [master_of $inst], expected $pattern"
  }
}

proc count_cells { block } {
  set counts [dict create all 0 fill 0 decap 0 tap 0]
  foreach inst [$block getInsts] {
    set name [master_of $inst]
    dict incr counts all
    if { [string match FILLER* $name] } {
      dict incr counts fill
    } elseif { [string match DECAP* $name] } {
      dict incr counts decap
    } elseif { [string match TAPCELL* $name] } {
      dict incr counts tap
    }
  }
  return $counts
}

# start figures
set start_counts [count_cells $block]
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]]
}
set clock_cells {}
foreach net [concat [clock_nets clk_core] [clock_nets pclk]] {
  set driver [driver_inst $net]
  if { $driver ne "NULL" && [is_buffer $driver] } {
    lappend clock_cells [$driver getName]
  }
}
puts "eco: start, [dict get $start_counts all] cells, [llength $clock_cells] clock tree buffers"

# the registers that the new bit copies
# RANGE_SEEN, bit 18, is built as OA331(event, q, q; event, not clear, not
# wdata[18]; reset), and the new bit takes the same form with its own event
# and write data bit, the same W1C select and the same reset.
set range [inst_named {u_regs.range_seen$_DFF_P_}]
set range_d [driver_inst [net_of $range D]]
expect_master $range_d OA331x* "range_seen next state"
set not_clear [net_of $range_d B2]
set core_run [net_of $range_d C1]
set wdata19 [inst_named {u_regs.wdata[19]$_DFFE_PP_}]
set not_wdata19 [net_of $wdata19 QN]

# event: the drain's head row buffer is valid and holds an expired slot
# CNT_EXPIRED's clock gate enable is built as OAI21(not valid, none expired,
# ...), and its two terms are taken from there.
set valid [inst_named {u_drain.rb_valid[0]$_DFF_P_}]
set not_valid [net_of $valid QN]
set none_expired NULL
foreach iterm [$not_valid getITerms] {
  set inst [$iterm getInst]
  if { [string match OAI21* [master_of $inst]] && [[$iterm getMTerm] getName] eq "A1"
       && [string match {u_regs.u_count_expired.u_icg.*} [$inst getName]] } {
    set none_expired [net_of $inst A2]
  }
}
if { $none_expired eq "NULL" } {
  fail "no clock gate term of CNT_EXPIRED on [$not_valid getName]"
}
set all_old_clear [driver_inst $none_expired]
expect_master $all_old_clear AND3x* "no expired slot in the head row"
set old_nets {}
foreach bit {0 1 2 3} {
  lappend old_nets [net_of [inst_named "u_drain.rb_old\[$bit\]\$_DFF_P_"] QN]
}
foreach pin {A B C} {
  set net [net_of $all_old_clear $pin]
  set source [driver_inst $net]
  if { [lsearch -exact $old_nets $net] < 0 && !([string match AND2x* [master_of $source]]
       && [lsearch -exact $old_nets [net_of $source A]] >= 0 && [lsearch -exact $old_nets [net_of $source B]] >= 0) } {
    fail "[$all_old_clear getName]/$pin is not from rb_old\[3:0\]"
  }
}

# read data: rdata[19] takes not(_1458_) while serving, where _1458_ is the
# complement of the OR of every other source of bit 19
set rdata19 [inst_named {u_regs.rdata[19]$_DFFE_PP_}]
set hold_mux [driver_inst [net_of $rdata19 D]]
expect_master $hold_mux AO32x* "rdata\[19\] hold select"
set read_invert [driver_inst [net_of $hold_mux A1]]
expect_master $read_invert INV* "rdata\[19\] read value"
set not_read_value [net_of $read_invert A]
set hit_status [inst_named {u_regs.hit[1]$_DFFE_PP_}]
set not_hit_status [net_of $hit_status QN]

# clock, scan enable and chain place from RANGE_SEEN
set leaf [net_of $range CLK]
if { ![is_leaf_net $leaf] } {
  fail "[$leaf getName] is not a leaf of the clock tree"
}
set scan_enable [net_of $range SE]
set range_q_n [net_of $range QN]
set next_in_chain NULL
foreach iterm [$range_q_n getITerms] {
  if { [[$iterm getMTerm] getName] eq "SI" } {
    set next_in_chain $iterm
  }
}
if { $next_in_chain eq "NULL" } {
  fail "RANGE_SEEN drives no scan input"
}
set next_inst [$next_in_chain getInst]
if { [net_of $next_inst CLK] ne $leaf } {
  puts "eco: [$next_inst getName] after RANGE_SEEN in its chain is on [[net_of $next_inst CLK] getName]"
}

# new cells
proc new_inst { master_name name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    fail "no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if { $inst eq "NULL" } {
    fail "could not create $name"
  }
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if { $net eq "NULL" } {
    fail "could not create net $name"
  }
  return $net
}

proc attach { inst pin net } {
  set iterm [pin_of $inst $pin]
  if { $iterm eq "NULL" } {
    fail "[master_of $inst] has no pin $pin"
  }
  $iterm connect $net
}

set flop [new_inst SDFHx4_ASAP7_75t_R {u_regs.expired_seen$_DFF_P_}]
set event_gate [new_inst NOR2x1_ASAP7_75t_R {u_regs.eco_expired_event_gate}]
set event_buffer [new_inst BUFx6f_ASAP7_75t_R {u_regs.eco_expired_event_buffer}]
set q_gate [new_inst INVx1_ASAP7_75t_R {u_regs.eco_expired_q_inverter}]
set next_gate [new_inst OA331x1_ASAP7_75t_R {u_regs.eco_expired_next_gate}]
set read_gate [new_inst OA21x2_ASAP7_75t_R {u_regs.eco_expired_read_gate}]
set new_cells [list $flop $event_gate $event_buffer $q_gate $next_gate $read_gate]

set expired_q_n [new_net {u_regs.expired_seen_n}]
set expired_q [new_net {u_regs.expired_seen}]
set expired_event_local [new_net {u_regs.eco_ev_expired_local}]
set expired_event [new_net {u_regs.eco_ev_expired}]
set expired_d [new_net {u_regs.expired_seen_next}]
set read_value_n [new_net {u_regs.eco_read_value_n}]

# event = valid and some slot expired
attach $event_gate A $not_valid
attach $event_gate B $none_expired
attach $event_gate Y $expired_event_local
attach $event_buffer A $expired_event_local
attach $event_buffer Y $expired_event

# next = run and (event or q) and (event or not clear or not wdata[19])
attach $q_gate A $expired_q_n
attach $q_gate Y $expired_q
attach $next_gate A1 $expired_event
attach $next_gate A2 $expired_q
attach $next_gate A3 $expired_q
attach $next_gate B1 $expired_event
attach $next_gate B2 $not_clear
attach $next_gate B3 $not_wdata19
attach $next_gate C1 $core_run
attach $next_gate Y $expired_d

attach $flop D $expired_d
attach $flop CLK $leaf
attach $flop SE $scan_enable
attach $flop QN $expired_q_n

# chain: RANGE_SEEN, the new flop, then RANGE_SEEN's old successor
attach $flop SI $range_q_n
$next_in_chain disconnect
$next_in_chain connect $expired_q_n

# bit 19 of the read value gains the new term: the inverter now reads
# not(read value) and not(q and hit) = (q_n or hit_n) and not(read value)
[pin_of $read_invert A] disconnect
attach $read_gate A1 $expired_q_n
attach $read_gate A2 $not_hit_status
attach $read_gate B $not_read_value
attach $read_gate Y $read_value_n
attach $read_invert A $read_value_n

# places: the flop and its next state beside RANGE_SEEN, the read gate
# beside the inverter that it feeds, and the event gate beside CNT_EXPIRED's
# enable logic in the drain, about 80 um west, with a buffer that drives the
# long net east
proc center_point { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set targets [dict create]
foreach inst [list $flop $q_gate $next_gate] {
  dict set targets [$inst getName] [center_point $range]
}
dict set targets [$event_gate getName] [center_point $all_old_clear]
dict set targets [$event_buffer getName] [center_point $all_old_clear]
dict set targets [$read_gate getName] [center_point $read_invert]

# each new cell takes the run of fillers nearest its target that is wide
# enough for it, in a row whose orientation it takes; no start cell moves
proc filler_runs { block fill_masters } {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if { [master_of $inst] ni $fill_masters } {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 inst
      if { [llength $run] > 0 && [lindex $run 1] == $x0 } {
        lset run 1 $x1
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if { [llength $run] > 0 } {
          lappend runs $run
        }
        set run [list $x0 $x1 $y [list $inst]]
      }
    }
    lappend runs $run
  }
  return $runs
}

proc place_in_fill { block inst point fill_masters } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign $point tx ty
  set best {}
  foreach run [filler_runs $block $fill_masters] {
    lassign $run x0 x1 y fillers
    if { $x1 - $x0 < $width } {
      continue
    }
    set x [expr { $tx - $width / 2 }]
    set x [expr { max($x0, min($x, $x1 - $width)) }]
    set x [expr { $x0 + (($x - $x0) / $site) * $site }]
    set cost [expr { abs($x + $width / 2 - $tx) + abs($y + $height / 2 - $ty) }]
    if { [llength $best] == 0 || $cost < [lindex $best 0] } {
      set best [list $cost $x $y $fillers]
    }
  }
  if { [llength $best] == 0 } {
    fail "no run of fillers is wide enough for [$inst getName]"
  }
  lassign $best cost x y fillers
  set taken {}
  foreach filler $fillers {
    set box [$filler getBBox]
    if { [$box xMax] > $x && [$box xMin] < $x + $width } {
      set orient [$filler getOrient]
      lappend taken [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "eco: %-36s %-22s at %.3f %.3f %s, %.1f um from its target" [$inst getName] [master_of $inst] \
    [microns $x] [microns $y] $orient [microns $cost]]
  return $taken
}

proc place_new { block cells targets fill_masters } {
  set gone {}
  foreach inst $cells {
    set gone [concat $gone [place_in_fill $block $inst [dict get $targets [$inst getName]] $fill_masters]]
  }
  return $gone
}

# nets whose pins were added, moved or taken away
proc touched_nets { cells extra } {
  set nets $extra
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0 } {
        lappend nets $net
      }
    }
  }
  return $nets
}

proc route_incremental { nets } {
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
}

define_process_corner -ext_model_index 0 X
proc extract_routed { name } {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

source $::env(FLOW_SCRIPTS)/global_route_setup.tcl

# endpoints and nets that the change made or moved
proc new_endpoints { flop next_inst rdata } {
  list [pin_of $flop D] [pin_of $flop SI] [pin_of $next_inst SI] [pin_of $rdata D]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc endpoint_slacks { iterms } {
  set slacks {}
  foreach iterm $iterms {
    set pin [get_pins [pin_name $iterm]]
    foreach corner {slow fast} {
      set slack [list [pin_name $iterm] $corner]
      foreach side {max min} {
        set paths [find_timing_paths -to $pin -path_delay $side -scenes $corner]
        if { [llength $paths] == 0 } {
          fail "no timed path to [pin_name $iterm] at the $corner corner"
        }
        lappend slack [get_property [lindex $paths 0] slack]
      }
      lappend slacks $slack
    }
  }
  return $slacks
}

proc report_endpoints { title slacks } {
  foreach entry $slacks {
    lassign $entry pin corner setup hold
    puts [format "%s: %-44s %-4s setup %8.1f ps hold %7.1f ps" $title $pin $corner $setup $hold]
  }
}

# the change, its places and its routes
set fill_masters $::env(FILL_CELLS)
set gone [place_new $block $new_cells $targets $fill_masters]
global_connect
check_placement
puts "eco: [llength $gone] fillers taken out under the new cells: [join $gone { }]"

set extra_nets [list $not_read_value $range_q_n]
set nets [touched_nets $new_cells $extra_nets]
puts "eco: [llength $nets] nets routed again: [join [lmap net $nets { $net getName }] { }]"
route_incremental $nets
extract_routed 5_4_eco_routed
foreach net $nets {
  if { [$net getWire] eq "NULL" } {
    fail "[$net getName] has no wire after routing"
  }
}
report_endpoints "eco: routed" [endpoint_slacks [new_endpoints $flop $next_inst $rdata19]]

# repair on the new nets alone
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) }]
proc misses { slacks margin } {
  set count 0
  foreach entry $slacks {
    lassign $entry pin corner setup hold
    if { $setup < 0 || $hold < $margin } {
      incr count
    }
  }
  return $count
}

proc limit_violations { name } {
  set limits [file join $::env(REPORTS_DIR) $name.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
  set channel [open $limits]
  set count [regexp -all {\(VIOLATED\)} [read $channel]]
  close $channel
  if { $count > 0 } {
    exec grep -E {VIOLATED} $limits >@ stdout
  }
  return $count
}

set endpoints [new_endpoints $flop $next_inst $rdata19]
set slacks [endpoint_slacks $endpoints]
set violations [limit_violations 5_4_eco_limits_routed]

# A net of a new cell that breaks a limit gets the next size of its driver,
# and a new endpoint under the hold margin a delay cell before it. A setup
# miss is not repaired: every new path starts with over 600 ps in hand, so a
# miss means a wrong connection.
set sizes {NOR2x1 NOR2x2 BUFx6f BUFx12f INVx1 INVx2 INVx3 OA331x1 OA331x2 OA21x2 SDFHx4}
proc limit_pins { name } {
  set channel [open [file join $::env(REPORTS_DIR) $name.rpt]]
  set pins {}
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin] } {
      lappend pins $pin
    }
  }
  close $channel
  return $pins
}

# the repair commands legalize what they change, so every other cell is
# locked while they run
proc lock_others { block cells } {
  set locked {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $cells $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM} } {
      lappend locked [list [$inst getName] [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

# fillers that a new cell took are gone by then
proc unlock { block locked } {
  foreach entry $locked {
    lassign $entry name status
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      $inst setPlacementStatus $status
    }
  }
}

set round 0
while { ([misses $slacks $hold_margin] > 0 || $violations > 0) && $round < 3 } {
  incr round
  set changed {}
  set locked [lock_others $block $new_cells]
  foreach pin [limit_pins [expr { $round == 1 ? "5_4_eco_limits_routed" : "5_4_eco_limits" }]] {
    set net [[get_pins $pin] net]
    set driver [driver_inst [$block findNet [get_full_name $net]]]
    if { $driver eq "NULL" || [lsearch -exact $new_cells $driver] < 0 } {
      fail "$pin breaks a limit on a net that no new cell drives"
    }
    if { [lsearch -exact $changed $driver] >= 0 } {
      continue
    }
    regexp {^([A-Z0-9]+)(x\w+)_(ASAP7_75t_\w+)$} [master_of $driver] -> kind drive flavor
    set next [lsearch -inline [lrange [lsearch -all -inline $sizes ${kind}x*] \
      [expr { [lsearch -exact $sizes $kind$drive] - [lsearch $sizes ${kind}x*] + 1 }] end] ${kind}x*]
    if { $next eq "" } {
      fail "[master_of $driver] has no larger size for $pin"
    }
    set point [center_point $driver]
    lassign [$driver getLocation] x y
    $driver setPlacementStatus NONE
    $driver swapMaster [[ord::get_db] findMaster ${next}_$flavor]
    set gone [concat $gone [place_in_fill $block $driver $point $fill_masters]]
    lappend changed $driver
  }
  foreach entry $slacks {
    lassign $entry pin corner setup hold
    if { $setup < 0 } {
      fail "$pin misses setup by [expr { -$setup }] ps at the $corner corner"
    }
    if { $hold < $hold_margin } {
      set delay [lindex $::env(HOLD_DELAY_CELLS) 0]
      set cell [insert_buffer -buffer_cell $delay -load_pins [get_pins $pin] -buffer_name eco_hold -net_name eco_hold]
      set inst [$block findInst [get_full_name $cell]]
      set gone [concat $gone [place_in_fill $block $inst [center_point [[get_pins $pin] instance]] $fill_masters]]
      lappend new_cells $inst
      lappend changed $inst
    }
  }
  unlock $block $locked
  puts "eco: repair round $round changed [llength $changed] cells: [join [lmap inst $changed { $inst getName }] { }]"
  global_connect
  check_placement
  set nets [touched_nets $new_cells $extra_nets]
  route_incremental $nets
  extract_routed 5_4_eco_repaired
  set slacks [endpoint_slacks $endpoints]
  set violations [limit_violations 5_4_eco_limits]
}
if { $round == 0 } {
  puts "eco: no repair, every new endpoint meets setup and the hold margin of $hold_margin ps, and no net breaks a limit"
}
report_endpoints "eco: final" $slacks
if { [misses $slacks 0] > 0 || $violations > 0 } {
  fail "[misses $slacks 0] new endpoints miss and $violations nets break a limit"
}

# gaps that the taken fillers leave beside the new cells
set before [lmap inst [$block getInsts] { $inst getName }]
filler_placement $fill_masters
set refilled [expr { [llength [$block getInsts]] - [llength $before] }]
global_connect
check_placement
puts "eco: [llength $gone] fillers taken out, $refilled placed in the gaps beside the new cells"

# what stayed: every start cell but the taken fillers in its place, the
# clock tree as it was, and the decap cells
set moved {}
set removed {}
foreach {name place} $start_places {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    lappend removed $name
  } elseif { $name in $gone } {
    # a filler taken out, whose name the fill of the gap used again
    lappend removed $name
  } elseif { [list [master_of $inst] {*}[$inst getLocation] [$inst getOrient]] ne $place } {
    lappend moved $name
  }
}
set unexpected [lmap name $removed { expr { $name in $gone ? [continue] : $name } }]
if { [llength $moved] > 0 || [llength $unexpected] > 0 } {
  fail "start cells moved or changed: $moved, removed: $unexpected"
}
set clock_after {}
foreach net [concat [clock_nets clk_core] [clock_nets pclk]] {
  set driver [driver_inst $net]
  if { $driver ne "NULL" && [is_buffer $driver] } {
    lappend clock_after [$driver getName]
  }
}
if { [lsort $clock_after] ne [lsort $clock_cells] } {
  fail "the clock tree changed: [llength $clock_after] buffers against [llength $clock_cells]"
}
set counts [count_cells $block]
if { [dict get $counts decap] != [dict get $start_counts decap] || [dict get $counts tap] != [dict get $start_counts tap] } {
  fail "decap or tap cells changed: $counts against $start_counts"
}
puts "eco: [llength $new_cells] cells added, [llength $removed] fillers removed, 0 start cells moved or resized,\
  [llength $clock_cells] clock tree buffers unchanged, [dict get $counts decap] decap cells"

report_stage "eco"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
