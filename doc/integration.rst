Integration notes
=================

The block is delivered as the top ``dmt_top`` with its four partition
instances (``u_port0`` to ``u_port3``) already placed and routed inside it.
Release 1.2 hands off the top with functional ECO 1, which adds the register
``PORT_ENABLE``, and release 1.1's partition. Release 1.3 adds speed grade
1100, the same block with ``clk_core`` at 909 ps, in the same outline and with
the same pins (see *Speed grade 1100* below). Revision B of the 1.0 GHz part
takes the place of release 1.2's views, with the same function, outline and
pins at less power and area (see *Revision B* below). Since release 1.5
the grade and revision B are built from RTL with three mends that release 1.2
lacks (specification, *RTL mends*); only the register port's behaviour across
a reset without its clock concerns integration (see *Resets*). Release 1.6
lays out revision B again with less area; its views replace release 1.5's.
Release 1.7 adds a bench run and changes no view.
Chip integration places the top as one hard macro, with its south edge
against the PHY strip and its north edge facing the export block. The die is
362.88 x 239.76 um. Signals use M1 to M7, and M8 and M9 carry only the top's
power mesh. ``make handoff`` collects the views of both levels into
``$(BUILD)/handoff`` (see *Hand-off views*). Port timing and the register map
are specified in *Digest matching table: interface*.

The figures below name the run that made them. Figures that rest on the
SRAM's typical-only Liberty view or its LEF abstract are marked as estimates.

Pins
----

Positions are the pin centres in um from the die's lower left corner, along
the edge named. They are read from the ECO'd top's LEF abstract of the release run ``release8``.
The ECO keeps every pin of release 1.1.

=================  =====  =====  =====  =================================================
Interface          Edge   Layer  Pins   Position
=================  =====  =====  =====  =================================================
lanes              south  M5     544    4.140 to 358.764, per lane in the table below
core clock         north  M5     2      ``clk_core`` 181.548, ``core_rst_n`` 181.740
result stream      north  M5     130    ``res_valid`` 168.876, ``res_ready`` 169.068,
                                        ``res_data`` 169.260 to 194.028
register port      west   M4     85     ``reg_clk`` 114.636 to ``reg_rdata`` 130.764
test               east   M4     77     ``scan_clk`` 115.404 to ``scan_out`` 129.996
=================  =====  =====  =====  =================================================

Each lane's pins lie directly below the partition pins that they feed, so
lane N of the PHY must face ``rx_data_N``. Data bits are 0.576 um apart.

====  ==================  ==========  ============  ====  ==================  ==========  ============
Lane  ``rx_data``         ``rx_clk``  ``rx_rst_n``  Lane  ``rx_data``         ``rx_clk``  ``rx_rst_n``
====  ==================  ==========  ============  ====  ==================  ==========  ============
0     4.140 to 23.436     13.500      14.076        8     185.580 to 204.876  194.940     195.516
1     25.164 to 44.460    34.524      35.100        9     206.604 to 225.900  215.964     216.540
2     46.236 to 65.532    55.596      56.172        10    227.676 to 246.972  237.036     237.612
3     67.308 to 86.604    76.668      77.244        11    248.748 to 268.044  258.108     258.684
4     94.860 to 114.156   104.220     104.796       12    276.300 to 295.596  285.660     286.236
5     115.884 to 135.180  125.244     125.820       13    297.324 to 316.620  306.684     307.260
6     136.956 to 156.252  146.316     146.892       14    318.396 to 337.692  327.756     328.332
7     158.028 to 177.324  167.388     167.964       15    339.468 to 358.764  348.828     349.404
====  ==================  ==========  ============  ====  ==================  ==========  ============

The partition (86.4 x 89.64 um) has its lane pins on the south edge and every
other pin on M5 at the middle of the north edge, as listed in *Digest
matching table: interface*. Its views are handed off as well, although the
top already contains the four instances.

Clocks
------

Every port but the clocks has a buffer at its pin. The latencies below are
the clock report's (*Clock report*, ECO'd top of the release run ``release9``, equal to ``release8``'s), from the
block's pin to the register clock pins, without derates.

