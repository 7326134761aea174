Top timing closure
==================

The top was taken from synthesis to GDS three times in the build root
``build/top4``, on the RTL of commit ``5e5a83d``, with the routed partition of
build ``port3`` (byte-identical when rebuilt from commit ``33a5508``). The
first pass hung the SRAM clock branches near the root, the second
(commit ``33a5508``) fixed that and added the repair stage on the routed
database, and the third (commit ``5b3a15f``) added buffers at the ports that
meet the top's logic. A fourth pass in the build root ``build/top5`` (commit
``2f67868``) put a buffer at every port but the clocks and kept them from
repair. Synthesis gave 30,528 cells, 9,289 of them registers.

=========  =========  =================  ================  ========  ===
Stage      Run        clk_core SS setup  clk_core FF hold  Overflow  DRC
=========  =========  =================  ================  ========  ===
placed     run 2      -197.2 ps (ideal)  -                 -         -
routed     run 2      -137.7 ps          -0.6 ps           0         0
routed     pass 1     +59.8 ps           +6.6 ps           0         0
routed     pass 2     +57.7 ps           +3.5 ps           0         0
repaired   pass 2     +57.7 ps           +11.3 ps          0         0
placed     pass 3     -3.6 ps (ideal)    -                 -         -
clocked    pass 3     +57.6 ps           +8.8 ps           -         -
grouted    pass 3     +41.0 ps           +6.6 ps           0         -
routed     pass 3     +37.0 ps           +1.2 ps           0         0
repaired   pass 3     +36.8 ps           +12.2 ps          0         0
clocked    top5       +51.1 ps           +8.8 ps           -         -
grouted    top5       +40.8 ps           +9.5 ps           0         -
routed     top5       +55.3 ps           +6.2 ps           0         0
repaired   top5       +55.3 ps           +13.1 ps          0         0
=========  =========  =================  ================  ========  ===

Run 2 is the last run of *Top to GDS*. In ``top5`` every other clock has
more than 0.8 ns of setup slack at both corners.

Causes and fixes
----------------

The worst functional paths of run 2 started at a write-queue forwarding select
(``youngest2_q``), which gates 256 image bits. Repair had strung seven buffers
on it (350 ps) before the image reached the decide compare, and the stash
valid bits and the decide registers missed by up to 112 ps::

    rebuffer9749/Y (BUFx3)   fanout 2   527.7
    ...
    rebuffer9740/Y (BUFx3)   fanout 13  840.9
    u_table.u_stash.g_slot[3].valid_q/D          -112.0  slack (VIOLATED)

Each select is now held in four copies of 64 loads. The write addresses missed
by up to 52 ps on a path from the stash through the hash and the bank check
into the one-hot address mux; the addresses of the oldest and the second
candidate are now formed from registers, and the late bank check only picks
between them. The quiet scan inputs of the partitions missed by up to 138 ps
in functional mode against a 500 ps budget outside; the top now gives its scan
pins 100 ps outside in that mode.

In the first pass of this build the SRAM clock branches were tapped from the
clock mux's net and the root buffer's output. Their long wires to the SRAM
row slowed the whole register tree from 356 to 499 ps. The branches now hang
at least two buffer levels down, at the tap that comes closest to the
registers' mean with the branch in place:

==========  ==============  =============  =============
Sinks       first pass      top4           limit
==========  ==============  =============  =============
registers   468 ps mean     345 ps mean    -
SRAMs       355 ps mean     339 ps mean    -
partitions  146 ps at pin   146 ps at pin  -
==========  ==============  =============  =============

These are late arrivals at SS with derates, on the routed top of pass 2; in
pass 3 they are 349, 345 and 149 ps. The repair stage on the routed
database, with a hold margin of 10 ps, resized 1,075 cells and added 2,664
hold buffers in pass 3, most at SRAM data inputs, for 0.4% of area. It routed
again only the nets that it touched and left no marker.

Sign-off's electrical check on pass 2 found 67 ports meeting logic with no
buffer, and its shift-mode hold missed by up to 42 ps from the register port's
held request fields into its access registers, which load their scan inputs
in that mode. Pass 3 puts a buffer at every port that reaches the top's own
logic (278), and the shift constraints drop the hold check on those paths,
with the argument in the Scan section of the specification.

Sign-off on pass 3 still found 29 ports without a buffer: the lane resets
and the scan ports of ``u_port3``, which ran straight into the partitions,
and the register reset, whose port buffer a later repair had removed. In
``top5`` all 819 ports but the clocks get a buffer at the pin, which repair
must keep.

The top's final netlist of ``top5`` holds 42,843 instances without fill and
taps: 16,894 logic cells, 9,323 registers and clock gates, 11,218 buffers
(6,007 of them for hold and 819 at the ports), 5,396 inverters, 8 SRAMs and 4
partitions.

The floorplan sizes the top by its standard cells and the eight SRAMs over
the core outside the partition outlines (53,439.8 um2). By that definition
the final layout of ``top5`` is at 54.9%, with 7,015.3 um2 of cells (by
their LEF sizes in the final DEF) and 22,344.0 um2 of SRAMs, against 51.5%
with the 5,174.3 um2 of synthesized cells at the floorplan. The detailed
placement of the repair stage reports 57.1% for the same layout, because it
counts every fixed instance, taps and endcaps included (22,595.0 um2 with
the SRAMs), and divides by the area of the placement rows (51,890.8 um2)
rather than the core outside the partitions.

Own checks on top5
------------------

=============  ===========================================================  ======
Check          Result                                                       Status
=============  ===========================================================  ======
clocks         clk_core 357.9 ps insertion and 54.9 ps skew at SS, 228.1    pass
               and 35.4 ps at FF, across the hierarchy; rx_clk at most
               200.2 ps and 16.9 ps
Gray buses     worst 157.9 ps delay and 86.5 ps skew at SS; storage 580 ps  pass
scan shift     37 top chains and 8 in each partition shift and compare      pass
SLVT share     2.4% partition, 1.7% top                                     pass
floorplan      all rules, placed top                                        pass
=============  ===========================================================  ======

The clock figures are without derates, from the pin to every register and
SRAM clock pin. Placement repair had put inverter pairs, one of them a CKINV
cell, on scan nets, which the floorplan and scan checks did not follow; both
now do.
