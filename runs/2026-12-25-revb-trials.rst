Revision B: trials
==================

Revision B's levers were taken in the order that the breakdown of release 1.2
gave them (record *Revision B: breakdown of release 1.2*) and judged on the
partition's final layout, which takes five minutes, and on the top's, which
takes fifteen on the idle machine. Cell area is counted as sign-off counts it,
by LEF size without fill, decap and tap; slacks are the flow's own final
reports (SS setup, FF hold) unless a sign-off run is named. Every trial ran
from a copy of the development folder with one change, at the release's
thread counts.

Synthesis with clock gates
--------------------------

The first synthesis with ``ICGx1_ASAP7_75t_R`` freed inferred no gate:
synthesis leaves an enable as a multiplexer where the register's clock passes
logic, and every clock passes its scan clock mux. A copy of the RTL with the
mux replaced by a wire gave 271 gates, which located the cause; the RTL is
frozen, so the clocks are defined again at the muxes' outputs in a
synthesis-only constraints file instead. With that file:

==========  ==================  =================  ===================
Level       Release 1.2         Revision B         Gates, bits gated
==========  ==================  =================  ===================
partition   22,995 cells        21,772 cells       271 for 1,605 bits
            4,253.9 um2         4,124.4 um2
top         30,612 cells        30,535 cells       9 for 49 bits
            27,189.2 um2        27,187.6 um2
==========  ==================  =================  ===================

At the top 508 bits with enables lie in sets too small to pay for a gate and
136 have late enables, so the top's flops keep nearly all their clock power.
The equivalence job with the synthesis's hints (``make equiv-port-revb``)
proves the partition's gates as enables, and the partition's sign-off run
proves the final netlist against the RTL (equiv, 5 of 5).

The partition with its first layout (clock gates only) read 5.085 mW on the
workload at TT against release 1.2's 6.581 mW, setup +62.7 ps and hold
+4.0 ps (``signoff run --only power,slack``, folder ``port_revb_a``). The
power target of 6.05 mW was met by that lever alone.

Partition area
--------------

==================================================  ==========  =========  =========
Partition trial                                     Cell area   Setup SS   Hold FF
==================================================  ==========  =========  =========
release 1.2 (``release8``)                          5,307.4     +59.8      +5.2
gates, chains by leaf, delay cells, spares          5,171.9     +51.3      +13.7
same, no buffers kept from timing-driven placement  5,158.0     +65.3      +13.3
same as the second row, setup margin 5 ps           5,158.4     +41.9      +12.8
same as the second row, mode-pin margin 5%,         5,170.3     +52.0      +13.7
smallest clock gate
same as the second row, power recovery on groute    5,171.9     +51.3      +13.7
second row, spare flops rejoined after placement    5,171.1     +56.7      +13.4
==================================================  ==========  =========  =========

Ordering each chain by clock leaf after the tree (the top has done so since
release 1.2) cut the partition's hold buffers from 1,044 to about 750, and
the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the release's list
bars with the other ``xp`` cells, made each of them smaller (0.058 against
0.073 um2), though the count did not fall. The 25 spare groups add 35.4 um2.
None of the other levers moved the area by more than 15 um2: the buffers that
timing-driven placement stops keeping come back in the repair after the
tree, a 5 ps setup margin trades 10 ps of slack for nothing, and power
recovery on the global routes (``repair_timing -recover_power 100``) found no
cell to make smaller. The flops are 3,405.2 um2 of the 5,171.9, so the
partition misses 5,100 um2 by 72 um2 (1.4%) and stands in
``signoff/pending`` with its best figure.

Top area
--------

===================================================  ==========  =========  =========  =============
Top trial                                            Cell area   Setup SS   Hold FF    Hold buffers
===================================================  ==========  =========  =========  =============
release 1.2 ECO'd top (``release8``)                 6,663.0     +43.5      +17.2      1,335
c: gates, delay cells, spares                        6,904.2     +55.6      -          2,349
d: c, no buffers kept from timing-driven placement,  6,881.8     +56.8      +17.8      2,407
hold margin 5 ps on the routed top
e: d, mode-pin margin 5%, smallest clock gate        7,015.5     +69.1      +13.9      4,514
development build: d, smallest clock gate            6,915.2     +55.5      +14.0      -
f: c, hold margin 5 ps, smallest clock gate          6,988.9     +63.1      +14.8      -
===================================================  ==========  =========  =========  =============

The spare groups add 135.8 um2 (96 groups), and gating reaches only 49 of
the top's bits. The hold repair of the router pads every endpoint that meets
hold within its margin for coupling and variation (``RSZ-9495``: 1,087 to
1,398 endpoints on the routed top, up to 1,418 delay cells), whatever the
margin above zero, so the lower margin of trial d saved nothing there. In
trial e the smaller slew margin on ``scan_en`` left 18 endpoints that the
global-route repair met with 3,085 delay cells, so that margin stayed at 20%.
Padding could be left out only by letting hold fail by a small amount in the
flow, and the flow read hold 0.8 ps more optimistic than sign-off in the
partition of release 1.2, so it was not tried. The top misses 6,400 um2 and
stands in ``signoff/pending`` with its best figure.

Flat timing and the spare flops
-------------------------------

The development build with trial d's settings passed every own check but the
flat one: in ``func`` at SS a lane reset of ``u_port3`` reached its
synchronizer with 0.9 ps to spare (``rx_clk_13``, against +284.6 ps in
release 1.2's flat run), under the 20 ps margin. The top's lane reset pins
are timed only across the hierarchy, and without the buffers of
timing-driven placement the nets to the far partition stayed long. Trial f
keeps those buffers and passes flat timing (``func`` SS: ``clk_core``
+57.1 ps, lane clocks +335.2 ps; FF hold +14.0 ps; shift +610.5 ps and
+13.7 ps), so revision B's top keeps timing-driven placement as released,
for 74 um2 more than the development build.

The spare-cell check failed on the development partition: after the second
global placement two spare flops stood among the flops of another lane than
the one whose clock they had taken at the first placement (``spare_4_flop``
on ``rx_clk_2`` among eight ``rx_clk_3`` flops). After the final global
placement each spare flop now takes the clock of its nearest flops again,
and one whose domain changes leaves its chain and joins the new domain's
chain after its nearest flop there. Three flops moved in the partition
(``spare_2``, ``spare_4`` and ``spare_8``), and the check then passed on
every rule.

The own checks on the development build (``dmt_port_revb`` with
``dmt_top_revb`` of trial d's settings) otherwise passed: clock insertion
and skew (``clk_core`` 392.0 ps and 45.1 ps at SS across the hierarchy,
lane clocks at most 208.1 ps and 18.9 ps), the Gray buses (worst 155.6 ps and
69.2 ps) and buffer storage (556.6 ps), SLVT (3.5% and 1.7%), unknown
outputs after reset on both final netlists, and scan shift through every
chain with the spare flops (9,383 top flops on chains). The partition's
sign-off run passed every check but the area goal and the record, which had
no row yet: 5.20 mW, setup +56.2 ps, hold +13.3 ps.
