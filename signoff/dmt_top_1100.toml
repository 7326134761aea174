# Speed grade 1100 of the top: the top's limits unchanged, the ECO's patched
# RTL through the whole flow with clk_core at 909 ps, and the grade's own
# partition
include = ["signoff/dmt_top.limits.toml", "signoff/dmt_top_1100.$partition.toml"]
design = "designs/dmt_top_1100.json"

# The constraint audit of a top took 44 to 51 minutes in release8, and on a
# loaded machine it ran past the time-out of 60 minutes (patience 3).
patience = 5

# the partition by its layout's views; -D partition=box before they exist;
# another build root for a trial: -D build=build/trial, with the partition's
# whole run named by -D port_report=DIR/report.json
[vars]
partition = "views"
build = "build"
port_report = "build/signoff/dmt_port_1100/report.json"

[files]
synth = "$build/synth/dmt_top_1100/synth.v"
def = "$build/flow/dmt_top_1100/final.def"
gds = "$build/flow/dmt_top_1100/final.gds"

# power and IR at the grade's own period; the bench's other runs keep the
# release's 1.0 ns, where the per-cycle goals apply
[power]
workload = "test=workload +period_ns=0.909"

# the grade's period: the figure period_ns is clk_core's, the clock with the
# most registers, and the locked 1.0 ns is the longest allowed
[[goal]]
figure = "period_clk_core_ns"
max = 0.909

[[goal]]
figure = "period_ns"
max = 0.909

[[mode]]
name = "func"
sdc = ["constraints/dmt_top_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmt_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

# drivers and loads outside the block
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

# scan pins are quiet in functional mode, held steady by the tester, and get
# 0.1 ns for the source outside; shift mode times them on scan_clk
[[timing.port]]
name = ["scan_clk", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

# shift mode: the tester drives and strobes every pin on scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q*", "u_reg_port.done_q*"]
reason = "four-phase register handshake: request and done cross as levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_*", "u_reg_port.rdata_q*"]
reason = "held request fields and read data, stable while the synchronized request or done is high"

# The resets pass on into the partitions, whose own reset synchronizers the
# partition's sign-off run checks; the top's flops see the core and register
# resets only through its own synchronizers, and the lane resets not at all.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n_*"]
to = ["u_port*"]
modes = ["func"]
reason = "resets enter the partitions at their reset pins and are synchronized inside, in each clock domain of the partition"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "resets are asserted without a clock and released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from = ["u_reg_reset_sync.sync_q*", "u_core_reset_sync.sync_q*", "u_reg_core_reset_sync.sync_q*"]
modes = ["func"]
reason = "each side of the register handshake is released through a synchronizer in its own domain only after the other side's synchronized reset has released"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains in the layout flow"
