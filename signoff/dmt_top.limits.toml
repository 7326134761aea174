# Top level: limits from the specification.
kind = "block"
kit = "asap7"
cells = 34000                      # ceiling: twice the planned 17,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 5.0

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "rx_clk_*"
modes = ["func"]
period_ns = 3.102                  # 322.27 MHz at +100 ppm
uncertainty_ns = [0.01, 0.09]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.3]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.0]       # the specification gives hold uncertainty only

# south: data valid 0.15 to 1.2 ns after the lane clock's rise at the pin
[[timing.port]]
name = "rx_data_*"
modes = ["func"]
input_ns = [0.15, 1.2]
against = "pin"

# north: result stream to the export block, which has the same clock latency
[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["res_valid", "res_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# west: register port on reg_clk
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_sustained_records_per_cycle"
min = 0.83

[[goal]]
figure = "bench_burst_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# outline fixed at RTL freeze: die 362.88 x 239.76 um from 52% outside the partitions
[[goal]]
figure = "die_area_um2"
max = 87004.2
