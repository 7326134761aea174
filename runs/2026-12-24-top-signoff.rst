Top sign-off
============

The sign-off command was run whole on the top (``top_whole2``), on the layout
of build ``top5`` and the project files of commit ``2f67868``, with the
partitions by their views and the partition's whole run ``port_whole1`` named
for the levels check.

::

  PASS  lock         2 of 2    PASS  size         2 of 2    PASS  structure    6 of 6
  PASS  design      14 of 14   PASS  crossings    6 of 6    PASS  equiv        6 of 6
  PASS  placement    4 of 4    PASS  lvs          7 of 7    PASS  grid         7 of 7
  PASS  rtl          6 of 6    PASS  bench       32 of 32   PASS  routing      6 of 6
  PASS  coverage     3 of 3    PASS  electrical  13 of 13   PASS  parasitics   3 of 3
  PASS  slack       39 of 39   PASS  corners     11 of 11   PASS  macros      11 of 11
  PASS  power       21 of 21   PASS  ir           2 of 2    PASS  gatesim     22 of 22
  PASS  clocks      13 of 13   PASS  constrained 19 of 19   PASS  sdc         38 of 38
  PASS  drc          3 of 3    PASS  levels       1 of 1    PASS  goals        3 of 3
  FAIL  exceptions   2 of 3    paths: 3 of 27 exceptions match no path in any mode
  OPEN  mutants      1 of 2    all: 25 of 30 caught (at least 26)
  SIGNOFF FAIL dmt_top (not signed off): 27 passed; failed: exceptions; open: mutants

==================  ==========  ================================================
Figure              Value       Note
==================  ==========  ================================================
setup slack         +61.2 ps    worst of both modes, func at SS
hold slack          +12.7 ps    worst of both modes, func at FF
IR drop             0.70% VDD   4.92 mV; VSS 0.94% (6.60 mV); supplies at the
                                17 M9 pin shapes of each rail
power               102.2 mW    workload run, typical corner; each partition
                                counts with the 6.58 mW of its own run
synthesized cells   30,516      top only, as the size check counts them;
                                the ceiling is 34,000
==================  ==========  ================================================

DRC ran on 178 of the die's 888 windows and found no marker outside the
rules that stock blocks also break; LVS traced the GDS's metal and vias to
the cells' and partitions' pins, the SRAMs taken as their LEF pins, since the
kit has neither a device-level deck nor an SRAM layout. The levels check
found the partition's whole run passing on the same GDS and RTL.

The exceptions check found three exceptions of the shift constraints that
match no path at the top: the hold exception on the partitions' record and
register read outputs, which only flat timing sees, and the reset clears,
which the held resets leave constant. Commit ``99ed010`` moves the first into
a constraints file that only flat timing reads and drops the others.

The exceptions check was then run alone (``top5_exc2``) on the layout of
build ``top5`` with the constraints of commit ``5a223f9``. Every exception
now matches a path, and the one item that fails asks for the open item to be
closed::

  FAIL  exceptions   3 of 4 items passed, 6592 s
          fail pending/*: nothing fails under the pending row dmt_top:exceptions: remove the row
          note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at constraints/dmt_top.shift.sdc:49, constraints/dmt_top.shift.sdc:54, constraints/dmt_top.shift.sdc:57
  figures: exceptions=24 excepted_endpoints=303 max_delays_ns=1

===========  ==========  =============  ==========================
Run          Exceptions  Matching none  Result
===========  ==========  =============  ==========================
top_whole2   27          3              FAIL, 2 of 3 items
top5_exc2    24          0              FAIL, 3 of 4 items (the
                                        pending row)
===========  ==========  =============  ==========================

The row ``dmt_top:exceptions`` is therefore removed from the open items. The
three exceptions in the note drop the shift-mode hold check into the
handshake synchronizers, from the register port's held request fields into
its access registers, and from its read data into its output registers. The
sign-off command does not prove them, and the shift constraints name the
project's own check that does: the scan shift simulation holds ``scan_en``
high and compares every flop of the top's chains, these registers included,
so each is seen to load its scan input and never D.

An earlier whole run on pass 3 of build ``top4`` (``top_whole1``, stopped
once its findings were known) failed the checks crossings (the resets that
pass into the partitions), electrical (29 ports without a buffer) and slack
(shift-mode hold from the register port's read data, up to 50 ps). Commits
``00677f1`` and ``2f67868`` fixed all three, and ``top_whole2`` passes them.

The slack check times the top with the partitions' Liberty views, so it does
not see the partitions' own paths. Flat timing across the hierarchy
(``make check-flat`` on build ``top5``) meets setup and hold in functional
mode at SS and FF, and misses shift-mode hold by 91.6 ps at SS and 65.3 ps at
FF at the partitions' chain outputs (``scan_out[29]`` worst).
