# Port partition: its own limits from the specification. The partition's port
# budgets are derived from the top's and kept in its own configuration.
kind = "block"
kit = "asap7"
cells = 48000                      # ceiling: twice the planned 24,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.0]       # the specification gives hold uncertainty only

# outline fixed at RTL freeze: die 86.4 x 89.64 um from 58% of the core
[[goal]]
figure = "die_area_um2"
max = 7745.0
