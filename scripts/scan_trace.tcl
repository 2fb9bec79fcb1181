# repair may choose clock buffers and inverters for data too
proc inverts { inst } {
  regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

proc passes { inst } {
  regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# the scan inputs and scan_out ports that a net reaches through buffers and inverters,
# each with the number of inverters on the way
proc next_stages { net } {
  set found {}
  set queue [list $net 0]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net inverters]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" } {
        lappend found [list port [$bterm getName] $inverters]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [passes $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend queue [$out getNet] [expr { $inverters + [inverts $inst] }]
          }
        }
      } elseif { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $inst $inverters]
      }
    }
  }
  return $found
}
