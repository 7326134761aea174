Revision B: breakdown of release 1.2
====================================

Revision B is to take release 1.2's partition down to 6.05 mW and
5,100 um2, and the ECO'd top's own cells down to 11.2 mW and the top to
6,400 um2 (specification, *Revision B*). Before any change, the final
layouts of the release run ``release8`` (commit ``e0d2127``) were broken down
by class of cell and by unit, with area and power, so that the levers follow
from figures. ``make breakdown`` runs ``scripts/breakdown.py`` on a build
folder's partition and top (``BREAKDOWN_BUILD``, ``BREAKDOWN_PORT``,
``BREAKDOWN_TOP``) and writes ``breakdown.txt`` and ``figures.json`` under
``build/breakdown/<build>_<configuration>/``. The same target ran on
``release9`` (commit ``9550031``) with ``BREAKDOWN_PORT=dmt_port_1100`` and
``BREAKDOWN_TOP=dmt_top_1100`` for speed grade 1100's power.

How the cells were classed
--------------------------

Each cell of the final DEF is classed by its master, the nets of the final
netlist and its name. A cell named in the synthesized netlist is
synthesis's, and the ECO'd top takes the released top's synthesis and
placed DEF, since its layout started from that top. Repair names its cells by
cause (``rebuffer``, ``load_slew``, ``hold``, ``remap``), and a ``rebuffer``
that the placed DEF already holds comes from the repair inside timing-driven
placement. Repair numbers its cells from one counter over the whole flow, so
the hold buffers of each step follow one another in index order, and the
count that each step's log gives splits them by step. The report states
every rule, and a cell that no rule takes stops the breakdown. ``make
breakdown-fails`` shows it failing on a DEF cell that no LEF gives, on a cell
that no rule classes, and on a power list cut short inside a line.

The cell area counts every placed cell but fill, decap and tap by its LEF
size, as sign-off's ``cell_area_um2`` does, and equals it at both levels
(26,421 cells and 5,307.44 um2, 38,649 cells and 6,663.02 um2). Power is
each instance's in the sign-off power run on the workload at TT. An SRAM adds
the 5 mW per macro of the top's limits to its Liberty power, and a partition,
to which the top's power run gives nothing, counts its own sign-off run's
6.581 mW. The parts add up to sign-off's ``power_mw`` exactly (6.581 and
102.153 mW), and the clock, sequential and combinational groups equal the
sign-off run's figures cell for cell.

Cells, area and power by class
------------------------------

==================================  ======  =======  =====  ======  =======  ======
Class                               Port    Port     Port   Top     Top      Top
                                    cells   um2      mW     cells   um2      mW
==================================  ======  =======  =====  ======  =======  ======
flops                               9,341   3,405.2  3.507  9,293   3,388.8  5.261
clock gates                         64      17.7     0.027  34      9.4      0.032
clock tree                          507     118.3    1.649  451     105.2    2.888
clock muxes                         5       0.9      0.009  2       0.3      0.004
QN inverters                        1,978   88.9     0.143  2,307   114.9    0.347
logic and ties                      11,464  1,420.7  0.797  18,341  2,330.4  1.701
logic rebuilt in setup repair       90      11.8     0.010  581     63.0     0.046
ECO edits                           -       -        -      38      3.9      0.002
design repair, placement            985     78.5     0.347  3,388   298.7    1.261
design repair                       10      0.9      0.001  271     27.4     0.105
setup repair                        82      7.4      0.029  1,146   94.8     0.386
hold repair                         1,044   79.4     0.034  611     50.8     0.042
hold padding, no failing endpoint   -       -        -      724     57.9     0.025
scan-in delay cells                 24      2.4      0.000  15      1.5      0.000
port buffers                        416     31.6     0.027  824     60.1     0.339
scan-enable tree                    411     43.6     0.000  558     51.3     0.000
scan clock delay                    -       -        -      65      4.7      0.010
total                               26,421  5,307.4  6.581  38,649  6,663.0  12.450
==================================  ======  =======  =====  ======  =======  ======

The flops are 64% of the partition's area and 51% of the top's. The flops'
clock pins take about 3.02 mW of the partition's 3.34 mW of flop internal
power and 3.82 of the top's 4.80 mW. This is an estimate: each flop's clock
toggle rate times an energy per edge (0.60 to 0.63 fJ) taken from the flops
whose output never toggled on the workload. Leakage is 0.038 mW in the
partition and 0.039 mW in the top's own cells, 0.034 and 0.029 mW of it in
SLVT cells (629 and 628 cells, mostly the clock trees).

The hold buffers came in three steps. In the partition 260 endpoints failed
hold after the clock tree (627 buffers) and 7 on the global routes (417). At
the top 72 failed after the clock tree (184), one on the global routes (427),
and none in the repair on the routed top, which still put in 724 buffers for
margin. Of the hold buffers, 731 in the partition and 848 at the top end at
a scan input. The repair of limits after placement reports its nets: at the
top it buffered 257 nets for 105 violations, 35 for 10 and 14 for 5, so at
least 186 nets were buffered with no limit broken. The repair inside
timing-driven placement reports only its area, so its 985 and 3,388
buffers have no cause by net.

By unit
-------

=============================  ======  ========  =====
Partition unit                 cells   um2       mW
=============================  ======  ========  =====
lane capture, gearbox, lock    4,348   665.0     0.849
elastic buffers                7,163   1,764.0   1.130
lane watchdogs                 102     15.1      0.050
deskew and alignment           1,893   317.6     0.560
descrambler                    585     100.1     0.280
framer                         2,694   448.9     1.078
record FIFO                    6,057   1,505.0   0.516
registers                      1,765   258.6     0.433
reset synchronizers and flags  66      11.0      0.021
clock muxes and tree           514     119.3     1.659
scan and unloaded              1,234   102.7     0.006
=============================  ======  ========  =====

