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
    set_dont_use $cells
  }
}
