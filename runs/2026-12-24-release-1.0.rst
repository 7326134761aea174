Release 1.0
===========

Release 1.0 is commit ``4be7b1e``. The release run ``release2`` cloned it
into an empty folder, with ``build/`` a link to an empty cache folder, and
ran::

  make -k -j3 signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-9 SYNTH_THREADS=8
  make handoff PNR_CPUS=10-14
  make docs

``make signoff`` synthesized both levels, took the partition and the top to
GDS, ran the sign-off command whole on each level (the partition with six
cores beside the top's layout, the top with seven once the partition had
passed) and the project's own checks beside the top's sign-off. It started
at 16:52 and ended at 18:41 UTC (6,546 s). ``make handoff`` then
wrote the 19 views of both levels, and ``make docs`` the clock report and
the Gray bus list. Synthesis gave the same netlists as builds ``top5`` and
``port3``, and the partition's layout is the same as ``port3``'s.

The first release run ``release1`` (commit ``e86ef0c``) was stopped when
the top's equivalence check failed on one SRAM address pin, which the
re-stitch of the scan chains had moved onto another flop. Commit
``0aed2cd`` fixed that; the record *Top repair cells and the scan clock*
gives the cause.

Partition
---------

::

  PASS  slack        36 of 36 items passed, 256 s
  PASS  equiv        5 of 5 items passed, 1110 s
  PASS  bench        19 of 19 items passed, 1252 s
  PASS  ir           2 of 2 items passed, 1562 s
  PASS  drc          3 of 3 items passed, 1977 s
  PASS  gatesim      22 of 22 items passed, 2440 s
  PASS  mutants      2 of 2 items passed, 2696 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dmt_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

::

  PASS  bench        32 of 32 items passed, 193 s
  PASS  equiv        6 of 6 items passed, 546 s
  FAIL  slack        38 of 39 items passed, 1187 s
          fail output_hold/shift/FF: -0.009973 ns (at least 0), u_reg_port.reg_rdata_q[3]$_DFFE_PP_/QN to reg_rdata[3]; 22 of 167 endpoints miss, by 0.09452 ns in all
  PASS  power        21 of 21 items passed, 1334 s
  PASS  gatesim      22 of 22 items passed, 1780 s
  PASS  ir           2 of 2 items passed, 1839 s
  PASS  exceptions   3 of 3 items passed, 2944 s
  PASS  clocks       13 of 13 items passed, 2944 s
  PASS  drc          3 of 3 items passed, 3654 s
  OPEN  mutants      1 of 2 items passed, 3664 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF FAIL dmt_top (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The top is not signed off. Its figures: setup +59.3 ps (func, SS), hold
+18.3 ps in functional mode (FF) and -10.0 ps in shift mode (FF), power
102.1 mW, IR drop 0.70% on VDD and 0.95% on VSS, 6,657.4 um2 of standard
cells and 38,599 placed cells. The die area goals of both levels pass
(7,744.9 and 87,004.1 um2).

The slack failure is the register port's read data in shift mode. There
the reg_clk mux passes ``scan_clk`` into a two-level tree, so the register
port's flops were clocked well ahead of the top's other flops, and their
outputs changed before the tester's strobe at the mean arrival; flat
timing misses the same outputs by 33.1 ps at SS. The trial build ``top6``
had met them by 2.6 ps at FF, by chance of the layout. Commit ``f7236d7``,
made after the release, lets the balance stage group the top's flops by
the clock mux at the root of their tree and delay the scan input of the
smaller groups' muxes. Trial build ``top8`` took ``release2``'s routed
top through the changed balance stage and the repair and final stages;
the sign-off slack check alone (run ``top8_slack``) passes 39 of 39 items
(setup +59.3 ps, hold +18.3 ps) and flat shift timing meets hold at SS
(+32.6 ps) and FF (+5.2 ps).

The sign-off command was then run whole on ``top8`` (run ``top8_whole``,
commit ``1c7cfd7``, partition report of ``release2``)::

  PASS  slack        39 of 39 items passed, 1090 s
  OPEN  mutants      1 of 2 items passed, 3811 s
  PASS  drc          3 of 3 items passed, 3928 s
  FAIL  record       19 of 20 items passed, 0 s
          fail hold_slack_ns: 0.01829, recorded as -0.009973 (within 0.02)
  SIGNOFF FAIL dmt_top (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The record check fails only because the figures of record are
``release2``'s, whose hold slack the fix moved from -10.0 ps to +18.3 ps;
``top8`` is a trial, so its figures were not recorded. A whole clean run
with ``f7236d7`` has not been made.

The mutants check stays open at 25 of 30, with the argument for each
survivor in the open items.

Own checks
----------

==================================  ========  ===============================================
Check                               Result    Figure
==================================  ========  ===============================================
flat timing, func, SS and FF        pass      +52.3 ps setup (SS), +5.2 ps hold (FF)
flat timing, shift, SS and FF       FAIL      hold -33.1 ps (SS), -30.4 ps (FF) at ``reg_rdata[3]``
clock trees                         pass      clk_core 356.4 ps and 56.0 ps at SS
Gray buses and buffer storage       pass      157.9 ps and 86.5 ps; 580.3 ps (SS)
SLVT share                          pass      2.4% partition, 1.6% top
scan shift, 37 chains               pass      9,283 top and 9,323 partition flops
unknown outputs after reset         pass      RTL and synthesized netlists, 2,000 cycles
floorplan, both levels              pass      0 rules failed; bad inputs fail as expected
==================================  ========  ===============================================

``make signoff`` runs the reset check on the synthesized netlists. It was
run once more on the final netlists of ``release2``
(``XRESET_PORT_NETLIST`` and ``XRESET_TOP_NETLIST`` set to them) and passed
there too.

CI (``make ci``) passed in a fresh clone of ``4be7b1e`` beside the release
run, on five cores: 11 passed, 0 failed, 1,709 s.
