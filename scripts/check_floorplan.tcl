# usage: CHECK_DEF=placed.def CHECK_CONFIG=flow/config.mk [CHECK_EDIT=case.tcl] openroad -exit scripts/check_floorplan.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
# the key banks' master, fakeram7_256x32 unless KEY_MACRO names another
set key_macro [expr { [info exists ::env(KEY_MACRO)] ? $::env(KEY_MACRO) : "fakeram7_256x32" }]
read_lef $platform/lef/$key_macro.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a test case edits the design before it is checked
if { [info exists ::env(CHECK_EDIT)] } {
  source $::env(CHECK_EDIT)
}
set faults {}
set passes 0

proc fault { text } {
  lappend ::faults $text
  puts "FAIL $text"
}

proc pass { text } {
  incr ::passes
  puts "pass $text"
}

proc um { value } {
  expr { double($value) / $::dbu }
}

# settings of the flow, from its configuration
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] \n] {
  if { [regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $channel
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fault "setting $name is missing from the flow configuration"
    return ""
  }
  dict get $::settings $name
}

# targets of the specification
set target_utilization 52.0
set utilization_ceiling 62.0
set aspect 1.5
set halo 2.0
set key_channel 10.0
set feature_channel 20.0
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set strap_layers {M1 M2 M5 M8 M9}
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
                  clk_core clk_core clk_core clk_core clk_core clk_core clk_core pclk}
set reset_ports {rst_core_n presetn}

# outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr { double([$die dx]) / [$die dy] }]
if { abs($ratio / $aspect - 1.0) > 0.005 } {
  fault [format "outline %.3f x %.3f um is %.3f:1, not 3:2" [um [$die dx]] [um [$die dy]] $ratio]
} else {
  pass [format "outline %.3f x %.3f um, %.3f:1" [um [$die dx]] [um [$die dy]] $ratio]
}
if { [setting CORE_UTILIZATION] != $target_utilization } {
  fault "the flow starts at [setting CORE_UTILIZATION]% utilization, not $target_utilization%"
}
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $inst
  } elseif { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
    lappend cells $inst
  }
  if { [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED" } {
    fault "[$inst getName] is not placed"
  }
  if { ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]] } {
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
}
set utilization [expr { 100.0 * $used / ([$core dx] * double([$core dy])) }]
if { $utilization < $target_utilization - 0.5 || $utilization > $utilization_ceiling } {
  fault [format "placed utilization %.1f%%, outside %.0f to %.0f%%" $utilization $target_utilization $utilization_ceiling]
} else {
  pass [format "placed utilization %.1f%% of the core (cells, taps and macros), started at %.0f%%" \
    $utilization $target_utilization]
}

# macros: orientation and arrangement
set bank_box [dict create]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set number [lindex [regexp -all -inline {\d+} [$inst getName]] end]
  set kind [expr { $master eq $key_macro ? "key" : "feature" }]
  set orient [expr { $number % 2 == 0 ? "MY" : "R0" }]
  if { [$inst getOrient] ne $orient } {
    fault "$kind bank $number ([$inst getName]) is [$inst getOrient], not $orient"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER FIXED} } {
    fault "$kind bank $number is [$inst getPlacementStatus], not fixed"
  }
  dict set bank_box $kind$number [$inst getBBox]
}
if { [llength $macros] != 8 || [dict size $bank_box] != 8 } {
  fault "[llength $macros] macros, expected four key and four feature banks"
} else {
  proc box { name } {
    dict get $::bank_box $name
  }
  set arrangement {}
  foreach {west east} {key0 key1 key2 key3} {
    set gap [um [expr { [[box $east] xMin] - [[box $west] xMax] }]]
    if { $gap < $key_channel - 0.1 || [[box $west] yMin] != [[box $east] yMin] } {
      lappend arrangement "$west and $east do not face each other across a key channel of $key_channel um"
    }
  }
  set stack_gap [expr { round([setting KEY_STACK_GAP] * $::dbu) }]
  foreach {lower upper} {key0 key2 key1 key3} {
    set gap [expr { [[box $upper] yMin] - [[box $lower] yMax] }]
    if { $gap != $stack_gap } {
      lappend arrangement [format "%s stands %.3f um above %s, not the stack gap of %s um" $upper [um $gap] $lower [setting KEY_STACK_GAP]]
    }
  }
  foreach {west east} {feature0 feature1 feature2 feature3} {
    set gap [um [expr { [[box $east] xMin] - [[box $west] xMax] }]]
    if { $gap < $feature_channel - 0.1 } {
      lappend arrangement [format "$west and $east face a channel of %.2f um" $gap]
    }
  }
  if { [[box feature1] xMax] != [[box feature2] xMin] || [[box key1] xMax] > [[box feature0] xMin] } {
    lappend arrangement "the backs of feature banks 1 and 2 or of the key block and feature bank 0 do not meet"
  }
  set band_bottom [[box feature0] yMin]
  set band_top [[box feature0] yMax]
  foreach name [dict keys $bank_box] {
    set top [expr { [string match key* $name] ? $band_top + $stack_gap : $band_top }]
    if { [[box $name] yMin] < $band_bottom || [[box $name] yMax] > $top } {
      lappend arrangement "$name leaves the macro band"
    }
  }
  set south [um [expr { $band_bottom - [$core yMin] }]]
  set north [um [expr { [$core yMax] - $band_top }]]
  if { abs($north - $south) > 2.5 } {
    lappend arrangement [format "the band is off the middle: %.2f um north, %.2f um south" $north $south]
  }
  foreach text $arrangement {
    fault $text
  }
  if { [llength $arrangement] == 0 } {
    pass [format "banks as planned: key pairs facing, feature pairs facing, band with strips of %.1f and %.1f um" \
      $north $south]
  }
}

