Partition to GDS and its first sign-off runs
============================================

The partition was taken from placement to GDS by the flow of commit
``35b5b7d`` (clock trees, repair at SS and FF, global and detailed routing,
fill, stream, views), then rebuilt with the buffer depth of 12, the
alignment fix of commit ``a9c5b12`` and the scan input delay cells, in the
build roots ``build/port2`` and ``build/port3``.

================  ============  ==========  ==========  ========  ===  ======
Run               clk_core SS   Hold FF     Overflow    DRC       LVS  Cells
================  ============  ==========  ==========  ========  ===  ======
35b5b7d routed    +66.5 ps      +7.3 ps     0           0         -    26,368
port2 routed      +42.7 ps      +4.8 ps     0           0         -    -
port3 routed      +59.8 ps      +5.2 ps     0           0         -    -
================  ============  ==========  ==========  ========  ===  ======

The clock muxes had been left in the south-west corner by the placer, so each
is now placed at its clock pin. That, SLVT clock cells and clusters of 32 took
clk_core from 353 ps to 228 ps at SS, 2.4 ps inside the partition's share of
230 ps. The lane trees are 142 to 209 ps with at most 48 ps of skew.

The first sign-off run on the routed partition (``port_phys1``, checks
timing, layout, logic and decks) failed on shift-mode timing::

  fail removal/shift/SS: -0.046524 ns, core_side_ready_q to u_rx_reset_sync.meta_q/RESETN
  fail hold/shift/SS: -0.029987 ns, u_buffer.rd_gray_q[0] to u_rd_gray_sync.meta_q[0]/D

These are crossing paths that are never captured in shift mode: the
synchronizers' D inputs are deselected by ``scan_en`` and the reset
synchronizers' outputs are overridden by ``scan_mode``. The shift constraints
now bound the crossings as the functional ones do, without a hold check, and
the tester holds every functional input and clock still while shifting. The
next run (``port_slack3``) left four scan inputs meeting their first flop up
to 20 ps early at FF. One delay cell at each chain input was not enough
(``port_phys2``: -24.6 ps at FF), because the tester's budget counts from the
mean arrival of ``scan_clk`` and the lane trees arrive later. With three,
``port_slack4`` passed all 36 slack items.

Results of ``port_phys2`` (build ``port2``, checks timing, layout, logic and
decks)::

  PASS  placement, size, structure, lvs, grid, equiv, crossings, parasitics,
        electrical, corners, routing, sdc, rtl, drc, power, ir, clocks, exceptions
  FAIL  slack        34 of 36 items passed (shift hold at scan_in[3], fixed in port3)
  FAIL  constrained  input_delay/shift: clk_core, rx_clk_0 to rx_clk_3 without delay
  figures: cell_area_um2=5312.9 power_mw=6.583 setup_slack_ns=0.055266

The functional clocks are now held low in shift mode as well. LVS ran without a
device-level deck, as the kit has none; the GDS's metal and vias were traced to
the cells' pins. The DRC deck ran on 36 of the die's 81 windows and found no
violation outside the rules that stock blocks also break.

Not run on the partition yet: the whole sign-off run (bench, gate-level
simulation, mutants, levels, goals, faults, record) on one layout.
