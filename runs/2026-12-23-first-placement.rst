First placement of both levels
==============================

The partition and the top were placed with the floorplan, power grid, scan
swap and stitch of commit ``1cb5a89``, on the netlists of the trial synthesis
and a working copy of the constraints that added the scan pin delays missing
then. Timing is at the slow corner with ideal clocks and wires estimated from
placement.

============  ============  =========  ==========  ===========
Level         clk_core WNS  TNS        Worst hold  Utilization
============  ============  =========  ==========  ===========
dmt_port      +73.1 ps      0          +7.6 ps     69.8%
dmt_top       -250.4 ps     -25.56 ns  see below   57.3%
============  ============  =========  ==========  ===========

The partition's worst paths were counters in the register block and framer
registers, all with 73 to 88 ps of slack.

The top's worst paths were in the table::

  bank 6 addr_in from the read-select register     -250 to -147 ps
  decide registers (dec_result1_q, dec_image_q)    -168 to -147 ps
  write-queue data to wd_in of banks 0 and 1       about -200 ps

The read-select register drove one long buffered wire to a bank at the far
end of the row, and the compare cycle took about 1.1 ns against the budget of
785 ps. These are RTL causes: the address, write-enable and write-data
registers belong beside each bank, and the decide cycle needs its selects
prepared a cycle early. The hold figure of -4988 ps came from an input delay
on ``scan_clk`` that made the clock muxes' unselected inputs gating checks.
The constraints now hold ``scan_clk`` low in functional mode.

The top's outline had to grow. With the cells of the trial synthesis, 58% in
the partitions and 52% at the top, a core as wide as the 322 um SRAM row gave
an aspect of 1.34 to 1.41, outside 1.5 to 1.7. The core was widened to
358.56 um, the width of the partition row, and the spare width of the SRAM
row became a centre gap that carries the result pins down to the band. This
is recorded as review row R15.
