export FLOW_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# design
export DESIGN_NAME = vta
export DESIGN_NICKNAME = vta
export PLATFORM = asap7
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export ASAP7_USE_VT = LVT RVT SLVT

# libraries and corners
# the key banks' master: fakeram7_256x32, or the kit's wider fakeram7_256x34
# for a derivative that keeps a check code in the key word (vta-ecc)
export KEY_MACRO ?= fakeram7_256x32
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(KEY_MACRO).lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(KEY_MACRO).lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# the outline frozen at RTL freeze: 4,205 sites by 558 rows, 52.0% then
export CORE_UTILIZATION = 52
export CORE_UTILIZATION_RANGE = 1.0
export CORE_SITES = 4205
export CORE_ROWS = 558
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
# SDFHx1 reaches the 75 ps limit at 4.1 fF at the slow corner and SDFHx4 at
# 16.5 fF, and SDFHx4 is no slower from clock to output. The outline counts
# each flop at its own drive, so the stronger flops leave it as it is.
export SCAN_STRONG_LOADS = 2
export SCAN_STRONG_FLOP = SDFHx4
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export MACRO_HALO = 2.0
export KEY_CHANNEL_WIDTH = 10.0
export FEATURE_CHANNEL_WIDTH = 20.0
export KEY_STACK_GAP = 0.096
export EAST_COLUMN_WIDTH = 9.0
export WEST_COLUMN_MIN_WIDTH = 12.0
export CHANNEL_MOUTH_DEPTH = 6.0
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)

# taps and power grid
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export MACRO_GRID_HALO_Y = 1.0
# a cell rail must have a via up within two pitches of the M5 straps
export RAIL_VIA_REACH = 10.8
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_supply.tcl

# pins
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PLACE_PINS_ARGS = -exclude bottom:*

# placement
export PLACE_DENSITY = 0.60
# Global placement keeps none of the buffers of its timing-driven repair.
# Kept, they were 13,780 of release 1.0.1's routed cells, and once the output
# registers stand at their pins and the multi-load flops are SDFHx4 the repair
# after detailed placement builds fewer and the setup slack is larger.
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/output_hold.tcl
# registers held to a region of their own through placement (flow/check_stage.tcl), none unless a derivative names them
export CHECK_STAGE_REGISTERS ?=
export OUTPUT_SKID_PREFIXES = u_drain.o_ u_drain.k_
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
# spare cells placed after global placement from a plan file (spare/plan.txt), or none
export SPARE_PLAN ?= none
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/output_release.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
export SCAN_CHAINS = 16
export SCAN_CORE_CLOCK = clk_core
export SCAN_APB_CLOCK = pclk
export SCAN_RESET_PORTS = rst_core_n presetn


# clock tree
# LVT buffers give about 55 ps less insertion delay than RVT ones, so less of
# the derate gap between launch and capture clocks and fewer hold cells
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_setup.tcl
CTS_BUFFERS = $(foreach size,4 6f 8 10 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_slew 32 \
  -distance_between_buffers 60 -buf_list {$(CTS_BUFFERS)}
export CTS_TRANSITION_SHARE = 0.85
export CLOCK_ROOT_PORTS = clk_core
export CLOCK_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# the stage reports give each macro clock pin's arrival against the registers this near it, in um
export MACRO_CLOCK_REACH = 30
export SCAN_ENABLE_LEAF_LOADS = 24
export SCAN_ENABLE_LEAF_SPAN = 30
export SCAN_ENABLE_BRANCH_LOADS = 16

# repair after the tree, at both corners, against the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export CONSTRAINTS_SDC = $(FLOW_SDC)
export SETUP_SLACK_MARGIN = 0
# the largest shortfall of sign-off's hold slack under the flow's on global
# routes, over the endpoints within 30 ps at either corner, on the layouts of
# the hold repair runs (make hold-margin): 11.7 ps at a feature bank pin
export HOLD_SLACK_MARGIN = 12
export HOLD_REPAIR_ARGS ?=
# setup repair on placement wires sizes first and buffers only failing ends
# (flow/place_repair.tcl); off unless a layout sets it
export PLACE_REPAIR_SIZING_FIRST ?= 0
# transition repair on global routes keeps this share of the transition limit
# in hand, in percent (flow/global_route_repair.tcl); the stock margin unless
# a layout sets it
export GRT_SLEW_MARGIN ?=
# power recovery after the tree (flow/cts_repair.tcl), in percent of the
# paths with slack, keeping this much setup slack in ps; none unless a layout sets it
export POWER_RECOVERY ?= 0
export POWER_RECOVERY_MARGIN ?= 10
export HOLD_DELAY_CELLS = $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_R)
# a delay cell of its own for a macro input that hold repair leaves short
# (flow/hold_repair.tcl); none unless a grade sets it
export HOLD_ISOLATE_CELL ?=
export TREE_SLEW_MARGIN = 10
export TREE_CAP_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
export ROUTING_LAYER_ADJUSTMENTS = M2-M3 0.25 M4-M5 0.20 M6-M7 0.10

# decap cells before detailed routing, in the whitespace that the drop map
# points to; capacitance per cell from make decap-cap (TT, 0.7 V)
# Workload and bank power from the power check of commit a194154's layout.
# The banks' whole share is taken off, Liberty's clock pin power included.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/decap.tcl
export DECAP_WORKLOAD_MW = 44.6
export DECAP_MACRO_MW = 34.9
export DECAP_SUPPLY_V = 0.7
export DECAP_CLOCK_MHZ = 800
export DECAP_CELLS = DECAPx10_ASAP7_75t_R 5.36 DECAPx6_ASAP7_75t_R 3.25 DECAPx4_ASAP7_75t_R 2.19 \
  DECAPx2_ASAP7_75t_R 1.13 DECAPx1_ASAP7_75t_R 0.56

# detailed route and fill
# Fill after routing is fillers alone, since decap cells placed then can break
# spacing to wires. The platform appends its decap cells to FILL_CELLS, so the
# list is given on make's command line (FLOW_FILL_CELLS in mk/flow.mk).

# clock drivers, at the tree stage and again in the eco on the routed database,
# go up the tree's buffer sizes until their sinks stand this far under the
# clock transition limit
export CLOCK_SLEW_MARGIN = 5
export CLOCK_DRIVER_SIZES = $(CTS_BUFFERS)
# the bank clock gates, which drive only their macro's 25 fF clock pin, go up
# these sizes instead; the largest RVT gate gives about 48 ps into that pin at
# the slow corner, so the LVT and SLVT ones follow
export BANK_CLOCK_GATE_SIZES = $(foreach size,1 2 3 4 5 6p67DC 8DC,ICGx$(size)_ASAP7_75t_R) \
  ICGx8DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL
export ECO_PORT_BUFFER = BUFx16f_ASAP7_75t_L

# final
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_setup.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
export CLOCK_PIN_ACCESS_REACH = 1.0
