source $::env(FLOW_SCRIPTS)/util.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# reset synchronizers stay plain flops
set reset_flops {}
foreach port $::env(SCAN_RESET_PORTS) {
  set net [[$block findBTerm $port] getNet]
  foreach stage1 [fanout_flops $net] {
    lappend reset_flops $stage1
    foreach stage2 [fanout_flops [[output_iterm $stage1] getNet]] {
      lappend reset_flops $stage2
    }
  }
}
foreach inst $reset_flops {
  puts "scan: left off [$inst getName]"
}

# replace each flop by its scan twin, under the same name and on the same nets
set swapped 0
set strong 0
set inverted 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin eq "" || $inst in $reset_flops } {
    continue
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # A flop whose output has several loads takes the strongest scan flop. The
  # weakest one reaches the transition limit at a few loads, and the repair in
  # global placement, which may not size scan flops, buffers it instead.
  if { [dict exists $nets QN] && ![dict exists $nets Q] } {
    set net [dict get $nets QN]
    set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    if { $loads >= $::env(SCAN_STRONG_LOADS) } {
      regexp {_(ASAP7_75t_\w+)$} $twin -> flavor
      set twin $::env(SCAN_STRONG_FLOP)_$flavor
      incr strong
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach pin {CLK D QN} {
    if { [dict exists $nets $pin] } {
      [pin_of $scan_flop $pin] connect [dict get $nets $pin]
    }
  }
  incr swapped

  # only QN on the scan flops, so a flop with Q gets an inverter behind it
  if { [dict exists $nets Q] } {
    regexp {_(ASAP7_75t_\w+)$} $twin -> flavor
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$flavor] ${name}_q]
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [pin_of $scan_flop QN] connect $qn_net
    [pin_of $inverter A] connect $qn_net
    [pin_of $inverter Y] connect [dict get $nets Q]
    incr inverted
  }
}
puts "scan: $swapped flops replaced by scan flops, $strong of them by $::env(SCAN_STRONG_FLOP)\
  for $::env(SCAN_STRONG_LOADS) loads or more, $inverted with an inverter on Q"