=============  =======================  =======================  ===============================================
Clock pin      SS latency ps            FF latency ps            Outside the block
=============  =======================  =======================  ===============================================
``clk_core``   328.6 mean, 314.2 to     206.8 mean, 191.2 to     the export block's registers must see the same
               356.4 (top registers)    227.2 (top registers)    latency, within the 100 ps skew limit
``rx_clk_N``   175.8 to 195.1 latest    110.6 to 123.3 latest    none, data is timed at the pin, 0.15 to 1.2 ns
               by lane                  by lane                  after the rising edge there
``reg_clk``    153.7 mean               95.0 mean                the 4.0 ns register port budgets are referred
                                                                 to this latency
``scan_clk``   740.7 mean at the top,   407.4 mean at the top,   the tester's 2.0 ns budgets are referred to the
               712.1 to 897.1 in all    391.6 to 476.8 in all    top's mean
=============  =======================  =======================  ===============================================

``clk_core`` is taken from the chip's core tree at the north pin. Its
insertion delay across the hierarchy, to every register and SRAM clock pin,
is 300.3 to 356.4 ps at SS (56.1 ps skew) and 191.0 to 227.2 ps at FF
(36.2 ps skew), within the limits of 595 ps and 100 ps. The result stream
and ``res_ready`` are constrained as a registered interface with 450 ps of
output delay and 400 ps of input delay, referred to the top's register
clock pin that lies closest to the mean latency. The export block holds
those budgets only when its own registers see ``clk_core`` at that latency.
The SRAM clock pins see 300.3 to 332.4 ps at SS, an estimate, because the
macro has a typical view only.

Each ``rx_clk_N`` comes from the PHY with its data and is asynchronous to
every other clock. ``reg_clk`` comes from the management controller.
``scan_clk`` is used in shift mode only. Every lane clock meets its limits of
350 ps and 80 ps (at most 195.1 ps and 17.0 ps at SS). The delay and skew of
each Gray pointer bus and of the buffer storage paths are listed in *Gray
pointer buses*, generated from the partition's layout of the release run.

In shift mode each partition's ``scan_clk`` pin is delayed at the top by a
chain of buffers, so that the partition's flops, which its own tree reaches
236 ps after its pin at SS, see the clock about when the top's flops do. The
reg_clk mux's scan input is delayed in the same way, so that the register
port's flops, behind their own short tree, see it with the core's. The
partitions' flops see it 57 to 104 ps after the top's on average at SS
(clock report), and flat timing meets hold in shift mode at SS and FF.

Power
-----

The top's mesh is on M8 and M9 and must be fed from the chip grid at the
17 pin shapes of each rail on M9. The static IR drop limit of 3% per rail is
shared between the levels, because their drops add.

==========  ======  ===================================  ===================================  ==============
Level       Share   VDD reached                          VSS reached                          Run
==========  ======  ===================================  ===================================  ==============
top         2%      0.70% (4.87 mV), estimate            0.95% (6.62 mV), estimate            ``release8``
partition   1%      0.199% (1.39 mV)                     0.186% (1.30 mV)                     ``release8``
==========  ======  ===================================  ===================================  ==============

The block draws 102.2 mW in the workload run (four ports at line rate), at
the typical corner, with each partition counted at the 6.58 mW of its own
run (ECO'd top of ``release8``). Both the power and the top's IR
drop are estimates, because the SRAMs' power comes from their typical-only
Liberty view.

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously and
released synchronously inside the block. The domains may be reset in any
order, alone or together. The minimum lengths below hold with the clocks
that the reset clears running. A reset asserted without its clock is
released only after that clock runs, and the outputs it clears keep their
value until that clock's first edge (specification, *Resets*).

=================  ========  ==================================================================
Reset              Minimum   Clears
=================  ========  ==================================================================
``core_rst_n``     20 ns     all ``clk_core`` logic of both levels and every lane's buffer
                             write side, then clears the table in 256 cycles
``rx_rst_n_N``     20 ns     lane N's write side and, in ``clk_core``, its read side, pointer
                             synchronizer and its port's alignment, descrambler and framer
``reg_rst_n``      40 ns     the register port and the core side of its handshake
=================  ========  ==================================================================

After ``core_rst_n`` is released, the table clears itself for 256 core cycles
and takes no record until the sweep ends (``TOP_STATUS`` bit 0). A register
request made during the core reset waits and completes after it. A lane's
write side leaves reset one core cycle after the core side, and the lane is
used again once its reset-done flag has crossed and it has realigned
(``PORT_STATUS``). A lane whose clock has stopped stays in reset and is
marked down by the watchdog. No port accepts a transfer while the logic
behind it is in reset.

In revision B and the grade this holds for the register port whichever of
``reg_clk`` and ``clk_core`` is stopped during a reset: no access is performed
without a request or twice, and ``reg_ack`` does not rise until the core side is
out of reset. Release 1.2 lacks the handshake's interlock (specification,
*RTL mends*), so there both clocks must run through a reset of either domain.

