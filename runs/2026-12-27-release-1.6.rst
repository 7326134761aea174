Release 1.6
===========

Release 1.6 is commit ``d45ffb4``: revision B with the area recovery of
record *Revision B: area recovery* (repairs of failing paths only, hold
repair without padding, and in the partition no buffers kept from
timing-driven placement and BUFx6f sink drivers), the top's hold margin on the
routed layout back at 10 ps, and speed grade 1100 and release 1.2 as in
release 1.5. The release run ``release13`` cloned that commit into an empty
folder, with ``build/`` a link to an empty cache folder, and ran::

  make -k -j4 signoff REVB_SIGNOFF_FLAGS=--record PNR_CPUS=0-14 SYNTH_THREADS=8

from 00:11 to 02:00 UTC on 2026-12-27 (6,495 s, exit 0). The trial
``synth-effort`` and the breakdowns below shared the machine for a few
minutes. The run built every level of revision B, the grade and release 1.2
from the netlists to GDS, signed off all four configurations, recorded
revision B's figures and compared the grade's with those of ``release11``,
found release 1.2's three final DEFs equal to their digests, and passed every
own check of revision B and the grade. ``make handoff`` and ``make docs`` then
ran in the same folder. This is one ``make signoff`` from a clean checkout; no
step was rerun.

The first try
-------------

The release run ``release12`` (commit ``6ab2452``, 20:37 to 23:05 UTC on
2026-12-26, 8,845 s, exit 2) gave SIGNOFF PASS for ``dmt_port_1100`` (28),
``dmt_port_revb`` (27) and ``dmt_top_1100`` (30), and failed
``dmt_top_revb`` on hold::

  FAIL  slack: hold/func/FF -0.000355 ns, u_table.write2_data_q[189] to
        u_table.g_bank[4].g_half2.u_sram.u_ram/wd_in[189] (hold/shift/FF the same)

