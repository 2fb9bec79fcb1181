# usage: SCAN_DEF=layout.def SCAN_NETLIST=vta.v SCAN_TABLE=chains.svh [SCAN_EDIT=case.tcl] openroad -exit scripts/scan_chains.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_lef $platform/lef/$key_macro.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(SCAN_DEF)

set block [ord::get_db_block]
set chains 16
set faults 0

proc fault { text } {
  incr ::faults
  puts "FAIL $text"
}

proc pin_of { inst name } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq $name } {
      return $iterm
    }
  }
  return NULL
}

source [file join [file dirname [info script]] scan_trace.tcl]

# spare flops, named by SCAN_SPARE_PREFIX, stand outside the chains until a change uses them
set spare_prefix [expr { [info exists ::env(SCAN_SPARE_PREFIX)] ? $::env(SCAN_SPARE_PREFIX) : "" }]
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    if { $spare_prefix ne "" && [string match $spare_prefix* [$inst getName]] } {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
if { $spare_flops > 0 } {
  puts "$spare_flops spare flops outside the chains"
}

# each flop's QN inverts its SI, so the polarity is the parity of flops and inverters
set lengths {}
set polarities {}
set traced 0
set seen [dict create]
for { set index 0 } { $index < $chains } { incr index } {
  set length 0
  set inversions 0
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set broken ""
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    set broken "scan_in\[$index\] has no net"
  } else {
    set where "scan_in\[$index\]"
    set stages [next_stages [$scan_in getNet]]
    while { 1 } {
      set flops [lsearch -all -inline -index 0 $stages flop]
      set ports [lsearch -all -inline -index 1 $stages "scan_out\\\[*"]
      if { [llength $flops] + [llength $ports] != 1 } {
        set names [lmap stage [concat $flops $ports] {
          expr { [lindex $stage 0] eq "flop" ? [[lindex $stage 1] getName] : [lindex $stage 1] }
        }]
        set broken "after $where the chain forks or ends ([llength $names] next stages: [lrange $names 0 3])"
        break
      }
      lassign [lindex [concat $flops $ports] 0] kind stage inverters
      incr inversions $inverters
      if { $kind eq "port" } {
        if { $stage ne "scan_out\[$index\]" } {
          set broken "the chain ends on $stage"
        }
        break
      }
      if { [dict exists $seen $stage] } {
        set broken "[$stage getName] is reached twice"
        break
      }
      dict set seen $stage $index
      incr length
      incr inversions
      set where [$stage getName]
      set qn [pin_of $stage QN]
      if { [$qn getNet] eq "NULL" } {
        set broken "QN of $where drives no net"
        break
      }
      set stages [next_stages [$qn getNet]]
    }
  }
  if { $broken ne "" } {
    fault "chain $index: $broken, after $length flops"
    lappend lengths 0
    lappend polarities 0
  } else {
    lappend lengths $length
    lappend polarities [expr { $inversions % 2 }]
    incr traced $length
    puts [format "chain %2d: %4d flops, %d inverters on the way, scan_out %s" $index $length \
      [expr { $inversions - $length }] [expr { $inversions % 2 ? "inverted" : "true" }]]
  }
}
if { $traced != $scan_flops } {
  fault "the whole chains hold $traced of $scan_flops scan flops"
}

# length 0 marks a chain that the simulation must fail
set channel [open $::env(SCAN_TABLE) w]
puts $channel "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[$chains\] = '{[join $polarities {, }]};"
close $channel
puts "traced $traced of $scan_flops scan flops, $faults chain faults"

# a test case edits the design after the trace, so that only the simulation can see the fault
if { [info exists ::env(SCAN_EDIT)] } {
  source $::env(SCAN_EDIT)
}
write_verilog $::env(SCAN_NETLIST)
exit [expr { $faults > 0 }]