Registers
---------

The timestamp offsets reset to 0 and must be programmed for every port
before traffic, because delay records compare the timestamps of different
taps. The other registers below reset to working values and are programmed
only where the system needs others. Addresses are byte addresses on
``reg_addr``.

==================================  ==========================================  ==========  ===============================
Register                            Address                                     Reset       Program
==================================  ==========================================  ==========  ===============================
``TS_OFFSET_LO``, ``TS_OFFSET_HI``  0x100C and 0x1010 for port 0, 0x200C and    0           the tap's timestamp offset
                                    0x2010 for port 1, up to 0x4010 for port 3
``AM_SPACING``                      0x1008, 0x2008, 0x3008, 0x4008              16383       only for another marker spacing
``EPOCH_CYCLES``                    0x0008                                      0x00100000  aging epoch length
``WINDOW``                          0x000C                                      16          aging window in epochs
``CHAIN_LIMIT``                     0x0010                                      16          relocation steps before loss
``PORT_ENABLE``                     0x0040                                      0xF         0 in a port's bit takes it out
                                                                                            of matching (release 1.2)
==================================  ==========================================  ==========  ===============================

Counters are cleared by a write of any value. ``PORT_ENABLE`` is set again
only by ``core_rst_n``. While a port's bit is 0 its records wait at the top
and in its record FIFO, and further ones are dropped and counted in its
``DROPS``, so software that takes a tap out for re-cabling reads that
counter afterwards.

Test
----

The block has two modes, set by ``scan_mode`` and ``scan_en`` together:
both 0 in functional mode and both 1 in shift mode, where only ``scan_clk``
is defined. In shift mode ``scan_clk`` reaches every flop through the clock
muxes of both levels, the reset synchronizers included, and the reset
synchronizers' outputs are held released. The reset synchronizers are not on
the chains.

=============  ===================  =====================================
Chain ports    Clock domain         Flops in each chain
=============  ===================  =====================================
8P to 8P+3     lanes 4P to 4P+3     1,038
8P+4 to 8P+7   ``clk_core`` in P    1,285 to 1,300
32 to 35       ``clk_core``, top    2,299 to 2,303 (chain 33 holds the
                                    four flops of ``PORT_ENABLE``)
36             ``reg_clk``          85
=============  ===================  =====================================

P is the partition, 0 to 3. The chain lengths are those of the scan shift
check on the final netlists of the release run ``release8``, and
``dmt_top.scan_chains`` in the hand-off lists each top chain's flops in
shift order. Each chain
starts behind three hold delay cells, and the scan shift check shifts a
pattern through all 37 chains and compares every bit. At the top the chains
are stitched again once the clock tree is built, so that flops on one leaf
of the tree follow each other.

Constraints
-----------

=======  =====================================  ====================================================
Mode     Files                                  Content
=======  =====================================  ====================================================
func     ``dmt_top.func.sdc``,                  all clocks but ``scan_clk``, lane, result and register
         ``dmt_port.func.sdc``                  port budgets, crossings bounded by
                                                ``set_max_delay -ignore_clock_latency`` with hold
                                                false paths, quiet scan pins
