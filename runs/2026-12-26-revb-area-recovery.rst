Revision B: area recovery
=========================

After release 1.5 (run ``release11``) revision B missed its cell-area goals
at both levels: the partition by 72.9 um2 (5,172.9 against 5,100) and the top
by 605.4 um2 (7,005.4 against 6,400). The logs of the partition's layout were
read stage by stage before any change, on a rebuild of release 1.5's
partition in the development folder at commit ``c47828a``, which repeated
release 11's 5,172.9 um2 exactly (25,262 cells, six threads).

What the logs showed
--------------------

Three repairs put in area that no failing path asked for:

- On the global routes the hold repair found no end below its 5 ps margin
  and still padded 437 ends that it judged too narrow "for coupling and
  variation" (``RSZ-9495``), with 520 delay cells. Its own message names the
  way out, and ``repair_timing -hold_missed_only`` keeps the margin and leaves
  the padding out.
- The setup repair on the global routes had one end at 18.98 ps against its
  20 ps margin, and sized 555 cells (415 up) and put in 107 buffers across the
  block: before detailed routing it sizes every cell for slack and area
  (``RSZ-9969``). ``-few_cells`` keeps it to the cells of failing paths.
- Timing-driven placement repaired at an overflow of 0.35, against wires that
  the spread placement still makes long, and kept 120.8 um2 of buffers and
  sizing (``GPL-0107``), most of them ``rebuffer`` BUFx3 (789 cells,
  69.0 um2 in the final layout).

The tree's sink clusters were driven by 407 BUFx12 (94.9 um2), sized for the
trunks, where a cluster of 32 flops needs less.

Partition trials
----------------

Each trial ran the partition from the floorplan to the final layout with one
change more than the row above it, in a folder of its own, at four threads
(the router at six threads gave the same figures for trial E). Slacks are the
flow's final reports, setup at SS and hold at FF.

======================================================  =========  ========  =======
Partition trial                                         Cell area  Setup SS  Hold FF
======================================================  =========  ========  =======
release 1.5 settings (rebuild of ``release11``)         5,172.9    +58.7     +12.6
A: no padding, setup repair of failing paths only       5,126.5    +57.7     +6.1
B: A, sink clusters driven by BUFx6f                    5,111.8    +57.3     +5.2
C: A, sink clusters driven by BUFx4                     5,112.5    +53.0     +4.9
D: A, clusters of 48 sinks                              5,126.3    +59.0     -
E: B, no buffers kept from timing-driven placement      5,059.4    +31.5     +5.2
F: D, no buffers kept from timing-driven placement      5,070.7    +32.5     -
======================================================  =========  ========  =======

Trial A cut the hold cells from 740 (583 HB1, 124 HB2, 33 HB3) to 168. BUFx6f
drivers took 495 smaller clusters where 407 BUFx12 had served (72.2 against
94.9 um2); BUFx4 took 723. Clusters of 48 left 406 BUFx12, since the tree
fills clusters up to their span as well. Without the placer's buffers the
789 ``rebuffer`` BUFx3 are gone and later repair adds 27 um2 of logic, so E
is 52 um2 under B at 26 ps less setup slack, still above the 20 ps margin.
Revision B's partition takes E's settings (commit ``5fe98ca``:
``PLACE_KEEP_REPAIR = 0``, ``SETUP_FEW_CELLS``, ``HOLD_MISSED_ONLY`` and
``CTS_SINK_BUFFER = BUFx6f_ASAP7_75t_SL``). Release 1.2 and the grade set
none of these, so their commands are unchanged.

Development run dev2
--------------------

``make -k -j2 signoff-port-revb checks-revb PNR_CPUS=0-14 SYNTH_THREADS=8``
in the development folder, with E's settings in the partition and the top's
scripts of release 1.5 (38 minutes). The partition's sign-off ran every
check; it failed only where it had to, on the pending row that nothing fails
under any more and on the record of release 11::

  FAIL  goals        4 of 5 items passed, 0 s
          fail pending/cell_area_um2: nothing fails under the pending row dmt_port_revb:goals:cell_area_um2: remove the row
  FAIL  record       27 of 29 items passed, 0 s
          fail cell_area_um2: 5059.4, recorded as 5172.9 (within 103)
          fail power_mw: 5.0353, recorded as 5.1855 (within 0.104)
  SIGNOFF FAIL dmt_port_revb (not signed off): 26 passed; failed: goals, record; ...

Its figures: cell area 5,059.4 um2 (24,016 cells), 5.035 mW, setup
+45.0 ps, hold +4.6 ps. The own checks of revision B on the top rebuilt with
that partition (top area 6,987.3 um2) passed; flat timing read +39.0 ps in
``func`` at SS (``clk_core``, a lane error counter in ``u_port0``) and
+5.2 ps of hold at FF.

Top trials
----------

The top's logs showed the same repairs at a larger scale: after the tree 51
ends failed setup and the repair sized 15,039 cells and put in 2,253
buffers; on the global routes the hold repair padded with 2,329 delay cells
for 4 failing ends; the repair on the routed top padded 891 ends with 880;
and timing-driven placement kept 457.9 um2 (+7.8%). Each trial ran the top
from its floorplan to its views on dev2's partition, at four or five
threads; slacks are the flow's final reports.

======================================================  =========  ========  =======
Top trial                                               Cell area  Setup SS  Hold FF
======================================================  =========  ========  =======
release 1.5 settings, dev2's partition                  6,987.3    +57.2     +17.8
T1: no padding, setup repair of failing paths only      6,670.4    +53.5     +5.5
T2: T1, no buffers kept from timing-driven placement    6,466.6    -33.2     +5.7
T3: T1, the placer's later repair pass kept only        6,674.8    +17.7     +5.3
T4: T1, placement density 0.6 in place of 0.45          6,610.6    +38.5     +6.1
T5: as T2 with the full setup repair                    6,753.0    +48.2     +5.4
T6: T1, placement density 0.55                          6,638.2    +20.9     +6.5
======================================================  =========  ========  =======

T1 passed every own check of revision B, flat timing at +39.0 ps (SS) and
+5.2 ps of hold (FF) as in dev2; T3's flat setup fell to +20.7 ps. Without the
placer's buffers (T2) the repair of failing paths alone left 1.27 ns of TNS,
and the full repair (T5) put the area back. Revision B's top takes T1's
settings (``SETUP_FEW_CELLS`` and ``HOLD_MISSED_ONLY``, also in the repair
on the routed top) and keeps its placement density.

The top's goal stays out of reach of the layout: T1's flops take 3,424.6 um2
and its other synthesized cells, spare groups included, 2,644.7, so 6,400 um2
leaves 331 um2 for the clock tree (109 um2 of BUFx12), the clock gates and
every buffer of placement, repair and hold. T1 spends 601 um2 there. The
top's row in ``signoff/pending`` stays, with the figure of the release run.

Synthesis effort
----------------

The trial ``synth-effort`` (commit ``845c16b`` with the top's synthesis at
its two higher effort settings in turn, on release run ``release13``'s
inputs) asked whether synthesis leaves area to take. Synthesis rated both
builds 0.0% worse than the default effort and kept the default build, and the
netlist came out byte for byte the same; at every effort synthesis meets the
top's clock with 0 ps to spare by its layout estimate and has already traded
the rest for area. The effort setting was not committed.
