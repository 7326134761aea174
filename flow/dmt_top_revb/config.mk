# revision B, read over the top's own settings

# the release's outline, whatever the netlist with clock gates gives
export CORE_HEIGHT = 235.44

# spare groups over the standard-cell area
export SPARE_PITCH = 20

# The kit's delay cells, barred with the other xp cells, give hold repair
# three or four buffers' delay in one cell.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# hold on the routed top aims at the 5 ps of the earlier stages, not the
# release's 10 ps; the flat check judges hold across the boundary
export ECO_HOLD_MARGIN = 5

# the tree's clock gates in the smallest SLVT size
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_SL
