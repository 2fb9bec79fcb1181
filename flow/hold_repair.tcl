# hold repair to the margin and no further
# The margin covers the shortfall of sign-off's hold slack under the flow's
# on global routes. Options of the tools' own for the repair come from
# HOLD_REPAIR_ARGS, which the tools' make include sets, and are added to
# every call of the flow's repair.
if { [info commands stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_ARGS)
  }
}
