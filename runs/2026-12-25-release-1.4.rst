Release 1.4
===========

Release 1.4 is commit ``43106ac``: revision B of the 1.0 GHz part
(``dmt_port_revb``, ``dmt_top_revb``) and speed grade 1100, with release
1.2 proved unchanged by its layouts. The release run ``release10`` cloned
commit ``8328c24`` into an empty folder, with ``build/`` a link to an empty
cache folder, and ran::

  make -k -j4 signoff REVB_SIGNOFF_FLAGS=--record PNR_CPUS=0-14 SYNTH_THREADS=8

from 23:58 to 02:07 UTC. A CI run (``ci15``) and a development sign-off run
shared the machine for its first half hour. The run built every level of
revision B, the grade and release 1.2 from the netlists to GDS, signed off
``dmt_port_revb`` (OPEN), ``dmt_port_1100`` (PASS) and ``dmt_top_1100``
(PASS), found the five final DEFs of release 1.2 and the grade equal to
their digests, and passed every own check of the grade. Two own checks of
revision B failed:

- The spare-cell check on the top: after the final placement the spare
  flops were matched against all of the top's scan domains, so four took
  ``reg_clk``, where the top's spares take ``clk_core`` alone.
- The floorplan rule on the partition: it read revision B's netlist, which
  fills 55.0% of release 1.2's outline against the 58% from which that
  outline was made.

Revision B's top sign-off run had not yet started; it was stopped, and so
were revision B's own checks. Commit ``43106ac`` fixed both faults (the
top's spare flops stay on ``clk_core``; the floorplan rule reads release
1.2's synthesis, as the outline does). The same folder, pulled to that
commit, then rebuilt revision B's top from placement (the partition and
everything else were up to date) and finished the run::

  make final-top-revb views-top-revb PNR_CPUS=0-14
  signoff run signoff/dmt_top_revb.toml -j 7 --record
  make -k signoff-checks-revb PNR_CPUS=0-14
  make handoff
  make docs BUILD=/var/cache/dmt/release10

So release 1.4 is not one ``make signoff`` from a clean checkout, but one
such run of ``8328c24`` and the rebuild of revision B's top and its checks
at ``43106ac``, whose other outputs the first run had already made.

Sign-off summaries
------------------

