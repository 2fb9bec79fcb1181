# feature bank 1 turned to face west
set bank [$block findInst {g_bank[1].u_feat_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setPlacementStatus FIRM

# m_out_tvalid moved to the south edge
set bterm [$block findBTerm m_out_tvalid]
set pin [lindex [$bterm getBPins] 0]
set shape [lindex [$pin getBoxes] 0]
set layer [$shape getTechLayer]
set width [$shape getDX]
set height [$shape getDY]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 100000 0 [expr { 100000 + $height }] $width
$pin setPlacementStatus PLACED

# a cell moved into the halo of key bank 0
set box [[$block findInst {g_bank[0].u_key_bank.u_macro}] getBBox]
foreach inst [$block getInsts] {
  if { [string match NAND2* [[$inst getMaster] getName]] } {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr { [$box xMin] - 1000 }] [$box yMin]
    break
  }
}

# a pclk flop spliced into chain 3
foreach inst [$block getInsts] {
  if { [string match u_apb.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    set scan_in [[$block findBTerm {scan_in[3]}] getNet]
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getName] eq "SI" } {
        $iterm connect $scan_in
      }
    }
    break
  }
}

# key bank 2 lowered onto key bank 0
set lower [[$block findInst {g_bank[0].u_key_bank.u_macro}] getBBox]
set bank [$block findInst {g_bank[2].u_key_bank.u_macro}]
$bank setPlacementStatus PLACED
$bank setLocation [[$bank getBBox] xMin] [$lower yMax]
$bank setPlacementStatus FIRM
