Speed grade 1100: first timing and trial 1
==========================================

Speed grade 1100 runs ``clk_core`` at 909 ps (specification, *Speed grade
1100*). Before any change, release 1.2's final layouts were timed with the
grade's functional constraints, and the failing endpoints were sorted by
class. The levers follow from that table.

First timing at 909 ps
----------------------

Run ``first909`` timed the partition and the ECO'd top of the release run
``release8`` (commit ``e0d2127``) at SS with extracted parasitics, each level
alone and flat (commit ``4e6ca4d``: ``scripts/level_timing.tcl``,
``scripts/flat_timing.py --endpoints`` and ``scripts/path_classes.py``). The
partition's scan budget in ``func`` was still the release's 500 ps in that
run:

::

  timing      class                          count  worst ps    TNS ps  worst endpoint
  partition   internal u_regs                  101     -30.0   -1298.2  u_regs.u_bytes.value_q[11]/D
  partition   scan inputs in func                4     -26.7     -66.5  u_regs.cfg_rdata_q[24]/SI
  partition   internal u_framer                  3     -12.4     -18.6  u_framer.second_share2_q[2]/D
  eco1-top    internal u_table.u_write_queue    58     -46.9   -1162.0  u_table.u_write_queue.write1_q/D
  eco1-top    internal u_table.u_aging          10     -38.9    -140.2  u_table.u_aging.limit_q[31]/D
  eco1-top    top ports                          9     -28.3    -148.0  u_table.u_result_fifo.res_data_q[57]/D
  eco1-top    internal u_table                   2      -4.8      -6.1  u_table.iss_address2_q[0]/D
  flat        top ports                         17     -36.4    -255.4  u_table.u_result_fifo.res_data_q[57]/D
  flat        partition internal u_regs        404     -30.0   -5192.9  u_port2/u_regs.u_bytes.value_q[11]/D
  flat        partition internal u_framer       12     -12.4     -74.2  u_port0/u_framer.second_share2_q[2]/D

In all, 108 partition endpoints failed (TNS -1.38 ns), 80 top endpoints
(-1.46 ns) and 504 flat endpoints (-6.83 ns). No endpoint from an SRAM's
read data and none across a partition boundary failed, so the compare cycle
and the boundary budgets hold at 909 ps as laid out for 1.0 ns. The failing
classes were:

- The partition's byte counters in ``u_regs``: a ripple chain of 14 full
  adders from the record FIFO, with the capture flop clocked 32 ps before the
  launch flop. The framer's share compare missed by 12.4 ps.
- The write queue's strobes at the top, from the ECO's ``port_enable_q``
  flops, which the ECO placed beside the record places, far from the queue.
  The grade's top is synthesized with ``PORT_ENABLE``, so these flops are
  placed with their loads.
- The aging limit from ``EPOCH_CYCLES`` and the result FIFO from
  ``res_ready`` (a fanout of 31 behind two gates), both sized for 1.0 ns.
- Four partition scan inputs through the three hold delay cells (G3), which
  no lever reaches. In flat timing none of them failed: the top's real path
  arrives earlier than the release's 500 ps budget assumes. The top spent up
  to 255 ps from its scan pin to a partition's ``scan_in`` and 267 ps from a
  ``scan_out``, so the grade's budget became 400 ps (commit ``4e6ca4d``).
  ``make timing-classes-1100`` on the same layouts with that budget
  (commit ``5151aa2``) gives the same table without the scan class.

Every failing path was a path that synthesis and repair size for the period
they are given, and none was more than 47 ps short. The first lever was
therefore the grade's own build: synthesis against the 909 ps constraints
and the level scripts unchanged, with repair allowed to take SLVT cells
(the release bars them outside the clock tree).

Trial 1
-------

Trial 1 (commit ``5151aa2``, development build) synthesized both levels
against the grade's constraints and ran the release's layout scripts with
the grade's settings: the release's outlines, SLVT allowed in repair.

=====================  ===================  ===================
Figure                 Partition            Top
=====================  ===================  ===================
synthesized cells      22,987 (22,995)      30,781 (30,612)
synthesized area       4,257.3 um2          27,210.5 um2
SLVT in synthesis      1.3% (1.1%)          3.9% (2.6%)
setup SS, placed       +32.6 ps             -14.6 ps
setup SS, clock tree   +40.6 ps             +39.9 ps
setup SS, routed       +39.4 ps             +55.6 ps
hold FF, routed        +6.0 ps              +19.8 ps
SLVT, final netlist    3.1%                 7.7%
layout time            3 min                14 min
=====================  ===================  ===================

Release 1.2's synthesis is in brackets. The top's placement missed by
14.6 ps on ``res_ready`` into the result FIFO (a fanout tree of 31 loads at
ideal clocks), which repair after the clock tree closed. The grade's own
checks on trial 1's layouts (``make checks-1100``) all passed: flat timing
in ``func`` +53.6 ps setup at SS and +5.7 ps hold at FF, in ``shift``
+607.4 ps, with hold +31.2 ps at SS and +5.7 ps at FF, ``clk_core`` insertion
390.6 ps and skew 44.4 ps at SS, SLVT 3.1% and 7.7%, 9,323 and 9,287 flops
on chains that shift, and no unknown output after reset. The first trial met
909 ps at both levels, so no further lever was needed: no placement region,
boundary buffering, useful skew or RTL change was made.

The grade's bench at 0.909 ns (``make bench-1100``) first ran at 1 ps
precision. The ``port_enable`` run then failed on the bench's own guard
("reg_clk and clk_core rise 0.890 ns apart, too close to place edge A"),
since a half period of 454.5 ps rounds to 455 ps and the core clock ran at
0.910 ns, which slips the bench's cycle count against the register clock.
At 1 fs precision all twelve runs passed (26.2 s). The guard can still stop
the run at some seeds, because ``reg_clk`` drifts through every phase of
``clk_core`` at 909 ps: seed 4 stopped on it (16 ps apart), and seeds 2, 3,
5 and 6 passed. The bench is locked, so this stays a listed weakness.

A whole sign-off run of trial 1's partition (``dev port_1100``, same files as
commit ``5151aa2``) passed 27 checks and failed only the record check, which
has nothing to compare before the grade is recorded: setup +62.2 ps at SS,
hold +5.5 ps at FF, power 6.93 mW on the workload at 0.909 ns. The same run
of the top, started beside it, two release flows and CI on the 15 cores
(load average up to 48), passed every check that finished but stopped the
constraint audit at its time-out of 60 minutes (sdc, exceptions, clocks and
constrained). The release run ``release9`` later passed them on the same
layout, whose DEF equals trial 1's, and the tops' sign-off runs now have
patience 5.