shift    ``dmt_top.shift.sdc``,                 ``scan_clk`` only, functional clocks and inputs held
         ``dmt_port.shift.sdc``                 by case analysis, tester delays of 2.0 ns, crossings
                                                bounded without hold checks
=======  =====================================  ====================================================

Every exception has its reason beside it in the file. The port budgets are
placed with ``at_mean_arrival``, which the files read from the sign-off
environment (``/opt/signoff/sdc.tcl``). It refers each budget to the
register clock pin closest to the clock's mean latency in the loaded
layout. A timer without that environment must replace each such budget by
the same delay on the clock, with the latency of *Clocks* above.

Speed grade 1100
----------------

Speed grade 1100 is delivered in the same form: the top ``dmt_top`` with
``PORT_ENABLE`` and its four partition instances, in the same outline, with
the same pins on the same layers and positions (the LEF abstracts of both
levels equal release 1.2's in size and in every pin's shapes). The chip takes
either grade's views. Only ``clk_core`` changes, to 909 ps, and the port
budgets in ns are those of release 1.2 (*Digest matching table: interface*,
*Speed grade 1100*). The figures below are the grade's, from its layouts of
the release run ``release11``.

=============  =========================  =========================
Clock pin      SS insertion and skew      FF insertion and skew
=============  =========================  =========================
``clk_core``   353.2 ps, 44.4 ps          228.1 ps, 34.2 ps
``rx_clk_N``   at most 202.3 ps, 12.2 ps  at most 127.9 ps, 7.6 ps
``reg_clk``    144.6 ps, 5.1 ps           88.8 ps, 5.2 ps
=============  =========================  =========================

The export block's registers must see ``clk_core`` at the latency of the
grade's clock report (*Clock report of dmt_top_1100*), within the 100 ps
skew limit, since the result stream's 450 ps and ``res_ready``'s 400 ps are
referred to it. The grade uses more SLVT cells (2.8% of the partition's
cells and 7.2% of the top's, against 2.4% and 1.6%), so its leakage and its
power are higher: 107.1 mW in the workload run at 0.909 ns and the typical
corner, with each partition at its own run's 6.96 mW (102.2 mW and 6.58 mW
in release 1.2). The static IR drop is 0.69% on VDD and 0.70% on VSS at the
top and 0.214% and 0.212% in the partition, within the shares of 2% and 1%.
The top's power and IR drop are estimates, as in release 1.2.

The grade's scan chains have the lengths of release 1.2's but for the top's
own chains: 2,300 or 2,301 flops in chains 32 to 35 and 85 in chain 36, from
the scan shift check on the grade's final netlists.

Revision B
----------

Revision B is delivered in the same form as release 1.2: the top ``dmt_top``
with ``PORT_ENABLE`` and its four partition instances, in the same outline,
with the same pins on the same layers and positions. The LEF abstracts of
both levels equal release 1.2's in size and in every pin, so the chip takes
revision B's views in place of release 1.2's with no other change. The
function, registers, clocks, modes and port budgets are release 1.2's, with
``clk_core`` at 1.0 ns and the RTL mends (see *Resets*). The revision draws less power, has a smaller cell
area and carries spare cells in the base layers of both levels, so that a
later fix can be made in metal alone.

``make handoff`` writes revision B's views beside the grade's: GDS, LEF,
Liberty at SS, TT and FF, netlist and SPEF of both levels, the top's scan
chains in shift order, the spare lists and the constraints of each mode. The
clock trees and scan chains are built again, so the latencies and chain
lengths are those of *Clock report of dmt_top_revb* and of revision B's scan
chain file, not those of *Clocks* and *Test* above. The export block's
registers must see ``clk_core`` at revision B's latency, within the 100 ps
skew limit.

Revision B's constraints need no sign-off environment. For each mode and
corner there is one file in which every port budget counts from the clock
arrival at its reference register in revision B's final layout, written as a
number (the early arrival on minimum delays, the late one on maximum
delays). These files hold for revision B's layout alone.

The spare list of each level gives the instance, type and location of each
spare cell and the clock domain of each spare flop. A spare flop in a lane
region of a partition is clocked by that lane's ``rx_clk``, and elsewhere by
``clk_core``. It is stitched on a scan chain of its domain with its data
input tied, and the chain lengths include it. The grade's hand-off now also
contains its top's scan chains.