=============================  ======  ========  =====
Top unit                       cells   um2       mW
=============================  ======  ========  =====
record places and grant        2,397   496.7     0.356
hash                           195     28.5      0.078
write queue and forwarding     11,824  2,353.1   2.499
decide and row compare         10,129  1,533.9   2.957
SRAM bank registers            595     71.6      0.263
stash and relocation           1,020   255.4     0.147
aging                          578     77.8      0.124
result path                    3,934   762.4     0.838
issue and pipeline             1,706   294.2     0.998
registers                      1,632   238.1     0.415
register port                  1,472   221.2     0.287
reset synchronizers            25      3.4       0.005
clock muxes and tree           501     109.2     2.905
scan and unloaded              1,976   167.6     0.251
partition and SRAM pins        665     49.7      0.327
=============================  ======  ========  =====

Registers with an enable
------------------------

A register has an enable when the kind in its synthesized name ends in E
(``$_DFFE_PP_``), and a clock gate covers it when its clock comes from an ICG
through buffers alone. The flops behind the RTL's clock gates (the elastic
buffer and record FIFO entries, and the top's places, queues and FIFOs) were
synthesized without an enable. A feedback cell is the cell at such a flop's
D pin that takes the flop's own output back, which a clock gate would make
unneeded, though some of these cells also carry other logic.

=============================  ==========  =====  ===========  ========  =========
Partition unit                 enable, no  flop   of it clock  feedback  feedback
                               gate, bits  mW     pins, mW     cells     um2
=============================  ==========  =====  ===========  ========  =========
lane capture, gearbox, lock    352         0.167  0.137        327       38.2
elastic buffers                408         0.484  0.448        381       50.5
lane watchdogs                 20          0.036  0.024        15        1.8
deskew and alignment           381         0.461  0.462        338       40.2
descrambler                    122         0.191  0.148        78        9.1
framer                         553         0.730  0.670        501       59.4
record FIFO                    202         0.244  0.245        189       22.1
registers                      125         0.149  0.151        78        9.5
total                          2,163       2.463  2.286        1,907     230.9
=============================  ==========  =====  ===========  ========  =========

These are 70% of the partition's flop power. The partition's other 7,178
bits are 6,240 behind a clock gate and 938 without an enable. At the top
only 599 bits have an enable and no clock gate (0.643 mW, 12% of its flop
power, 393 feedback cells of 45.5 um2), against 6,408 behind a gate and
2,286 without an enable.

Power in parts
--------------

=========================  ========  ============  =============  ============
Part, mW                   dmt_port  dmt_top_eco1  dmt_port_1100  dmt_top_1100
=========================  ========  ============  =============  ============
own cells, clock network   1.685     2.923         1.815          3.368
own cells, flops           3.507     5.261         3.758          5.700
own cells, combinational   1.389     4.266         1.357          4.573
SRAMs, Liberty             -         23.380        -              25.578
SRAMs, added 5 mW each     -         40.000        -              40.000
partitions                 -         26.324        -              27.720
total                      6.581     102.153       6.930          106.938
sign-off power_mw          6.581     102.153       6.930          106.938
=========================  ========  ============  =============  ============

The first two are release 1.2's, from ``release8``, and the last two speed
grade 1100's at 909 ps, from ``release9``. Each SRAM counts its Liberty
power (about 2.9 mW at 1.0 GHz) plus the 5 mW that the limits assume, so the
SRAMs' 63.4 mW is an overestimate that no lever reaches. The top's own cells
are 12.45 mW of its 102.2 mW.

Levers
------

The figures call for these levers, given with their size in release 1.2.
No gain is claimed before it is measured.

- Clock gates inferred for registers with an enable: in the partition 2,163
  bits with 2.46 mW of flop power, about 2.29 mW of it at their clock pins,
  and 1,907 feedback cells of 230.9 um2. At the top 599 bits, 0.64 mW and
  45.5 um2.
- Fewer design-repair buffers: the repair inside timing-driven placement left
  985 buffers in the partition (78.5 um2, 0.347 mW) and 3,388 at the top
  (298.7 um2, 1.261 mW, the largest buffer class), and the top's later
  repair of limits buffered at least 186 nets with no limit broken.
- Hold buffers: 1,044 in the partition (79.4 um2) and 1,335 at the top
  (108.7 um2), most at scan inputs. At the top 724 (57.9 um2) were put in
  where no endpoint failed hold. Their power is small (0.034 and 0.067 mW).
- Setup repair at the top: 1,146 buffers (94.8 um2, 0.386 mW) and 581 rebuilt
  cells (63.0 um2). The top's 824 port buffers draw 0.339 mW.
- Long nets at the top: 3,882 data nets of 10 fF of wire or more carry an
  estimated 1.37 mW of switching, and the clock nets' wires 0.66 mW. In the
  partition such nets carry 0.008 mW.
- LVT and SLVT leakage is 0.034 mW in the partition and 0.033 mW at the top,
  so the threshold of a cell is a timing choice here and no power lever.

What was not checked
--------------------

The flops' clock pin share and the wire power are estimates, not sign-off
figures. The wires driven by the partitions' outputs at the top (about
0.04 mW) are in no total, since each partition counts as its own run with
the constraints' pin load on its outputs. The nets that a repair buffered
with no limit broken are known only by count from the logs, not by cell.
