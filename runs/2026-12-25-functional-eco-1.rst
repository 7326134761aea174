Functional ECO 1
================

Functional ECO 1 adds ``PORT_ENABLE`` (specification, *Port enable* and
*Functional ECO 1: port enable*) to release 1.1's routed top. The RTL and
bench change is ``eco/port_enable.patch``, applied by make to a copy of the
frozen tree in ``build/eco1``, and the ECO is three layout stages on the
release's final database: ``eco.tcl`` (the edits, placement of the new cells
and routing of the touched nets), ``repair.tcl`` and ``final.tcl`` in
``flow/dmt_top_eco1``. The trials below ran in a development build whose
partition and released top were those of ``release5`` (commit ``75ca533``),
with the ECO's stages run one by one.

The edit
--------

The edit traces every load of each place's valid flop through the repeaters
on its output to the registers that the load reaches. A load that reaches
only the place's own valid flops and clock gates, or a chain's scan input,
keeps the ungated valid. Every other load sees the port through the grant and
moves to the gated valid, in the polarity that it reads (a NOR of the valid
flop's and the enable flop's QN gives the gated valid, an OR its inverse). In
the released top that gave, over the four ports::

  16 loads that reach only registers behind the grant    gated
   6 loads that reach the grant and the place            gated (the grant term)
  12 loads of the place's own next state and clock gate  ungated
   4 chain scan inputs                                    ungated

The six mixed loads are the gates that form each port's take signal, which
the place reads as ``leave``; in the patched RTL that signal is itself built
from the gated valid, so they are gated too. Equivalence of the final netlist
with the patched RTL (the ECO's sign-off run) decides whether the split is
right.

The core reset for the new flops' set comes from the nearest net of the
release's reset tree that carries the active-low reset, found from the gate
behind the core reset synchronizer. Each flop takes the clock and scan enable
nets of its port's valid flop. The four flops went into chain 33, whose flops
pass nearest to them (5.5 um on average), each ahead of the nearest chain
flop on its leaf net, so chain 33 grew from 2,299 to 2,303 flops and kept
its polarity. Ports 0, 1 and 2 share one leaf net and port 3 has its own.

Trials
------

Trial 1 (commit ``a7426ac``) added 41 cells, placed them with every other cell
held, and routed 82 touched nets in one minute. Its sign-off run failed the
three checks below and was stopped once trial 2's layout had replaced its
files, so its later checks are not counted:

::

  FAIL  frozen       4 of 6 items passed, 474 s
          fail placement: 3 changes: rebuffer1948 (removed), rebuffer4806 (removed), rebuffer8018 (removed)
          fail listed: 1 frozen.except names that match no change: FILLER_*
  FAIL  parasitics   0 of 3 items passed, 1177 s
          fail SS: 15 of 42030 loaded nets have no or partial parasitics (unrouted or open?): _00620_,
          clknet_leaf_30__12330_, clknet_leaf_44__12330_, net222, net253 and 10 more
  ERROR power        0 of 1 items passed, 1341 s
          error run: the parasitics do not fit the layout (instance
          u_record_places.port_enable_q\[1\]$_SDFFE_PP1P_:SI not found)

Three repeaters of the valid nets fed only loads behind the grant, lost all
their loads to the gate and were removed, which the frozen placement check
counts as changes. The edit now gates such a repeater whole, at its input,
so it stays in use and one gate fewer is needed (40 cells). The fill that
gives way to new cells and is placed again is not counted as a change, so
the exception for it matched nothing and was dropped. The new flops had been
created with bare bus brackets in their names, while the database keeps them
escaped, so the written parasitics named pins that the netlist reader did not
find: every net on a new flop (clock leaves, scan enables, chain links) lost
its parasitics. The flops now take the escaped name.

The first repair stage padded 2,049 endpoints whose hold slack was positive
but narrow, as the router's hold repair does by default. It was stopped
before routing. The repair stage now runs only where a margin is missed, and
holds every cell of the release as it runs.

Trial 2 (commit ``42e18f0``) gave the layout whose slacks are listed below.
The repair stage found nothing to do (worst setup 43.4 ps, worst hold 16.9 ps
against margins of 5 and 10 ps). Its sign-off run, all checks but mutants,
passed frozen (5 of 5), placement, parasitics, slack (39 of 39), power,
electrical, corners, bench (33 of 33, the new run ``port_enable`` included),
coverage, crossings, LVS, gatesim (24 of 24), IR and routing, and failed two:

::

  FAIL  equiv        3 of 6 items passed, 2934 s
          fail registers: 8243 of 9100 registers' next states differ from the synthesised netlist:
          u_record_places.g_port[0].second_q[0], ... and 8238 more
  FAIL  rtl          5 of 6 items passed, 3101 s
          fail registers: 4 of 9293 registers' next states differ from the RTL: u_reg_port.rdata_q[0],
          u_reg_port.rdata_q[1], u_reg_port.rdata_q[2], u_reg_port.rdata_q[3]

The synthesis of the patched RTL had tagged 953 registers that the patch does
not touch with another cell kind than the release's synthesis (for example
``first_valid_q$_SDFF_PP0_`` for ``first_valid_q$_DFF_P_``), and the
equivalence check pairs registers by their whole names: 2,110 were unmatched,
and the registers behind them differed. The release's synthesis repeats
exactly from the same RTL, so the tags follow the text of the changed modules.
The reference netlist's registers now take the release's names
(``scripts/register_names.py``, 953 renamed, 4 new).

