# revision B, read over the top's own settings

# the release's outline, whatever the netlist with clock gates gives
export CORE_HEIGHT = 235.44

# spare groups over the standard-cell area
export SPARE_PITCH = 20

# The kit's delay cells, barred with the other xp cells, give hold repair
# three or four buffers' delay in one cell.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Hold on the routed top aims at the release's 10 ps. Without padding, 5 ps
# in the flow left an SRAM write-data pin 0.4 ps short at sign-off, where the
# SRAM's typical-only view times it otherwise (record "Release 1.6").
export ECO_HOLD_MARGIN = 10

# the tree's clock gates in the smallest SLVT size
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL

# Area recovery. The repairs after the tree and on the routed top size and
# buffer failing paths only, and pad no end that already meets the hold
# margin. Timing-driven placement keeps its buffers, which the lane resets
# need across the hierarchy (record "Revision B: area recovery").
export SETUP_FEW_CELLS = 1
export HOLD_MISSED_ONLY = 1
