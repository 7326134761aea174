Release 1.1
===========

Release 1.1 is commit ``75ca533``. Both levels are signed off: the release
run ``release5`` gives SIGNOFF PASS for ``dmt_port`` (27 checks) and for
``dmt_top`` (29 checks), with the locked limits and the die area goals,
and every own check of ``make signoff`` passes. ``release5`` cloned the
commit into an empty folder, with ``build/`` a link to an empty cache
folder, and ran::

  make -k -j3 signoff SIGNOFF_FLAGS=--record PNR_CPUS=0-9 SYNTH_THREADS=8
  make handoff PNR_CPUS=10-14
  make docs BUILD=/var/cache/dmt/release5

``make signoff`` started at 22:51 and ended at 00:46 UTC (6,860 s) and
exited with 0. ``make handoff`` wrote the 19 views of both levels and
``make docs`` the clock report and the Gray bus list, both while the top's
sign-off finished its last checks.

Against release 1.0 (commit ``4be7b1e``), the top's balance stage also
delays the reg_clk mux's scan input (``f7236d7``), the bench checks
relocation timing, buffer overflow and the entry into a lane reset to the
cycle (``0fbdc39``, ``1cc2670``, record *Mutants at the top*), and the open
item for the top's mutants is gone (``75ca533``). The RTL is unchanged
since ``5e5a83d``. The partition's layout gives the same sign-off figures
as in ``release2``. Two release runs before this one were stopped:
``release3`` (commit ``233b58b``) once the new bench checks were ready,
after its partition had passed, and ``release4`` (commit ``0fbdc39``) once
CI's function run had shown that its open-item row for the top's mutants
would fail the mutants check.

Partition
---------

::

  PASS  slack        36 of 36 items passed, 963 s
  PASS  drc          3 of 3 items passed, 1878 s
  PASS  ir           2 of 2 items passed, 2133 s
  PASS  gatesim      22 of 22 items passed, 2264 s
  PASS  mutants      2 of 2 items passed, 2549 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dmt_port: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top
---

::

  PASS  bench        32 of 32 items passed, 218 s
          note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
  PASS  equiv        6 of 6 items passed, 977 s
  PASS  slack        39 of 39 items passed, 1190 s
  PASS  power        21 of 21 items passed, 1536 s
  PASS  gatesim      22 of 22 items passed, 2209 s
  PASS  ir           2 of 2 items passed, 2386 s
  PASS  exceptions   3 of 3 items passed, 3334 s
  PASS  clocks       13 of 13 items passed, 3335 s
  PASS  mutants      2 of 2 items passed, 4006 s
          note: survivor 18 (all): rtl/dmt_counter.v:22: u_port3.u_regs.u_crc_errors.sum[32] stuck at 0 ...
  PASS  drc          3 of 3 items passed, 4092 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS dmt_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===========================  ==========================  ==========================
Figure                       ``release2`` (1.0)          ``release5`` (1.1)
===========================  ==========================  ==========================
top verdict                  SIGNOFF FAIL, 27 passed     SIGNOFF PASS, 29 passed
setup, func, SS              +59.3 ps                    +59.3 ps
hold, func, FF               +18.3 ps                    +18.3 ps
output hold, shift, FF       -10.0 ps (``reg_rdata``)    passes
mutants, all / control       25 of 30 / 20 of 20         29 of 30 / 20 of 20
placed cells, top            38,599                      38,607
hold buffers, top            1,335                       1,335
cell area, top               6,657.4 um2                 6,657.6 um2
power, workload, TT          102.1 mW                    102.1 mW
IR drop, VDD / VSS           0.70% / 0.95%               0.70% / 0.95%
===========================  ==========================  ==========================

The eight cells that ``f7236d7`` added are the delay chain on the reg_clk
mux's scan input. The hold figure is the sign-off command's worst over
both modes; ``runs/signoff.csv`` now holds ``release5``'s figures.

Own checks
----------

==================================  ========  ===============================================
Check                               Result    Figure
==================================  ========  ===============================================
flat timing, func, SS and FF        pass      +52.3 ps setup (SS), +5.2 ps hold (FF)
flat timing, shift, SS and FF       pass      hold +32.6 ps (SS), +5.2 ps (FF); setup +608.5 ps
clock trees                         pass      clk_core 356.4 ps and 56.0 ps at SS
Gray buses and buffer storage       pass      157.9 ps and 86.5 ps; 580.3 ps (SS)
SLVT share                          pass      2.4% partition, 1.6% top
scan shift, 37 chains               pass      9,283 top and 9,323 partition flops
unknown outputs after reset         pass      RTL and synthesized netlists, 2,000 cycles
floorplan, both levels              pass      0 rules failed; bad inputs fail as expected
==================================  ========  ===============================================

Flat shift timing, which missed by 33.1 ps at SS in ``release2``, now
meets hold at the register port's read data, since the reg_clk mux's scan
input is delayed to the core's mean arrival. ``make signoff`` runs the
reset check on the synthesized netlists; it was not run on ``release5``'s
final netlists.

Not checked
-----------

- The SRAM's timing and power views are typical only, so the paths into
  the SRAMs, the power and the top's IR drop are estimates.
- The DRC deck ran on 178 of the top's 888 windows, as the sign-off command
  draws them, and does not judge 124,319 markers in 16 rules that stock
  blocks break too.
- The kit has no LVS deck; the layout was traced to the cells' pins.

.. image:: ../doc/images/dmt_top_final.png
