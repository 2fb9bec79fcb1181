# the placer and router run the stock flow in place of openroad
export OPENROAD_EXE := /usr/local/bin/laypnr

# hold repair keeps nothing in hand at ends that already meet the margin,
# which covers the difference to sign-off by itself
export HOLD_REPAIR_ARGS := -hold_missed_only

# setup repair that changes only the cells of failing paths: without it one
# failing end after the tree has the whole design sized again
REPAIR_FAILING_ONLY_ARGS := -few_cells

# the router's per-net layer range for the clock nets above the leaf buffers
export CLOCK_TRUNK_LAYERS_TCL := $(abspath tools/pnr_clock_layers.tcl)
