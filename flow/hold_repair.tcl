# hold repair to the margin, with delay cells
# HOLD_REPAIR_ARGS, set by the tools' make include, adds options of the
# tools' own to every repair. The platform bars the delay cells of
# HOLD_DELAY_CELLS with every cell of a fractional size, so a repair of setup
# and hold together is split, and the delay cells are allowed for hold alone.
if { [info commands stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    if { $::env(HOLD_DELAY_CELLS) eq "" || "-setup" in $args || "-hold" in $args } {
      stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
      return
    }
    stock_repair_timing_helper -setup {*}$args {*}$::env(HOLD_REPAIR_ARGS)

    set cells [get_lib_cells [lmap cell $::env(HOLD_DELAY_CELLS) { string cat */ $cell }]]
    unset_dont_use $cells
    stock_repair_timing_helper -hold {*}$args {*}$::env(HOLD_REPAIR_ARGS)
    if { [isolate_macro_hold_pins] > 0 } {
      stock_repair_timing_helper -hold {*}$args {*}$::env(HOLD_REPAIR_ARGS)
    }
    set_dont_use $cells
  }
}

# With HOLD_ISOLATE_CELL set, a macro input still under the hold margin whose
# net also feeds other pins gets that delay cell of its own. The repair pads
# such a pin at the net's driver, which delays the other loads too, and
# takes the pad back where their setup slack cannot pay for it; behind its
# own cell the pin can be padded alone.
proc isolate_macro_hold_pins { } {
  if { ![info exists ::env(HOLD_ISOLATE_CELL)] || $::env(HOLD_ISOLATE_CELL) eq "" } {
    return 0
  }
  set isolated 0
  foreach inst [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
      set slack [get_property $pin slack_min]
      if { $slack eq "" || $slack >= $::env(HOLD_SLACK_MARGIN) } {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < 2 } {
        continue
      }
      insert_buffer -buffer_cell [get_lib_cells */$::env(HOLD_ISOLATE_CELL)] -load_pins $pin -buffer_name hold_isolate
      puts [format "hold repair: %s at %.1f ps given a cell of its own" [get_full_name $pin] $slack]
      incr isolated
    }
  }
  return $isolated
}
