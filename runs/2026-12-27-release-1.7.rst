Release 1.7
===========

Release 1.7 is commit ``8749478``: release 1.6 with the bench run
``lock_rules`` in the sign-off bench of both partition configurations that
read the mended copy (record *Bench: lock rules*), and the specification's
sentences on the framer's hunt after a reset and on the time to align after a
shift that ends a skew beyond the tolerance. No RTL, constraint or layout
script changed. The release run ``release14`` cloned that commit into an
empty folder, with ``build/`` a link to an empty cache folder, and ran::

  make -k -j4 signoff REVB_SIGNOFF_FLAGS=--record PNR_CPUS=0-14 SYNTH_THREADS=8

from 05:27 to 07:34 UTC on 2026-12-27 (7,613 s, exit 0) on a new machine with
the tool versions of the tool notes. An equivalence job of four threads
(10 minutes) shared the machine during the partitions' layouts. ``make
handoff`` (80 files) and ``make docs`` then ran in the same folder. This is
one ``make signoff`` from a clean checkout; no step was rerun, and the log
holds no FAIL.

Sign-off summaries
------------------

::

  PASS  bench        20 of 20 items passed, 1602 s
          note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      24 of 24 items passed, 1949 s
  PASS  mutants      2 of 2 items passed, 2116 s
          note: survivor 14 (all): .../g1100/rtl/dmt_clock_mux.v:8: gen_lane[0].u_rx_clock_mux.clk_scan inverted ...
  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS dmt_port_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  mutants      2 of 2 items passed, 2206 s
          note: survivor 14 (all): .../mended/rtl/dmt_clock_mux.v:8: gen_lane[0].u_rx_clock_mux.clk_scan inverted ...
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dmt_port_revb: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  record       30 of 30 items passed, 0 s
  SIGNOFF PASS dmt_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  OPEN  goals        6 of 7 items passed, 0 s
          fail cell_area_um2: 6675.1 (at most 6400) [open: ...]
  N/A   record       27 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dmt_top_revb (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

  configuration  run        result  DEF
  dmt_port       release8   pass    build/flow/dmt_port/final.def
  dmt_top        release8   pass    build/flow/dmt_top/final.def
  dmt_top_eco1   release8   pass    build/flow/dmt_top_eco1/final.def
  CHECK PASS

Results
-------

The figures that ``--record`` wrote for both revision B levels equal those of
``release13`` to the last digit (``runs/signoff.csv`` was unchanged in the
release folder), and the grade's 30 recorded figures compared equal at both
levels, so the layouts of release 1.6 were rebuilt exactly on the new machine.
Every figure of record *Release 1.6* stands for release 1.7: revision B's
partition at 5,059.4 um2 and 5.04 mW with +45.0 ps of setup and +4.6 ps of
hold, and its top open on cell area alone at 6,675.1 um2 against 6,400.

The mutants of the partitions of revision B and the grade: 29 of 30 caught
and 20 of 20 in control logic, with 95, 96 and 106 caught by
``test=lock_rules``; survivor 14, as in ``locks2``. The tops catch 29 of 30
and 20 of 20, survivor 18, as before. The gate-level runs of the bench
(``gatesim``, 24 items at each partition) ran ``lock_rules`` on the
synthesized and the final netlist of ``dmt_port_revb`` from four start states
each (all ones and three seeds), and every one ended BENCH PASS.

``make docs`` wrote clock reports and Gray bus lists whose content equals
that of the committed ones (made from ``release13``); only their headers,
which name the build and commit, differ, so they were not committed again.
The layout pictures of record *Release 1.6* stand.
