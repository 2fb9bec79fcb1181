source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_SCRIPTS)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# shift constraints, for the clock of each chain
set ::clock_tree_built 1
set ::VTA_MODE shift
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

source [file join $::env(FLOW_SCRIPTS) .. scripts scan_trace.tcl]

proc clock_of { inst } {
  set names {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
    lappend names [get_name $clock]
  }
  return [join [lsort $names] ,]
}

# instance names as the netlist gives them, without the escapes of the database
proc netlist_name { inst } {
  string map {\\[ [ \\] ]} [$inst getName]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst] } {
    incr scan_flops
  }
}

# each flop's QN inverts its SI, so the polarity is the parity of flops and inverters
set rows {}
set traced 0
set faults 0
for { set index 0 } { $index < $chains } { incr index } {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  set flops {}
  set inversions 0
  set broken ""
  set bterm [$block findBTerm $scan_in]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    set broken "$scan_in has no net"
  } else {
    set stages [next_stages [$bterm getNet]]
    while { 1 } {
      set next [concat [lsearch -all -inline -index 0 $stages flop] \
        [lsearch -all -inline -index 1 $stages "scan_out\\\[*"]]
      if { [llength $next] != 1 } {
        set broken "the chain forks or ends after [llength $flops] flops"
        break
      }
      lassign [lindex $next 0] kind stage inverters
      incr inversions $inverters
      if { $kind eq "port" } {
        if { $stage ne $scan_out } {
          set broken "the chain ends on $stage"
        }
        break
      }
      if { $stage in $flops } {
        set broken "[$stage getName] is reached twice"
        break
      }
      lappend flops $stage
      incr inversions
      set qn [$stage findITerm QN]
      if { $qn eq "NULL" || [$qn getNet] eq "NULL" } {
        set broken "QN of [$stage getName] drives no net"
        break
      }
      set stages [next_stages [$qn getNet]]
    }
  }
  if { $broken ne "" } {
    incr faults
    puts "scan table: chain $index: $broken"
    continue
  }

  set clocks [lsort -unique [lmap flop $flops { clock_of $flop }]]
  if { [llength $clocks] != 1 } {
    incr faults
    puts "scan table: chain $index: flops on [llength $clocks] clock sets ([join $clocks { }])"
  }
  incr traced [llength $flops]
  lappend rows [list $index [join $clocks /] [llength $flops] \
    [expr { $inversions % 2 ? "inverted" : "true" }] $scan_in $scan_out \
    [netlist_name [lindex $flops 0]] [netlist_name [lindex $flops end]]]
}
if { $traced != $scan_flops } {
  incr faults
  puts "scan table: the chains hold $traced of $scan_flops scan flops"
}

set format "%-5s  %-8s  %6s  %-8s  %-12s  %-12s  %s  %s"
set channel [open $::env(HANDOFF_SCAN) w]
puts $channel [format $format chain clock flops polarity scan_in scan_out first_flop last_flop]
foreach row $rows {
  puts $channel [format $format {*}$row]
}
close $channel
puts "scan table: $chains chains, $traced of $scan_flops scan flops, $faults faults"
if { $faults > 0 } {
  exit 1
}
