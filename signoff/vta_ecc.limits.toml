kind = "block"
kit = "asap7"
cells = 64000

[timing]
max_slew_ns = 0.075

# core clock, 800 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_core"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# apb clock
[[timing.clock]]
name = "pclk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west streams
[[timing.port]]
name = "s_cur_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_prior_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# east stream
[[timing.port]]
name = "m_out_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 3
clock_slew_ps = 45

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0
# a 256x34 key bank at the 256x32 figure scaled by its width, 34/32
macro_mw.fakeram7_256x34 = 1.6

# standard tile without injected errors, from the workload run
[[goal]]
figure = "bench_tile_cycles"
max = 2000

# outline at the 52% starting utilization of the derivative's netlist with the
# 256x34 key banks, 562 to 568 rows at 3:2
[[goal]]
figure = "die_area_um2"
min = 35400
max = 36300