With the hold margin of the repair on the routed top at 5 ps and without
padding, one SRAM write-data pin came 0.355 ps short at sign-off's FF
corner. Commit ``d3d35b7`` put that
margin back at 10 ps (the release's figure): the repair on the routed top
then found 84 ends below it and put in 83 hold buffers, for 4.7 um2. A second
pass of ``release12``'s folder at that commit was cut off with the machine
before its top's sign-off ended, and gave no result; ``release13`` repeats it
from a clean checkout.

Sign-off summaries
------------------

::

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS dmt_port_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dmt_port_revb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  bench        33 of 33 items passed, 579 s
          note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 2360 s
  PASS  drc          3 of 3 items passed, 2370 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail cell_area_um2: 6675.1 (at most 6400) [open: ...]
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dmt_top_revb (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS dmt_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  configuration  run        result  DEF
  dmt_port       release8   pass    build/flow/dmt_port/final.def
  dmt_top        release8   pass    build/flow/dmt_top/final.def
  dmt_top_eco1   release8   pass    build/flow/dmt_top_eco1/final.def
  CHECK PASS

Revision B's partition is signed off for the first time: it meets its area
goal at 5,059.4 um2 and its row in ``signoff/pending`` is gone, so the top's
``levels`` check passes too. The top is open on its cell-area goal alone. The
pending text that its goal line prints is release 1.5's; the commits after the
release give the new figures. The grade's 30 recorded figures equal those of
``release11``. The mutant survivors are those of release 1.5 (partition 14,
95, 96 and 106; top 18).

Revision B before and after
---------------------------

=============================  ================  ================
Figure                         1.5 (release11)   1.6 (release13)
=============================  ================  ================
partition cell area            5,172.9 um2       5,059.4 um2
partition cells                25,262            24,016
partition power                5.19 mW           5.04 mW
partition setup, hold          +62.2, +11.6      +45.0, +4.6
partition IR, VDD and VSS      0.167%, 0.178%    0.265%, 0.291%
top cell area                  7,005.4 um2       6,675.1 um2
top cells                      44,323            39,116
top power                      97.0 mW           96.3 mW
top own cells                  12.78 mW          12.71 mW
top setup, hold                +65.1, +13.5      +62.6, +5.1
top IR, VDD and VSS            0.54%, 0.58%      0.54%, 0.54%
flat func SS setup, FF hold    +58.9, +13.9      +39.0, +5.2
flat shift setup               +606.9            +606.2
flat shift hold SS, FF         +38.6, +12.6      +29.0, +5.2
clk_core SS insertion, skew    400.0, 46.2       397.5, 40.3
clk_core FF insertion, skew    260.1, 35.2       260.8, 31.1
lane clocks SS, at most        205.4, 19.9       198.5, 26.3
Gray buses SS, worst           159.7, 89.3       159.1, 86.3
buffer storage SS              573.0             631.3
SLVT share                     3.7%, 1.4%        4.8%, 2.3%
=============================  ================  ================

Timing, clock and Gray figures are in ps; cells are those of the own SLVT
check, slacks the sign-off runs' worst at any corner (setup at SS, hold at
FF). The partition spends 17 ps of setup slack for 113.5 um2 and 0.15 mW,
and keeps 25 ps over the 20 ps goal; its worst hold end is a scan input
between two entries of the record FIFO (+4.6 ps at FF). The top's worst hold
is an SRAM write-data pin (+5.1 ps at FF). The partition's area, power and slacks equal
those of ``release12`` and of the development run ``dev2``.

Breakdowns
----------

``make breakdown BREAKDOWN_BUILD=<release13> BREAKDOWN_PORT=dmt_port_revb
BREAKDOWN_TOP=dmt_top_revb`` (at commit ``845c16b``, which lets the breakdown
read revision B's spare cells and gate names) gave:

- partition, 5,059.4 um2: flops 3,405.2, clock gates 87.9, clock tree 115.1,
  QN inverters 83.8, logic 1,228.3, spare cells 35.4, design repair 33.7, hold
  repair 10.5, port buffers 24.8, scan-enable tree 30.9, the rest 3.8; power
  5.035 mW: clock network 1.723, flops 2.305, combinational 1.008
- top, 6,675.1 um2: flops 3,389.6, clock gates 11.3, clock tree 111.0, QN
  inverters 130.4, logic 2,350.0, spare cells 135.8, buffers kept from
  timing-driven placement 366.0 (4,585 cells), design repair 43.9, hold
  repair 16.7, port buffers 60.1, scan-enable tree 55.4, the rest 4.8; own
  power 12.709 mW: clock network 3.027, flops 5.246, combinational 4.436;
  with the SRAMs (23.465 Liberty and 40.000 added) and four partitions
  (20.141) 96.315 mW

Own checks
----------

Every own check passed in ``release13``:

- flat timing, revision B: ``func`` SS ``clk_core`` +39.0 ps (margin
  20 ps, at a lane error counter in ``u_port0``), ``reg_clk`` +776.5 ps, lane
  clocks +319.8 ps, FF hold +5.2 ps; ``shift`` +606.2 ps with hold +29.0 ps
  SS and +5.2 ps FF. The grade as in release 1.5.
- clocks, Gray buses, buffer storage and SLVT share as in the table; no
  unknown control output after reset on the RTL and both final netlists of
  each part; scan shift through all 37 chains of each part (9,383 top and
  9,348 partition flops in revision B, spare flops included; 9,287 and 9,323
  in the grade; 0 flops off the chains)
- floorplan rules and abstracts equal to release 1.2's (432 and 840 pins) in
  both parts; revision B's spare cells (25 and 96 groups, 35.4 and 135.8
  um2, every point of the rows within 11.0 and 12.6 um of one, spare flops on
  ``clk_core`` 13 and 96 times and on the lane clocks 12 times); the grade's
  bench, all twelve runs at 0.909 ns
- hand-off SDCs with numbers: every worst and every port's slack equal to the
  level timing's (0.00 ps) in both modes at SS, TT and FF, at both levels of
  both parts

Pictures: ``doc/images/dmt_top_revb_final.png`` and
``doc/images/dmt_port_revb_final.png`` are ``release13``'s; the grade's are
unchanged from ``release11``.

Not run or not met
------------------

- Revision B's top misses its cell-area goal (6,675.1 against 6,400 um2,
  ``signoff/pending``); its own cells draw 12.71 mW against the 11.2 mW aimed
  at (also listed there).
- The equivalence checker gives no proof for revision B's partition against the mended RTL
  (record *RTL mends*): ``make equiv-port-revb`` on ``release13``'s
  synthesized partition ended ``INCONCLUSIVE`` again after 7 minutes, having
  found no relation between the registers. The sign-off command's ``rtl``,
  ``equiv`` and gate-level bench checks pass.
- ``make signoff-1.2`` was not run; release 1.2's DEFs equal ``release8``'s.
