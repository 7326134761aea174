Trial synthesis of both levels
==============================

Both levels were synthesized at the 1.0 GHz core clock with the slow-corner
libraries, from the RTL of commit ``5d9b8e4`` and the constraints of commit
``f6f847f``. The synthesis estimate of layout met the clock at both levels, by
1 ps at the partition and 3 ps at the top. With ideal clocks and wires by
fan-out only, the partition's worst path was -199 ps (the framer's timestamp
adder driving the sixteen record FIFO entries) and the top's -139 ps.

At first the framer's CRC and the descrambler, written bit by bit, missed the
clock by 552 to 668 ps. The synthesis script now rebuilds them as XOR trees,
which met the clock with no RTL change.

The elastic buffer depth was swept to size the partition:

========  ======  ======  ======  ======  ======  ======  ======
Depth     6       7       8       9       10      11      12
Cells     20,576  20,896  21,343  21,980  22,485  22,831  23,105
========  ======  ======  ======  ======  ======  ======  ======

Depth 12 comes nearest the planned 24,000 cells, 3.7% short, and was set in
commit ``f10f0ed``. The top came to 23,345 cells (6,515 registers) against
the planned 17,000, inside its ceiling of 34,000. Most of the excess is the
write queue's images and their selects. Both netlists were proved equal to
the RTL.

Not run: timing with placement, which the next runs give.
