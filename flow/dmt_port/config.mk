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

# clock tree
export CLOCK_PORTS = clk_core rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3
# BUFx12 throughout; the slew aim is the sign-off limit at typical, met
# here at the slow corner. The muxes, clock gates and tree are the only SLVT
# cells that the layout adds (about 2.5% of the cells): in LVT the last
# core register was clocked 256 ps after the pin at the slow corner, over
# the 230 ps that this level may spend.
export CLOCK_VT = SL
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
export CTS_BUFFERS = BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 32
export CTS_MAX_SLEW = 60
export CTS_MAX_SKEW = 40
export SETUP_MARGIN = 20
export HOLD_MARGIN = 5

# global route
export MODE_PORTS = scan_mode scan_en scan_clk
export MODE_SLEW_MARGIN = 20

# routing and fill
export FILL_CELLS = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
