Top repair cells and the scan clock
===================================

This record covers two faults of build ``top5`` that share a cause in the
scan structure: the top's 6,007 hold buffers, and the hold misses of flat
timing in shift mode at the partitions' chain outputs. The fixes are in
commit ``f3e02f6`` and were tried on build ``top6``, which took the
synthesized top of ``top5`` and the partition of ``port3`` and ran the top's
layout from the floorplan with 8 threads.

Where the hold buffers were
---------------------------

``scripts/repair_cells.py`` follows each hold buffer of the final netlist to
the pin it protects. On ``top5``::

  cells                      42831
  buffers                    11218
  hold buffers                6007
  inverters                   5393
    hold buffers to scan input        5541
    hold buffers to cell pin           343
    hold buffers to SRAM pin           123

Only 123 hold buffers guard SRAM inputs, and the worst hold slack into an
SRAM was +18.9 ps at FF. The SRAM clock pins sit at the early end of the
tree already (275 ps against the registers' 375 ps at SS, derates
included), so scheduling them earlier would spend the 100 ps skew limit for
little gain, and it was not done. 92% of the hold buffers guard scan links
(QN to SI). The chains were stitched in placement order before the clock
tree existed, so neighbours on a chain often hang on different leaves of
the tree, up to 56 ps apart at FF, and the repair times those links at
1 GHz with scan_en free.

After the clock tree is built, each of the top's five chains is now
re-stitched so that the flops of one leaf net follow each other, in the
order in which the chain first reaches each leaf (synchronizer pairs stay
together). The five chains then cross between leaves 540 times, and the
repair leaves the rest alone. ``make check-scan`` on ``top6`` shifts all
37 chains with the traced lengths and polarities.

The inverters are not repair cells in the main. The library's flops have
only a QN output, so synthesis puts an inverter behind each flop output that
is used in true polarity (4,331 of the inverters of ``top5``); the repair's
rebuffering adds the rest.

The partitions' scan clock
--------------------------

In shift mode the top's flops take ``scan_clk`` through the clock muxes and
the ``clk_core`` tree, while each partition takes it at its pin and reaches
its flops 236 ps later on average (SS). The partitions' pins were reached
between 71 ps (``u_port3``) and 545 ps (``u_port0``), so the partitions'
chain outputs changed well ahead of the top's flops, against whose mean
arrival the tester strobes them: flat timing missed hold by 91.6 ps at SS.

The partition's flow now writes that latency from its own layout
(``dmt_port_SS.scan_latency``: 9,341 flops, mean 235.6 ps), and a new stage
on the routed top delays each partition's ``scan_clk`` pin behind a chain of
buffers until the partition's flops arrive with the top's on average::

  balance: top flops at 910.5 ps, partitions add 235.6 ps, pins wanted at 674.9 ps
  balance: u_port0/scan_clk from 545.0 ps to 671.3 ps behind 4 cells
  balance: u_port1/scan_clk from 348.2 ps to 681.3 ps behind 13 cells
  balance: u_port2/scan_clk from 256.3 ps to 663.1 ps behind 15 cells
  balance: u_port3/scan_clk from 70.7 ps to 685.9 ps behind 24 cells

The figures are estimated from placement, before the repair stage that
follows; flat timing is the judge.

The first re-stitch broke one functional net
--------------------------------------------

The first release run (``release1``, commit ``e86ef0c``) rebuilt ``top6``
exactly, and the top's sign-off run stopped on the equivalence check::

  FAIL  equiv        5 of 6 items passed, 618 s
          fail macros: 1 of 2920 macro inputs differ from the synthesised netlist: u_table.g_bank[2].g_half1.u_sram.u_ram/addr_in[0]

The placement repair had let that SRAM address pin share the buffer that
drives ``scan_out[32]``, since both carried the true value of the chain's
last flop. The first re-stitch moved that buffer's input to the chain's new
last flop, which the scan shift check cannot see and the flow's timing does
not mind. Commit ``0aed2cd`` keeps each chain's last flop at the end and
moves SI pins only; the scan-out buffers stay as the repair left them. On a
trial of the clock stage with the fix, every SRAM and partition input pin
(5,896) is driven by the same flop or port, with the same polarity, as
before the re-stitch, where the same comparison on ``top6`` finds the one
pin above. The second release run judges it with the sign-off check.

