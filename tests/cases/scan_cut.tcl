# chain 7 cut at the scan input of its 200th flop, which is left unconnected
set stages [next_stages [[$block findBTerm {scan_in[7]}] getNet]]
for { set position 1 } { $position <= 200 } { incr position } {
  set flop [lindex [lsearch -inline -index 0 $stages flop] 1]
  if { $position < 200 } {
    set stages [next_stages [[pin_of $flop QN] getNet]]
  }
}
puts "test case: chain 7 cut at SI of [$flop getName]"
[pin_of $flop SI] disconnect
