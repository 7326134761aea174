export DESIGN_NAME = dmt_port
export PLATFORM = asap7
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_SL

# floorplan
# a quarter of the top's partition row (358.56 um less three 4.32 um channels),
# a whole number of sites and of M5 tracks
export DIE_WIDTH = 86.4
export CORE_MARGIN = 1.08
export CORE_UTILIZATION = 58
export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4

# scan
export SCAN_DOMAINS = rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 clk_core clk_core clk_core clk_core
export SCAN_EXCLUDE = *reset_sync.*
export SCAN_SYNC_FIRST = meta_q

# placement
export PLACE_DENSITY = 0.72