Before and after
----------------

==========================  ===============  ===============  ===============
Top, final netlist          ``top5``         ``top6``         ``release2``
==========================  ===============  ===============  ===============
commit                      ``2f67868``      ``f3e02f6``      ``4be7b1e``
standard cells              42,831           38,596           38,599
buffers                     11,218           6,648            6,597
hold buffers                6,007            1,303            1,335
  on scan links             5,541            842              850
  at SRAM pins              123              84               99
inverters                   5,393            5,605            5,633
hold buffers inserted at    830 / 2,459 /    187 / 378 /      184 / 427 /
clock / groute / repair     2,718            738              724
worst setup, SS             +55.3 ps         +45.2 ps         +51.5 ps
worst hold, FF              +13.1 ps         +12.5 ps         +17.2 ps
cell area, sign-off         7,015.3 um2      -                6,657.4 um2
power, sign-off             102.2 mW         -                102.1 mW
==========================  ===============  ===============  ===============

Setup and hold are the flow's own figures after the final stage, with the
partitions by their views; cell area and power are the sign-off command's
(``top_whole2`` and ``release2``). ``release2`` is the second release run, whose
top differs from ``top6`` by the fix above.

Flat timing in shift mode
-------------------------

``make check-flat`` in shift mode on ``top6`` with the partition of
``port3`` (commit ``68e9427``)::

  mode   corner clock       setup ps   hold ps  result  worst setup endpoint
  shift  SS     scan_clk       608.5      32.5  pass    u_port0/gen_lane[2].u_buffer.u_wr_gray_sync.meta_q[2]$_DFF_P_/D
  shift  FF     scan_clk       709.6       2.6  pass    u_port0/gen_lane[2].u_buffer.u_wr_gray_sync.meta_q[2]$_DFF_P_/D
  CHECK PASS

The worst hold is now at the register port's output ``reg_rdata[27]``, and
the partitions' chain outputs, which missed by 91.6 ps at SS and 65.3 ps at
FF on ``top5``, meet hold at both corners.

The flat check used to read the kit's sequential libraries as they are.
Their clock gates time GCLK's fall under a condition that ``scan_en`` held
at 1 makes true, and the timer then drops the rising edge, so in shift mode
the flops behind every clock gate had no clock. The check now reads copies
without that condition, written into the build by ``scripts/icg_model.py``,
and fails on any flop that sees no rising clock. Run on ``top6`` with the
kit's libraries as they are, it fails as it should::

  CHECK FAIL: flat shift FF: 31368 flops see no rising clock, such as u_table.write2_data_q[9]$_DFF_P_/CLK

The ``top5`` figures of shift-mode flat timing were taken before this
change and so left those flops untimed.

In ``release2`` the same check missed hold by 33.1 ps at SS and 30.4 ps at
FF at ``reg_rdata[3]``, and the top's sign-off slack check by 10.0 ps at FF
on the same outputs. The register port's flops take ``scan_clk`` through
the reg_clk mux and a two-level tree, far ahead of the core's flops, and
``top6`` had met them by 2.6 ps only by chance of its layout. Commit
``f7236d7`` extends the balance stage to the top's clock muxes: the flops
are grouped by the mux at the root of their tree, and the scan input of
each smaller group's mux is delayed until its flops arrive with the
largest group's. On trial build ``top8`` (``release2``'s routed top through
the new balance stage)::

  balance: 9202 flops under _33578_ at 846.4 ps on average
  balance: 87 flops under _36189_ at 638.7 ps on average
  balance: _36189_ from 638.7 ps to 836.9 ps behind 8 cells

  shift  SS     scan_clk       608.5      32.6  pass
  shift  FF     scan_clk       709.6       5.2  pass

and the sign-off slack check alone (``top8_slack``) passes 39 of 39 items.
