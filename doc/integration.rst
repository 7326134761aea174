Integration notes
=================

The block is delivered as the top ``dmt_top`` with its four partition
instances already placed inside it. Chip integration places the top as one
hard macro beside the PHY strip and the export block. ``make handoff`` gives
its GDS (with the partitions' layouts merged in and the SRAMs as empty
cells), LEF abstract, Liberty views at SS, TT and FF, final netlist, SPEF
and the constraints of both modes, and the same for the partition.

Placement
  The lane pins lie on the south edge in lane order, each directly below the
  partition pin that it feeds, so the top is placed with its south edge
  against the PHY strip and lane N of the strip facing ``rx_data_N``. The
  result stream pins are at the middle of the north edge, facing the export
  block. The register pins are on the west edge and the scan pins on the east
  edge.

Clocks
  ``clk_core`` is taken from the chip's core tree at the north pin. Every port
  but the clocks has a buffer at its pin. The
  export block is built to the same insertion delay (at most 595 ps to any
  flop or SRAM pin), so the result stream and ``res_ready`` are timed as a
  registered interface with 450 ps and 400 ps of external delay. Each
  ``rx_clk_N`` comes from the PHY with its data and is asynchronous to every
  other clock. ``reg_clk`` comes from the management controller.

Power
  The top's mesh is on M8 and M9 and must be fed from the chip grid along
  both straps layers. The block's share of the 3% static IR budget is 2% at
  the top and 1% in each partition.

Resets
  Each reset may be asserted at any time without a clock and must meet its
  minimum length (specification, *Resets*). After ``core_rst_n`` the table
  clears itself for 256 cycles before it accepts records. Lanes realign by
  themselves after a lane or core reset.

Registers
  Software programs ``AM_SPACING`` and the timestamp offsets of each port
  before traffic, and ``EPOCH_CYCLES``, ``WINDOW`` and ``CHAIN_LIMIT`` at the
  top. Counters are cleared by writing them.

Test
  ``scan_mode`` and ``scan_en`` must both be 1 in shift mode and both 0 in
  functional mode. ``scan_clk`` reaches every flop except the reset
  synchronizers through the clock muxes. The 37 chains and their order are
  given in the specification, *Scan*.
