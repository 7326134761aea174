source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
load_stage $::env(NETLIST_STAGE)

# the stage's netlist for the equivalence check, without tap and fill cells
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)] \
  $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).v
