# the func period of clk_core is the grade's, given by each configuration as
# core_period in ps
[[mode]]
name = "func"
sdc = ["constraints/vta.sdc"]
vars = { VTA_MODE = "func", VTA_CORE_PERIOD = "$core_period", VTA_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/vta.sdc"]
vars = { VTA_MODE = "shift", VTA_GRADE = "$grade" }

[[mode]]
name = "capture"
sdc = ["constraints/vta.sdc"]
vars = { VTA_MODE = "capture", VTA_GRADE = "$grade" }

# shift and capture keep the functional port budgets, as the neighbours stay where they are
[[timing.port]]
name = "s_cur_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_prior_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "m_out_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in func the scan ports carry nothing, and keep the share of the period that shift gives them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# in capture the scan ports keep the tester's share of the period, as in shift
[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL leaves scan_in unread and ties scan_out low"

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["s_cur_tdata[283]", "s_cur_tdata[284]", "s_cur_tdata[285]", "s_cur_tdata[286]", "s_cur_tdata[287]",
         "s_prior_tdata[283]", "s_prior_tdata[284]", "s_prior_tdata[285]", "s_prior_tdata[286]", "s_prior_tdata[287]"]
reason = "tdata bits 287 to 283 are reserved and ignored on input"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on psel alone, so penable carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned and the two low address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
         "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable field lies above bit 23, so the top write data byte is never stored"

# resets
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["rst_core_n", "presetn"]
reason = "test_mode bypasses both reset synchronizers in shift and capture, and the tester changes the resets only while both clocks are stopped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "presetn"]
reason = "outside pins, asserted and released through two-flop reset synchronizers in each clock domain that they reset"

# apb bridge, pclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.state[0]*"]
reason = "the bridge request, a pclk register, passes a two-flop synchronizer in clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_apb.addr*", "u_apb.wdata*", "u_apb.write*", "u_apb.seq*"]
reason = "address, write data, direction and sequence bit stay still while the request is high, and the core takes them only after its synchronized request"

# apb bridge, clk_core to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack*"]
reason = "the bridge acknowledge, a clk_core register, passes a two-flop synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata*", "u_regs.err*", "u_regs.seq*"]
reason = "read data, response and returned sequence bit stay still while the acknowledge is high, and pclk takes them only after its synchronized acknowledge"