::

  PASS  power        8 of 8 items passed, 2240 s
          pass total : 5.194 mW on the run test=workload, mode func, corner TT
  OPEN  goals        3 of 4 items passed, 0 s
          fail cell_area_um2: 5171.1 (at most 5100) [open: ...]
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN dmt_port_revb (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dmt_port_1100: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

  PASS  slack        39 of 39 items passed, 977 s
  PASS  power        21 of 21 items passed, 1490 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS dmt_top_1100: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  PASS  bench        33 of 33 items passed, 259 s
  PASS  power        21 of 21 items passed, 1307 s
  PASS  mutants      2 of 2 items passed, 2898 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail dmt_port: build/signoff/dmt_port_revb/report.json says OPEN [open: listed at the block's level]
  OPEN  goals        6 of 7 items passed, 0 s
          pass power_mw : 97.118 (at most 98.8)
          fail cell_area_um2 : 6986.4 (at most 6400)
          pass setup_slack_ns : 0.068272 (at least 0.02)
  SIGNOFF OPEN dmt_top_revb (not signed off): 27 passed; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

  configuration  run        result  DEF
  dmt_port       release8   pass    build/flow/dmt_port/final.def
  dmt_top        release8   pass    build/flow/dmt_top/final.def
  dmt_top_eco1   release8   pass    build/flow/dmt_top_eco1/final.def
  dmt_port_1100  release9   pass    build/flow/dmt_port_1100/final.def
  dmt_top_1100   release9   pass    build/flow/dmt_top_1100/final.def
  CHECK PASS

Revision B against release 1.2
-------------------------------

==========================  ===============  ===============  ===============  ===============
Figure                      Partition, 1.2   Partition, B     Top, 1.2 (ECO)   Top, B
==========================  ===============  ===============  ===============  ===============
power, workload at TT       6.58 mW          5.19 mW          102.2 mW         97.1 mW
own cells: clock network    1.69             1.83             2.92             3.15
own cells: flops            3.51             2.32             5.26             5.34
own cells: logic            1.39             1.05             4.27             4.42
SRAMs (Liberty + 5 mW)      -                -                63.4             63.4
partitions                  -                -                26.3             20.8
cell area                   5,307.4 um2      5,171.1 um2      6,663.0 um2      6,986.4 um2
of it spare cells           -                35.4 um2         -                135.8 um2
cells placed                26,421           25,221           38,649           43,822
setup, sign-off SS          +66.7 ps         +63.3 ps         +58.2 ps         +68.3 ps
hold, sign-off FF           +4.4 ps          +12.9 ps         +18.2 ps         +14.7 ps
flat setup SS, hold FF      -                -                +44.1, +5.2 ps   +62.2, +13.4 ps
SLVT share                  2.4%             3.7%             1.6%             1.6%
IR drop, VDD                0.199%           0.207%           0.70%            0.54%
==========================  ===============  ===============  ===============  ===============

The partition's clock gates take 1.19 mW off its flops and 0.34 mW off its
logic (the enable multiplexers), for 0.14 mW more in the clock network (the
gates and the trees behind them). At the top the flops have almost no
enables, so its own cells rise from 12.45 to 12.91 mW with the spares and hold
cells, and the top's total falls only through its partitions (four times
1.39 mW). Release 1.2's figures are ``release8``'s, revision B's
``release10``'s; the pictures are ``doc/images/dmt_top_revb_final.png`` and
``doc/images/dmt_port_revb_final.png``.

Own checks of revision B
------------------------

Every own check of revision B passed on the final layouts of ``release10``
(the first run's ``checks-revb`` and, after the fix, ``check-spares-revb``,
the floorplan and abstract commands and ``check-handoff-sdc-dmt_port_revb``
and ``-dmt_top_revb``):

- flat timing: ``func`` SS ``clk_core`` +62.2 ps (margin 20 ps), lane clocks
  +304.6 ps, ``reg_clk`` +737.1 ps; FF hold +13.4 ps; ``shift`` +610.9 ps,
  hold +38.4 ps SS and +13.4 ps FF
- clocks across the hierarchy: ``clk_core`` 380.0 ps and 54.7 ps at SS,
  249.2 ps and 34.9 ps at FF; lane clocks at most 208.0 ps and 19.3 ps
- Gray buses worst 155.5 ps and 69.1 ps, buffer storage 576.8 ps
- SLVT 3.7% and 1.6%; no unknown control output after reset on the RTL and
  both final netlists; scan shift through all 37 chains (9,348 partition and
  9,383 top flops, the spare flops included)
- floorplan rules (utilization 57.7% and 51.5% of release 1.2's synthesis)
  and abstracts equal to release 1.2's (432 and 840 pins)
- spare cells: 25 and 96 groups, every logic cell within 10.7 and 12.4 um of
  one, spare flops on ``clk_core`` (13 and 96) and the lane clocks (12), ties
  and chains as planned; the check failed on each of four broken copies
- hand-off SDCs with numbers: every worst and every port's slack equal to
  the level timing's (0.00 ps) in both modes at SS, TT and FF, at both levels
  of revision B and of the grade

``make handoff`` (run with ``-o`` on release 1.2's top, whose final DEF the
first run had found equal to its digest, since the pull had dated its
placement script anew) wrote 80 files (28 of revision B in ``revb/``), and ``make docs-revb`` the
clock report and Gray bus list of revision B.

What is open
------------

The cell areas of both revision B levels miss their targets and stand in
``signoff/pending`` (record *Revision B: trials*), so both configurations
are SIGNOFF OPEN, the top also because its partition is open. The top's own cells draw 12.91 mW against the 11.2 mW aimed at (row
``revb_top_own_power``); the top's 98.8 mW goal is met. Release 1.4 came
from a clean run and a scripted rerun of revision B's top in the same
folder, not from one ``make signoff``; a clean ``make signoff`` of commit
``43106ac`` has not been run. CI run ``ci15`` passed 26 of 26 steps in
1,428 s on commit ``8328c24`` beside the release run, and ``ci16`` 26 of 26
in 693 s on commit ``b41d8f8`` (the fix, the records and the generated
documents) on the idle machine.
