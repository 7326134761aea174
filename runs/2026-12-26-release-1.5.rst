Release 1.5
===========

Release 1.5 is commit ``27f8c88``: revision B of the 1.0 GHz part and speed
grade 1100, both built at both levels from the copy with the RTL mends
(record *RTL mends*), with release 1.2 shown unchanged by its layouts. The
release run ``release11`` cloned that commit into an empty folder, with
``build/`` a link to an empty cache folder, and ran::

  make -k -j4 signoff REVB_SIGNOFF_FLAGS=--record GRADE_SIGNOFF_FLAGS=--record PNR_CPUS=0-14 SYNTH_THREADS=8

from 14:41 to 17:01 UTC (8,353 s, exit 0). A CI run (``ci17``) and an
equivalence job shared the machine for its first hour. The run built every
level of revision B, the grade and release 1.2 from the netlists to GDS,
signed off and recorded all four configurations, found release 1.2's three
final DEFs equal to their digests, and passed every own check of revision B
and the grade. ``make handoff`` and ``make docs`` then ran in the same
folder. This is one ``make signoff`` from a clean checkout; no step was
rerun.

Sign-off summaries
------------------

::

  PASS  mutants      2 of 2 items passed, 2478 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       28 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dmt_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  OPEN  goals        3 of 4 items passed, 0 s
          fail cell_area_um2: 5172.9 (at most 5100) [open: ...]
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dmt_port_revb (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  slack        39 of 39 items passed, 690 s
  PASS  power        21 of 21 items passed, 1191 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS dmt_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

  PASS  bench        33 of 33 items passed, 263 s
          note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
  PASS  crossings    7 of 7 items passed, 282 s
  PASS  mutants      2 of 2 items passed, 2838 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail dmt_port: build/signoff/dmt_port_revb/report.json says OPEN [open: listed at the block's level]
  OPEN  goals        6 of 7 items passed, 0 s
          fail cell_area_um2: 7005.4 (at most 6400) [open: ...]
  SIGNOFF OPEN dmt_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

  configuration  run        result  DEF
  dmt_port       release8   pass    build/flow/dmt_port/final.def
  dmt_top        release8   pass    build/flow/dmt_top/final.def
  dmt_top_eco1   release8   pass    build/flow/dmt_top_eco1/final.def
  CHECK PASS

The pending text that the goal lines print is release 1.4's; the commits
after the release give the new figures. The partitions' mutant survivors
are those of the partition's first sign-off (14, 95, 96 and 106), the top's
is the CRC error counter's saturation (18).

Before and after the mends
--------------------------

============================  ============  ============  ============  ============
Figure                        B, 1.4        B, 1.5        1100, 1.3     1100, 1.5
============================  ============  ============  ============  ============
partition power               5.19 mW       5.19 mW       6.93 mW       6.96 mW
partition cell area           5,171.1 um2   5,172.9 um2   5,298.3 um2   5,304.3 um2
partition setup, hold         +63.3, +12.9  +62.2, +11.6  +62.2, +5.5   +52.7, +5.5
top power                     97.1 mW       97.0 mW       106.9 mW      107.1 mW
top own cells                 12.91 mW      12.78 mW      13.64 mW      13.69 mW
top cell area                 6,986.4 um2   7,005.4 um2   6,715.6 um2   6,708.4 um2
top setup, hold (ps)          +68.3, +14.7  +65.1, +13.5  +60.2, +17.7  +59.9, +13.9
flat func SS setup, FF hold   +62.2, +13.4  +58.9, +13.9  +53.6, +5.7   +46.6, +5.5
flat shift setup              +610.9        +606.9        +607.4        +605.4
clk_core SS insertion, skew   380.0, 54.7   400.0, 46.2   390.6, 44.4   353.2, 44.4
lane clocks SS, at most       208.0, 19.3   205.4, 19.9   201.2, 12.6   202.3, 12.2
Gray buses SS, worst          155.5, 69.1   159.7, 89.3   159.0, 73.1   160.8, 73.0
buffer storage SS             576.8         573.0         552.2         513.6
SLVT share                    3.7%, 1.6%    3.7%, 1.4%    3.1%, 7.7%    2.8%, 7.2%
IR drop top, VDD and VSS      0.54%, 0.54%  0.54%, 0.58%  0.91%, 0.93%  0.69%, 0.70%
placed cells                  4 x 25,221    4 x 25,262    4 x 26,530    4 x 26,301
                              + 43,822      + 44,323      + 39,700      + 39,942
============================  ============  ============  ============  ============

Revision B 1.4 is ``release10``, the grade 1.3 is ``release9``; timing,
clock and Gray figures are in ps. The mends add one reset synchronizer and a
few gates at the top and a gate per lane in the partition; the rest of the
change is the layout's response to a new netlist. Revision B's figures match
those of the development run ``dev1`` (record *RTL mends*) figure for
figure.

Own checks
----------

Every own check passed in ``release11``:

- flat timing: revision B ``func`` SS ``clk_core`` +58.9 ps (margin 20 ps),
  ``reg_clk`` +794.3 ps, lane clocks +295.0 ps, FF hold +13.9 ps, ``shift``
  +606.9 ps with hold +38.6 ps SS and +12.6 ps FF; the grade +46.6 ps,
  +638.7 ps (on the new ``u_reg_answer_reset_sync``'s clear, bounded at 1 ns),
  +109.0 ps, FF hold +5.5 ps, ``shift`` +605.4 ps with hold +33.8 and +5.5 ps
- clocks, Gray buses and buffer storage as in the table; SLVT share as in the
  table; no unknown control output after reset on the RTL and both final
  netlists of each part; scan shift through all 37 chains of each part
  (9,383 top flops in revision B, spare flops included, and 9,287 in the
  grade; 0 flops off the chains)
- floorplan rules and abstracts equal to release 1.2's (432 and 840 pins) in
  both parts; revision B's spare cells (25 and 96 groups, 35.4 and 135.8 um2,
  every logic cell within 10.7 and 12.4 um of one, spare flops on
  ``clk_core`` 13 and 96 times and on the lane clocks 12 times); the grade's
  bench, all twelve runs at 0.909 ns, mends' phases included
- hand-off SDCs with numbers: every worst and every port's slack equal to the
  level timing's (0.00 ps) in both modes at SS, TT and FF, at both levels of
  both parts

Pictures: ``doc/images/dmt_top_revb_final.png``,
``doc/images/dmt_port_revb_final.png``, ``doc/images/dmt_top_1100_final.png``
and ``doc/images/dmt_port_1100_final.png``.

Not run or not met
------------------

- Revision B's cell-area goals stay open at both levels (``signoff/pending``).
- The equivalence checker gives no proof for revision B's partition against the mended RTL,
  synthesized or placed (record *RTL mends*); the sign-off command's ``rtl``,
  ``equiv`` and gate-level bench checks pass.
- ``make signoff-1.2`` was not run; release 1.2's DEFs equal ``release8``'s.
