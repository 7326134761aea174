Partition sign-off
==================

The sign-off command was run whole on the partition (``port_whole1``), on the
layout of build ``port3`` (commit ``ed29d4d``, rebuilt byte for byte from
commit ``33a5508``) and the project files of commit ``a1ded56``. The run gave
SIGNOFF PASS. The top's RTL changed during the run, which only the bench
reads from the partition's configuration, and the bench passed on both.

::

  PASS  placement    4 of 4    PASS  size         2 of 2    PASS  structure    6 of 6
  PASS  design      14 of 14   PASS  lvs          7 of 7    PASS  routing      6 of 6
  PASS  grid         7 of 7    PASS  equiv        5 of 5    PASS  electrical  13 of 13
  PASS  parasitics   3 of 3    PASS  corners     11 of 11   PASS  slack       36 of 36
  PASS  crossings    6 of 6    PASS  rtl          6 of 6    PASS  coverage     3 of 3
  PASS  bench       19 of 19   PASS  exceptions   3 of 3    PASS  clocks      22 of 22
  PASS  constrained 19 of 19   PASS  sdc         25 of 25   PASS  power        8 of 8
  PASS  ir           2 of 2    PASS  drc          3 of 3    PASS  gatesim     22 of 22
  PASS  mutants      2 of 2
  SIGNOFF PASS dmt_port: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

=================  ==========  =================================================
Figure             Value       Note
=================  ==========  =================================================
setup slack        +66.7 ps    worst of both modes at SS, TT and FF
hold slack         +4.4 ps     worst of both modes
power              6.58 mW     workload run, typical corner
IR drop            pass        static, supplies at the 16 M5 pin shapes per rail
cell area          5,307 um2   on a core of 7,369 um2
synthesized cells  22,995      planned 24,000
=================  ==========  =================================================

The mutants check caught 28 of 30 drawn mutants (bar 26) and 16 of 20 in
control logic (bar 14). Its survivors have no better test yet: the lane clock
mux's scan input inverted (14), a read-pointer synchronizer bit stuck in the
Gray decode (17), the framer's fill reset value (95), a bit of the lane
valid count's reset value (96), the marker lock's head-marker condition (106)
and the alignment's garble condition (108).

The run wrote its figures to ``runs/signoff.csv``, against which later runs
are compared. The rtl check proved all but 96 of 28,249 compare points and
ran the rest (the framer's CRC registers) over 20,000 random cycles. LVS traced
the GDS's metal and vias to the cells' pins, since the kit has no device-level
deck, and DRC ran on 36 of the die's 81 windows. The multicycle and false
paths inside one clock that the command lists for the shift constraints are
argued in the Scan section of the specification.