Hand-off views
--------------

``make handoff`` copies the views below and fails when any of them is
missing. The top's GDS contains the partitions' layouts as the cell
``dmt_port``, placed four times. The kit has no layout for the SRAM, so
``fakeram7_256x256`` is an empty cell placed eight times over its LEF
abstract, and the chip's GDS merge must supply it. The kit has one set of
extraction rules, so each level has a single SPEF, which the project reads
at SS, TT and FF alike. The constraints are copied from the checkout.
``MANIFEST`` lists the commit of the checkout and a checksum of every file.

=============================  ==============================  ==============================  ==============================
View                           release 1.2 (``handoff/``)      grade 1100 (``grade_1100/``)    revision B (``revb/``)
=============================  ==============================  ==============================  ==============================
GDS (``LEVEL.gds``)            ECO'd top and partition         the grade's levels              revision B's levels
LEF abstract (``LEVEL.lef``)   ECO'd top and partition         equal in size and pins          equal in size and pins
Liberty SS, TT and FF          at 1.0 ns constraints           at 909 ps constraints           at 1.0 ns constraints
netlist (``LEVEL.v``), SPEF    ECO'd top and partition         the grade's levels              revision B's levels
top's scan chains              ``dmt_top.scan_chains``         ``dmt_top.scan_chains``         ``dmt_top.scan_chains``
SDC with the procedures        ``LEVEL.func.sdc``,             ``LEVEL.func.sdc``,             -
                               ``LEVEL.shift.sdc``             ``LEVEL.shift.sdc``
SDC with numbers               -                               ``LEVEL.MODE.CORNER.sdc``       ``LEVEL.MODE.CORNER.sdc``
spare cells                    -                               -                               ``LEVEL.spares.list``
=============================  ==============================  ==============================  ==============================

The views come from the release run ``release14``: ``make signoff`` and
``make handoff`` from a clean checkout of the release 1.7 commit (record in
*Release 1.7*), whose recorded figures equal those of ``release13`` (release
1.6), and in which release 1.2's three final DEFs equal those of
``release8`` (commit ``e0d2127``), apart from the DEF header. Every folder keeps release
1.2's file names (``dmt_top.gds``, ``dmt_port_SS.lib`` and so on), so the
chip's scripts take any of them. The top's views in the release folder are
those of the ECO'd top, whose name stays ``dmt_top``.

The SDCs with numbers carry, for each mode and corner, the clock arrival at
the register that the sign-off procedure ``at_mean_arrival`` picks, early on
minimum and late on maximum delays, so that any SDC timer reads them. The
project's own check times each level with them and with the sign-off SDCs and
finds every worst and every port's slack within 1 ps. At the top the plain
timer cannot tell partitions from registers, so a lane clock's reference is
the partition's lane clock pin (4.6 to 6.4 ps of arrival at SS), where the
sign-off environment, which reads the layout, finds no reference (0 ps); on
``dmt_top_1100`` of ``release9`` that moved the worst setup slack at SS by
0.17 ps.

The Liberty views and the timing of the top rest in part on the SRAM's
typical view, so their SRAM arcs are estimates.

Open items
----------

==========================================  ==============================================================
Item                                        Figure
==========================================  ==============================================================
surviving mutant at the top                 29 of 30 caught (bar 26) on the patched RTL; the CRC error
                                            counter's saturation acts only after 2^32 - 1 errors
                                            (``release8``)
placed cells                                144,333 against about 113,000 (``release8``)
constraints read the sign-off environment   ``at_mean_arrival`` (see *Constraints*)
clock gates in shift mode                   with ``scan_en`` held at 1 by case analysis, the kit's clock
                                            gate passes only a falling clock edge, so a timer that reads
                                            the kit's libraries as they are finds no rising clock at the
                                            flops behind the gates (31,368 of 46,661 in flat timing of
                                            ``top6`` at FF). The project's flat timing reads copies without
                                            that condition, and the clock report leaves ``scan_en`` free.
==========================================  ==============================================================