# keep-outs: no cell and no row within the halo of a macro
set keep [expr { round($halo * $dbu) - 1 }]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr { [$box xMin] - $keep }]
  set y0 [expr { [$box yMin] - $keep }]
  set x1 [expr { [$box xMax] + $keep }]
  set y1 [expr { [$box yMax] + $keep }]
  foreach inst $cells {
    set cell [$inst getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      incr intruders
      if { $intruders <= 5 } {
        fault "[$inst getName] lies within $halo um of [$macro getName]"
      }
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if { [$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0 } {
      incr intruders
      fault "row [$row getName] lies within $halo um of [$macro getName]"
      break
    }
  }
}
if { $intruders == 0 } {
  pass "no cell or row within the $halo um halo of a macro"
}

# pins: edge and layer
set edge_faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [regexp {^(s_cur_|s_prior_)} $name] } {
    set edge west
  } elseif { [regexp {^m_out_} $name] } {
    set edge east
  } else {
    set edge north
  }
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fault "port $name has no pin"
    incr edge_faults
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set at [expr { $edge eq "west" ? [$shape xMin] == [$die xMin] :
                     $edge eq "east" ? [$shape xMax] == [$die xMax] : [$shape yMax] == [$die yMax] }]
      if { !$at || $layer ni $signal_layers } {
        incr edge_faults
        if { $edge_faults <= 5 } {
          fault "port $name is on $layer at [um [$shape xMin]] [um [$shape yMin]], not on the $edge edge on M1 to M7"
        }
      }
    }
  }
}
if { $edge_faults == 0 } {
  pass "streams in on the west edge, out on the east edge, the rest on the north edge, none south, all on M1 to M7"
}

# routing layers
set layer_faults {}
if { [setting MIN_ROUTING_LAYER] ni $signal_layers || [setting MAX_ROUTING_LAYER] ni $signal_layers } {
  lappend layer_faults "signals routed on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], not within M1 to M7"
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # the via stacks leave short pads on the layers between
      set strap [expr { ![$sbox isVia] && max([$sbox getDX], [$sbox getDY]) > 5 * $dbu }]
      if { $strap && [[$sbox getTechLayer] getName] ni $strap_layers } {
        lappend layer_faults "[$net getName] has a strap on [[$sbox getTechLayer] getName]"
        break
      }
    }
  }
}
foreach text [lsort -unique $layer_faults] {
  fault $text
}
if { [llength $layer_faults] == 0 } {
  pass "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], supply straps only on $strap_layers"
}

# scan chains
proc pin_of { inst name } {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getName] eq $name } {
      return $iterm
    }
  }
  return NULL
}
# repair may choose clock inverters for data too
proc is_buffer { inst } {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# the port that drives a net, past buffers, inverters and clock gates
proc root_port { net } {
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return ""
    } elseif { [is_buffer $driver] } {
      set net [[pin_of $driver A] getNet]
    } elseif { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[pin_of $driver CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the flop or port next along a net, past buffers and inverters
proc next_stage { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend found port:[$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found $inst
      }
    }
  }
  return $found
}

# spare flops, named by SCAN_SPARE_PREFIX, stand outside the chains until a change uses them
set spare_prefix [expr { [info exists ::env(SCAN_SPARE_PREFIX)] ? $::env(SCAN_SPARE_PREFIX) : "" }]
set scan_flops [dict create]
set plain_flops {}
set spare_flops 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if { $spare_prefix ne "" && [string match $spare_prefix* [$inst getName]] } {
    if { [regexp {^(DFF|SDF)} $master] } {
      incr spare_flops
    }
    continue
  }
  if { [string match SDFH* $master] } {
    dict set scan_flops $inst [root_port [[pin_of $inst CLK] getNet]]
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    lappend plain_flops $inst
  }
}

# synchronizer first stages: a flop fed from a flop of another clock
proc driving_flop { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![is_buffer $driver] } {
      return $driver
    }
    set net [[pin_of $driver A] getNet]
  }
  return ""
}

