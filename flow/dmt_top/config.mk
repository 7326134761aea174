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
# the band is lightly filled; a low target spreads the logic towards the
# outer SRAMs and partitions
export PLACE_DENSITY = 0.45
