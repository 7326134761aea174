Release 1.3
===========

Release 1.3 is commit ``9550031``: release 1.2 as released, and speed grade
1100 (``clk_core`` at 909 ps) at both levels. The release run ``release9``
cloned the commit into an empty folder, with ``build/`` a link to an empty
cache folder, and ran::

  make -k -j3 signoff GRADE_SIGNOFF_FLAGS=--record PNR_CPUS=0-14 SYNTH_THREADS=8
  make handoff
  make docs BUILD=/var/cache/dmt/release9

``make signoff`` started at 14:10 and ended at 18:03 UTC (14,006 s) and
exited with 0. It built release 1.2 (the partition, the released top, the
ECO and its reference) and speed grade 1100 from the netlists to GDS, and
ran the sign-off command on the five configurations with the own checks of
every top beside them. With ``-j 3`` the two partitions' runs went side by
side, then both tops', then the ECO'd top's, which waited for job slots behind
the grade's checks; two CI runs and a development sign-off run shared the
machine for part of the time, so the stage times are longer than
``release8``'s. ``make handoff`` wrote 37 views (19 of release 1.2, 18 of the
grade in ``grade_1100/``), and ``make docs`` the clock reports and Gray bus
lists of both grades.

Release 1.2's configurations ran without ``--record``, so their record check
compared every figure with ``runs/signoff.csv`` (20 of 20 at each), and
their final DEFs equal ``release8``'s apart from the header. Only the grade's
two configurations were recorded, and their rows were then committed.

Sign-off summaries
------------------

::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dmt_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  slack        39 of 39 items passed, 2035 s
  PASS  mutants      2 of 2 items passed, 4181 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dmt_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  PASS  bench        33 of 33 items passed, 475 s
  PASS  frozen       5 of 5 items passed, 471 s
  PASS  slack        39 of 39 items passed, 1258 s
  PASS  clocks       13 of 13 items passed, 3459 s
  PASS  mutants      2 of 2 items passed, 3938 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS dmt_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

  PASS  slack        36 of 36 items passed, 1800 s
  PASS  power        8 of 8 items passed, 2712 s
          6.93 mW on the run test=workload +period_ns=0.909, mode func, corner TT
  PASS  goals        3 of 3 items passed, 0 s
          7744.9 (at most 7745); 0.909 (at most 0.909); 0.909 (at most 0.909)
  SIGNOFF PASS dmt_port_1100: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  bench        32 of 32 items passed, 1276 s
  PASS  slack        39 of 39 items passed, 1546 s
  PASS  clocks       13 of 13 items passed, 4341 s
  PASS  mutants      2 of 2 items passed, 4399 s
  PASS  levels       1 of 1 items passed, 0 s
          build/signoff/dmt_port_1100/report.json says PASS
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS dmt_top_1100: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The period figures: ``period_ns`` and ``period_clk_core_ns`` are both 0.909
in the grade's reports (1.0 in release 1.2's). ``period_ns`` is the period of
``clk_core``, the clock with the most registers, so both goals bound the same
clock.

Speed grade 1100 beside release 1.2
-----------------------------------

=============================  =====================  =====================  =====================  =====================
Figure                         ``dmt_port``           ``dmt_port_1100``      ``dmt_top_eco1``       ``dmt_top_1100``
=============================  =====================  =====================  =====================  =====================
verdict                        SIGNOFF PASS, 28       SIGNOFF PASS, 27       SIGNOFF PASS, 31       SIGNOFF PASS, 29
``clk_core`` period            1.0 ns                 0.909 ns               1.0 ns                 0.909 ns
setup, func, SS                +66.7 ps               +62.2 ps               +58.2 ps               +60.2 ps
hold, FF                       +4.4 ps                +5.5 ps                +18.2 ps               +17.7 ps
synthesized cells              22,995                 22,987                 30,516 (release)       30,769
placed cells                   26,421                 26,530                 38,649                 39,700
cell area                      5,307.4 um2            5,298.3 um2            6,663.0 um2            6,715.6 um2
SLVT share                     2.4%                   3.1%                   1.6%                   7.7%
power, workload, TT            6.58 mW                6.93 mW                102.2 mW               106.9 mW
internal                       4.57 mW                4.85 mW                28.7 mW                31.7 mW
switching                      1.98 mW                2.04 mW                6.0 mW                 6.4 mW
leakage                        0.038 mW               0.041 mW               1.07 mW                1.10 mW
clock                          1.69 mW                1.81 mW                2.9 mW                 3.4 mW
macros (SRAMs, partitions)     -                      -                      89.7 mW                93.3 mW
IR drop, VDD / VSS             0.199% / 0.186%        0.214% / 0.202%        0.70% / 0.95%          0.91% / 0.93%
=============================  =====================  =====================  =====================  =====================

The ECO'd top's column is ``release8``'s, which ``release9`` repeats
(same DEF, 20 of 20 recorded figures). Power rises by 5% at the partition and 4.7% at the top,
mostly in internal and clock power, which follow the frequency. Leakage rises
by 7% at the partition and 3% at the top. The top's SRAMs and partitions
count at the grade's period (93.3 mW against 89.7 mW).

Own checks
----------

``make signoff`` ran the own checks of every top beside the sign-off runs.
On the grade (``checks-1100``, ``check-floorplan-1100``, ``bench-1100``)::

  flat   func   SS clk_core setup +53.6 ps, FF hold +5.7 ps
  flat   shift  SS scan_clk setup +607.4 ps, hold +31.2 ps SS, +5.7 ps FF
  clocks clk_core 29,938 sinks, 390.6 ps insertion and 44.4 ps skew at SS (252.3 and 31.2 at FF)
  gray   worst bus 159.0 ps delay, 73.1 ps skew at SS; storage 552.2 ps
  slvt   dmt_port 3.1%, dmt_top 7.7%
  scan   9,323 partition and 9,287 top flops on chains, all 37 top chains shift
  xreset no unknown control output in 2,000 cycles, RTL and final netlists
  all runs at 0.909 ns 45.5 s, 12 of 12 passed

Release 1.2's own checks (``checks``, ``checks-eco1``, the floorplan
checks) passed as in ``release8``: flat timing in ``func`` +52.3 ps setup at
SS for the released top and +44.1 ps for the ECO'd top, +5.2 ps hold at FF
for both.

Not checked in this run: the comparison of the grade's abstracts with the
release's (``make check-lef-1100``, added after the release commit) was run
on ``release9``'s views afterwards (432 partition and 840 top pins, the same sizes and shapes, both
``CHECK PASS``).
