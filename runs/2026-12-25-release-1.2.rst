Release 1.2
===========

Release 1.2 is commit ``e0d2127``: release 1.1's partition and the top with
functional ECO 1 (``PORT_ENABLE``). Every level is signed off: the release
run ``release8`` gives SIGNOFF PASS for ``dmt_port`` (27 checks), for the
released top ``dmt_top`` (29 checks) and for the ECO'd top ``dmt_top_eco1``
(30 checks), and every own check of ``make signoff`` passes on both tops.
``release8`` cloned the commit into an empty folder, with ``build/`` a link
to an empty cache folder, and ran::

  make -k -j3 signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-9 SYNTH_THREADS=8
  make handoff PNR_CPUS=10-14
  make docs BUILD=/var/cache/dmt/release8

``make signoff`` started at 05:55 and ended at 08:23 UTC (8,857 s) and
exited with 0. It rebuilt release 1.1 from the netlists to GDS, applied the
ECO's patch to a copy of the tree, synthesized it as the ECO's reference,
ran the ECO's three stages on the released top's final database, and ran the
sign-off command on the three configurations, one whole run at a time, with
the own checks of both tops beside them. ``make handoff`` wrote release
1.2's 20 views (the partition, the ECO'd top and its scan chains) and
``make docs`` the clock report of the ECO'd top and the Gray bus list, both
while the sign-off runs went on.

Two release runs before this one were stopped: ``release6`` (commit
``f5e575f``) once trial 2's sign-off run had shown that the ECO failed the
equivalence and RTL checks, and ``release7`` (commit ``043f2c0``) once trial
3 had rerouted 106 nets against a goal of 100 (record *Functional ECO 1*).
An earlier start at ``21d2999`` stopped at once, because the ECO stage named
the released top's parasitics file as a make target, which no rule makes.

Partition and released top
--------------------------

The partition's and the released top's recorded sign-off figures and placed
cells equal those of ``release5`` (release 1.1), as ``runs/signoff.csv``
shows, and their final DEFs equal ``release5``'s apart from the header. The top's bench runs took 38.2 s together (41 s in ``release5``).

::

  PASS  slack        36 of 36 items passed, 224 s
  PASS  mutants      2 of 2 items passed, 1996 s
  SIGNOFF PASS dmt_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

  PASS  slack        39 of 39 items passed, 1194 s
  PASS  mutants      2 of 2 items passed, 3162 s
  SIGNOFF PASS dmt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

ECO'd top
---------

::

  PASS  bench        33 of 33 items passed, 245 s
  PASS  equiv        6 of 6 items passed, 313 s
  PASS  frozen       5 of 5 items passed, 487 s
  PASS  rtl          6 of 6 items passed, 651 s
  PASS  slack        39 of 39 items passed, 1157 s
  PASS  clocks       13 of 13 items passed, 3043 s
  PASS  mutants      2 of 2 items passed, 3351 s
          note: survivor 18 (all): .../eco1/rtl/dmt_counter.v:22: u_port3.u_regs.u_crc_errors.sum[32] stuck at 0 ...
  PASS  drc          3 of 3 items passed, 3477 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS dmt_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=============================  ======================  ======================
Figure                         ``dmt_top`` (1.1)       ``dmt_top_eco1`` (1.2)
=============================  ======================  ======================
verdict                        SIGNOFF PASS, 29        SIGNOFF PASS, 30
setup, func, SS                +59.3 ps                +58.2 ps
hold, FF                       +18.3 ps                +18.2 ps
placed cells                   38,607                  38,649
cell area                      6,657.6 um2             6,663.0 um2
power, workload, TT            102.1 mW                102.2 mW
IR drop, VDD / VSS             0.70% / 0.95%           0.70% / 0.95%
mutants, all / control         29 of 30 / 20 of 20     29 of 30 / 20 of 20
bench runs, together           38.2 s                  36.3 s
cells added / removed          -                       42 / 0 (at most 60 / 4)
cells moved / resized          -                       0 / 0 (at most 0)
nets rerouted                  -                       106 (at most 120)
=============================  ======================  ======================

The frozen check found no change of ports, pins, pin order, outline or
placement against the released top's final DEF. The equivalence check proved
the ECO'd netlist equal to the synthesis of the patched RTL, register by
register, and the RTL check to the patched RTL itself. The bench of the
patched copy has twelve runs, the eleven of release 1.1 (whose workload,
burst and latency figures are unchanged) and ``port_enable``.

Own checks
----------

==================================  ========  ===================================================
Check                               Result    Figure
==================================  ========  ===================================================
flat timing, func, SS and FF        pass      ECO'd top +44.1 ps setup (SS), +5.2 ps hold (FF);
                                              released top +52.3 ps and +5.2 ps
flat timing, shift, SS and FF       pass      both tops: setup +608.5 ps; hold +32.6 ps (SS),
                                              +5.2 ps (FF)
clock trees                         pass      ECO'd top: clk_core 29,938 sinks, 356.4 ps and
                                              56.1 ps at SS, 227.2 ps and 36.2 ps at FF
Gray buses and buffer storage       pass      157.9 ps and 86.5 ps; 580.3 ps (SS), once, in the
                                              unchanged partition
SLVT share                          pass      2.4% partition, 1.6% of both tops
scan shift, 37 chains               pass      9,287 flops of the ECO'd top (chain 33 holds 2,303),
                                              9,283 of the released top, 9,323 of the partition
unknown outputs after reset         pass      RTL and final netlists of the partition, the
                                              released top and the ECO'd top, 2,000 cycles, with
                                              ``PORT_ENABLE`` read back
floorplan, all three layouts        pass      0 rules failed; bad inputs fail as expected
==================================  ========  ===================================================

The unknown-output check now reads each level's final netlist instead of the
synthesized one, so the gap listed for ``release5`` is closed.

Not checked
-----------

- The SRAM's timing and power views are typical only, so the paths into
  the SRAMs, the power and the top's IR drop are estimates.
- The DRC deck ran on the windows that the sign-off command draws, and does
  not judge the markers of rules that stock blocks break too.
- The kit has no LVS deck; the layout was traced to the cells' pins.
- Of the 30 mutants drawn on the patched RTL, one fell in the ECO's logic.
  The grant gating was tried with three faulty copies by hand, outside the
  sign-off command (record *Functional ECO 1*).

.. image:: ../doc/images/dmt_top_final.png
