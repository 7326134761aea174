# revision B, read over the partition's own settings

# the release's outline, whatever the netlist with clock gates gives
export DIE_HEIGHT = 89.64

# spare groups over the standard-cell area
export SPARE_PITCH = 20

# scan chains ordered by clock leaf once the tree is built
export SCAN_REORDER_BY_LEAF = 1

# The kit's delay cells, barred with the other xp cells, give hold repair
# three or four buffers' delay in one cell.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# the tree's clock gates in the smallest SLVT size
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL

# Area recovery. Timing-driven placement keeps none of its buffers, which it
# puts in early against long estimated wires; the repairs after the tree size
# and buffer failing paths only, and pad no end that already meets the hold
# margin; the tree's sink clusters are driven by BUFx6f in place of BUFx12
# (record "Revision B: area recovery").
export PLACE_KEEP_REPAIR = 0
export SETUP_FEW_CELLS = 1
export HOLD_MISSED_ONLY = 1
export CTS_SINK_BUFFER = BUFx6f_ASAP7_75t_SL
