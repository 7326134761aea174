# Revision B of the partition: the partition's limits unchanged, its frozen
# RTL synthesized with clock gates and laid out for less power and area, with
# spare cells
include = "signoff/dmt_port.limits.toml"
design = "designs/dmt_port_revb.json"

# another build root for a trial: -D build=build/trial
[vars]
build = "build"

[files]
synth = "$build/synth/dmt_port_revb/synth.v"
def = "$build/flow/dmt_port_revb/final.def"
gds = "$build/flow/dmt_port_revb/final.gds"

# the testbench runs the partition where it stands in the top, SRAMs included
[[macro]]
name = "fakeram7_256x256"

[[mode]]
name = "func"
sdc = ["constraints/dmt_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_port.shift.sdc"]

# Port budgets of the partition, derived from the top's in the functional
# constraints. Lane data passes straight through the top with the top's timing.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.15, 1.2]
against = "pin"

[[timing.port]]
name = ["rec_ready", "cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["rec_valid", "rec_data*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.4]

# scan pins are quiet in functional mode
[[timing.port]]
name = ["scan_clk", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

# shift mode: the tester drives and strobes every pin on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_buffer.wr_gray_q*", "gen_lane*.u_buffer.rd_gray_q*"]
reason = "elastic buffer pointers in a cyclic Gray code, one bit changes per step"

[[crossing]]
scheme = "qualified"
from = ["gen_lane*.u_buffer.gen_entry*.mem_q*"]
reason = "buffer storage, read only after the write pointer that covers the entry has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["gen_lane*.u_buffer.ready_q*", "gen_lane*.u_buffer.error_toggle_q*", "gen_lane*.u_lane_rx.lock_q*"]
reason = "lane status levels: reset done, block lock and the lane error toggle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n_*", "gen_lane*.core_side_ready_q*"]
modes = ["func"]
reason = "resets are asserted without a clock and released through a reset synchronizer in each domain"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains in the layout flow"

# recovery targets of revision B against release 1.2 (specification,
# Revision B), and the setup margin kept for a later metal-only change
[[goal]]
figure = "power_mw"
max = 6.05

[[goal]]
figure = "cell_area_um2"
max = 5100.0

[[goal]]
figure = "setup_slack_ns"
min = 0.020
