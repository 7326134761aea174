export DESIGN_NAME = dmt_port
export CORE_MARGIN = 1.08
export CORE_UTILIZATION = 58
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SCAN_DOMAINS = rx_clk_0 clk_core
export SCAN_EXCLUDE = *reset_sync.*
export SCAN_SYNC_FIRST = meta_q
