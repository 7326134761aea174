# times in ps

# Read only by flat timing, where the partitions' own flops are seen. Each
# partition clocks its flops in shift mode from its own scan_clk pin, ahead of
# the top's tree, and its record and register read outputs end at D inputs of
# the top's flops, which load their scan inputs in this mode, so these paths
# keep no hold check. With the partitions as timing views no such path exists.
set_false_path -hold -through [get_pins {u_port*/rec_valid u_port*/rec_data* u_port*/cfg_ack u_port*/cfg_rdata*}]
