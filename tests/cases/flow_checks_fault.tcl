# the flow's own checks, each given a fault on the placed design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]

# the vias up taken off one VDD rail over 30 um, as a grid that stops its
# straps short of a row leaves it
set rail_layer [[ord::get_db_tech] findLayer M2]
set rail_y ""
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] } {
      continue
    }
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    if { [$via getBottomLayer] ne $rail_layer || [$box xMin] < 60000 || [$box xMax] > 90000 } {
      continue
    }
    set y [$box yMin]
    if { $rail_y eq "" && $y > 60000 } {
      set rail_y $y
    }
    if { $y == $rail_y } {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "test case: $removed vias up taken off the VDD rail at y $rail_y"
catch { source $::env(FLOW_SCRIPTS)/check_supply.tcl } message
puts "result: $message"

# a constraint that names a port the design lacks
set ::env(RESULTS_DIR) $::env(CASE_DIR)
file mkdir $::env(CASE_DIR)
file copy -force $::env(FLOW_RESULTS)/1_2_yosys.sdc $::env(CASE_DIR)/1_2_yosys.sdc
set channel [open $::env(CASE_DIR)/1_2_yosys.sdc a]
puts $channel {set_false_path -from [get_ports s_cur_tdata_typo*]}
close $channel
catch { source $::env(FLOW_SCRIPTS)/check_sdc.tcl } message
puts "result: $message"

# a register whose clock was cut
set ::env(REPORTS_DIR) $::env(CASE_DIR)
foreach iterm [[$block findInst {u_drain.o_data[0]$_DFFE_PP_}] getITerms] {
  if { [[$iterm getMTerm] getName] eq "CLK" } {
    $iterm disconnect
  }
}
catch { source $::env(FLOW_SCRIPTS)/check_timing.tcl } message
puts "result: $message"

# feature bank 1 moved onto bank 0 and left unfixed
set bank [$block findInst {g_bank[1].u_feat_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setLocation [expr { [[[$block findInst {g_bank[0].u_feat_bank.u_macro}] getBBox] xMax] - 1000 }] [[$bank getBBox] yMin]
catch { source $::env(FLOW_SCRIPTS)/check_macros.tcl } message
puts "result: $message"

# an inverter taken off VSS
foreach inst [$block getInsts] {
  if { [string match INV* [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] eq "VSS" } {
        $iterm disconnect
      }
    }
    break
  }
}
catch { source $::env(FLOW_SCRIPTS)/check_supply.tcl } message
puts "result: $message"

# a buffer between key bank 2 and its clock gate
source $::env(FLOW_SCRIPTS)/util.tcl
source $::env(FLOW_SCRIPTS)/clock_util.tcl
set macro [$block findInst {g_bank[2].u_key_bank.u_macro}]
set clock [pin_of $macro clk]
set gate_net [$clock getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] case_clock_buffer]
set buffer_net [odb::dbNet_create $block case_clock_net]
$clock disconnect
[pin_of $buffer A] connect $gate_net
[pin_of $buffer Y] connect $buffer_net
$clock connect $buffer_net
catch { bank_clock_gates "clock tree" } message
puts "result: $message"