# reset synchronizers are the only flops left off the chains
proc from_reset_port { inst } {
  expr { [root_port [[pin_of $inst D] getNet]] in $::reset_ports }
}
foreach inst $plain_flops {
  set first [driving_flop [[pin_of $inst D] getNet]]
  if { ![from_reset_port $inst] && !($first ne "" && $first in $plain_flops && [from_reset_port $first]) } {
    fault "flop [$inst getName] is on no chain and is no reset synchronizer"
  }
}

set on_chain [dict create]
set chain_faults 0
for { set index 0 } { $index < [llength $chain_clocks] } { incr index } {
  set clock [lindex $chain_clocks $index]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if { $scan_in eq "NULL" || [$scan_in getNet] eq "NULL" } {
    fault "chain $index: no scan_in\[$index\] net"
    incr chain_faults
    continue
  }
  set length 0
  set domains {}
  set last ""
  set next [next_stage [$scan_in getNet]]
  while { 1 } {
    if { [llength $next] != 1 } {
      set names [lmap stage $next { expr { [string match port:* $stage] ? $stage : [$stage getName] } }]
      fault "chain $index: after [expr { $last eq "" ? "scan_in" : [$last getName] }] the chain forks or ends ($names)"
      incr chain_faults
      break
    }
    set stage [lindex $next 0]
    if { [string match port:* $stage] } {
      if { $stage ne "port:scan_out\[$index\]" } {
        fault "chain $index ends on $stage"
        incr chain_faults
      }
      break
    }
    if { [dict exists $on_chain $stage] } {
      fault "chain $index: [$stage getName] is already on a chain"
      incr chain_faults
      break
    }
    dict set on_chain $stage $index
    lappend domains [dict get $scan_flops $stage]
    set last $stage
    incr length
    set next [next_stage [[pin_of $stage QN] getNet]]
  }
  set domains [lsort -unique $domains]
  if { $domains ne [list $clock] } {
    fault "chain $index: clocks {$domains}, expected $clock alone"
    incr chain_faults
  }
  if { $last ne "" } {
    set source [driving_flop [[pin_of $last D] getNet]]
    if { $source ne "" && [dict exists $scan_flops $source] &&
         [dict get $scan_flops $source] ne [dict get $scan_flops $last] } {
      fault "chain $index ends on [$last getName], the first stage of a synchronizer"
      incr chain_faults
    }
  }
  puts [format "     chain %2d: %4d flops on %s" $index $length $domains]
}
set missing [expr { [dict size $scan_flops] - [dict size $on_chain] }]
if { $missing > 0 } {
  fault "$missing scan flops are on no chain"
  incr chain_faults
}

# scan enable reaches every scan flop through buffers alone
set enable_faults 0
dict for {inst clock} $scan_flops {
  if { [root_port [[pin_of $inst SE] getNet]] ne "scan_en" } {
    incr enable_faults
  }
}
if { $enable_faults > 0 } {
  fault "$enable_faults scan flops take SE from elsewhere than scan_en"
}
set direct [llength [[[$block findBTerm scan_en] getNet] getITerms]]
if { $direct > 64 } {
  fault "scan_en drives $direct pins without a buffer"
  incr enable_faults
}
if { $chain_faults == 0 && $enable_faults == 0 } {
  pass "[llength $chain_clocks] chains hold all [dict size $scan_flops] scan flops, one clock each, scan_en buffered to every SE"
}
if { $spare_flops > 0 } {
  puts "$spare_flops spare flops left outside the chains"
}

# registers held to a region stand inside it
if { [info exists ::env(CHECK_STAGE_REGISTERS)] && $::env(CHECK_STAGE_REGISTERS) ne "" } {
  set region [$block findRegion check_stage]
  set members 0
  set outside {}
  foreach inst [$block getInsts] {
    if { ![string match $::env(CHECK_STAGE_REGISTERS) [$inst getName]] } {
      continue
    }
    incr members
    set cell [$inst getBBox]
    set inside 0
    if { $region ne "NULL" } {
      foreach box [$region getBoundaries] {
        if { [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] && \
             [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax] } {
          set inside 1
        }
      }
    }
    if { !$inside } {
      lappend outside [$inst getName]
    }
  }
  if { $region eq "NULL" } {
    fault "no region check_stage for $::env(CHECK_STAGE_REGISTERS)"
  } elseif { $members == 0 } {
    fault "no register matches $::env(CHECK_STAGE_REGISTERS)"
  } elseif { [llength $outside] > 0 } {
    fault "[llength $outside] of $members check stage registers stand outside the region check_stage, such as [lindex $outside 0]"
  } else {
    pass "all $members check stage registers inside the region check_stage"
  }
}

puts "[expr { $passes }] passed, [llength $faults] failed"
exit [expr { [llength $faults] > 0 }]
