export DESIGN_NAME = dmt_top
export PLATFORM = asap7
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_SL

# floorplan
export CORE_MARGIN = 2.16
export CORE_UTILIZATION = 52
export PARTITION_CHANNEL = 4.32
export MACRO_CHANNEL = 14
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_FIRST_CHAIN = 32
export SCAN_DOMAINS = clk_core clk_core clk_core clk_core reg_clk
export SCAN_EXCLUDE = *reset_sync.*
export SCAN_SYNC_FIRST = meta_q

# placement
export PORT_BUFFER = BUFx2_ASAP7_75t_R
export PORT_BUFFER_SKIP = clk_core reg_clk scan_clk rx_clk_*
# the band is lightly filled; a low target spreads the logic towards the
# outer SRAMs and partitions
export PLACE_DENSITY = 0.45

# clock tree
export CLOCK_PORTS = clk_core reg_clk
export CLOCK_VT = SL
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
export SRAM_MASTER = fakeram7_256x256
export SRAM_CLOCK_PIN = clk
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 32
export CTS_MAX_SLEW = 60
export CTS_MAX_SKEW = 40
export MAX_CLK_ROUTING_LAYER = M7
export CLOCK_WIRE_LAYER = M5
export SETUP_MARGIN = 20
export HOLD_MARGIN = 5

# global route
export MODE_PORTS = scan_mode scan_en scan_clk
export MODE_SLEW_MARGIN = 20

# partitions' scan clock pins, delayed on the routed database
export SCAN_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_R

# repair on the routed database; flat timing found hold inside a partition
# some picoseconds worse than its view gives, so hold keeps a margin
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 10

# routing and fill
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# results repeat exactly only at a fixed thread count; the top's runs use eight
PNR_THREADS = 8