The read-back term was keyed on the top strobe ``top_valid_q``, which is high
exactly in state TOP of the register port in every state that the port can
reach. The RTL check compares next states from any matching state, also
unreachable ones, and the read data register takes the top's read
multiplexer on ``state_q`` alone. The term now decodes ``state_q`` (two more
cells).

Trial 3 (commit ``043f2c0``) added 42 cells and touched 86 nets (42 new, 44
of the release's). Its sign-off run of the four checks that had failed or
decide the ECO's plan gave::

  PASS  equiv        6 of 6 items passed, 172 s
  PASS  rtl          6 of 6 items passed, 230 s
  PASS  frozen       5 of 5 items passed, 284 s
          fail nets_rerouted: 106 (at most 100)

106 nets were rerouted against the planned 100: the 86 that the edit touched
and about 20 neighbours that the router moved to make room, which the first
plan had left out. The plan in the specification now includes them (at most
120), and the release run was started from that commit (``e0d2127``).
Mutants were run separately on trial 2's patched RTL with the bench's eleven
released runs, before ``port_enable`` was in the design file's run list: 29
of 30 caught (bar 26) and 20 of 20 in control logic. The one survivor is the
released top's mutant 18 (the CRC error counter's saturation). Only one of
the 30 drawn mutants fell in the new logic (the read-back OR), so three
faulty copies of the grant change were run by hand against ``port_enable``:
the review's E1 fault (``lookup_valid`` from the ungated valid), and the
enable bit taking effect one edge late and one edge early. All three fail.
These copies are not kept.

Slack through the grant
-----------------------

Worst slack in ps from each place's valid flop to the issue register through
the grant and the hashes, and to the issue choice through ``lookup_valid``
(``reports/eco1_enable_paths_before.rpt`` and ``_final.rpt``), in the
release run ``release8``, whose layout equals trial 3's:

====  =========  ============  ============  ============  ============
Port  To         Setup SS      Setup SS      Hold FF       Hold FF
                 before        after         before        after
====  =========  ============  ============  ============  ============
0     hashes     165.4         136.0         98.5          104.1
0     choice     515.3         492.2         98.4          105.5
1     hashes     159.7         144.2         94.6          102.7
1     choice     527.7         498.4         94.7          104.0
2     hashes     164.2         124.7         107.5         125.2
2     choice     489.5         446.7         105.2         123.9
3     hashes     149.9         124.4         99.7          110.4
3     choice     504.2         469.7         86.7          100.6
====  =========  ============  ============  ============  ============

The gate costs 11 to 43 ps on these paths, which had 150 ps or more to spare.
The worst clk_core setup slack of the top went from 51.5 to 43.5 ps at SS in
the layout tool's timing, and its worst hold at FF stayed at 17.2 ps. The
clock tree gained four sinks (9,202 to 9,206 registers on clk_core) with its
insertion and skew unchanged to 0.1 ps, since each new flop hangs on the leaf
net that clocks its place's valid flop.

Figures of the release run, and what was not checked, are in *Release 1.2*.

The new cells, highlighted over the band between the register port (west) and
the record places (east), in the release run ``release8``:

.. image:: ../doc/images/dmt_top_eco1_cells.png
