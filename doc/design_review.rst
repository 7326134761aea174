Design review
=============

The plan was reviewed before design work against the requirements alone. Each
row gives a failing case that was worked through the plan, its severity, the
fix now in the specification, and the test or run that covers it. Bench runs
are named by their ``+test=`` argument, models by their file in the model
folder. Rows R10 to R14 come from a second reading of the plan, rows E1
and E2 from the review of functional ECO 1 (port enable, release 1.2), rows
G1 to G4 from the review of speed grade 1100 (``clk_core`` at 909 ps), and
rows B1 to B5 from the review of revision B (power and area recovery of the
1.0 GHz part, with spare cells), and rows M1 to M4 from faults found in the
released RTL and in CI after release 1.4, which the RTL mends answer.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lookup A inserts digest X into bank 1 row 17 and registers its image at
       edge 4. Lookup C on the same row issues two slots later, but its queue
       match was taken at edge 2 and it compared only with the operation one
       ahead, so it decided on the old row and overwrote X.
     - high
     - Every row match is made inside the decide cycle from registered
       addresses against the decide register and every queue entry, the
       youngest image wins, and an image stays visible until it is written.
     - pipeline model (distances one to four); bench run ``hazards``
   * - R2
     - With ``res_ready`` low for 1,000 cycles at line rate, about 417 delay
       records found the result FIFO full after their entries were freed.
     - high
     - Issue holds result-FIFO credits for every record its operation can
       produce, so back-pressure stops issue, then the grant, and fills the
       partitions' record FIFOs, which count drops.
     - bench run ``backpressure``
   * - R3
     - A four-image write queue held a place from issue to write (about 4.3
       cycles), capping issue near 0.8 per cycle.
     - high
     - Eight row images, one write per half per cycle to a bank with no read,
       credits counted from issue.
     - bench runs ``burst`` and ``workload``
   * - R4
     - A stash reserve for every undecided lookup let a lookup issue only with
       the stash empty, 0.75 per cycle with one entry held.
     - medium
     - No reserve. An insert that finds no free stash slot is refused and
       counted. Relocation takes priority from two held entries. The
       specification states the fill (50%) up to which the targets hold with
       no overflow.
     - bench runs ``workload`` (overflow count zero) and ``hazards`` (full
       stash)
   * - R5
     - With the ports idle and X in the stash, three consecutive relocation
       steps all took X and wrote it into two ways. A lookup that freed X
       while its step was in flight saw X written back.
     - medium
     - A step marks its slot as moving from issue to decide, the next step
       takes the oldest unmarked slot, and a step whose entry was freed writes
       nothing.
     - message and pipeline models; bench run ``hazards``
   * - R6
     - An aging step of two buckets could need two row writes and four loss
       records in one slot.
     - medium
     - One bucket per aging step (2,048 steps a sweep), holding two result
       credits.
     - bench run ``aging`` (a bucket whose two ways have expired)
   * - R7
     - Lane 6 was reset with its pointers at 11 (Gray 1110). The write pointer
       fell to 0 with three bits changing and the core re-read entries 3 to 7.
       With ``rx_clk_6`` stopped, a core reset left a stale pointer and the
       port never realigned.
     - medium
     - The lane reset is also synchronized into ``clk_core`` and resets the
       read side, the pointer synchronizer and alignment. The write side is
       released after the core side, the Gray bus is ignored until a
       reset-done flag crosses, and a watchdog marks a lane down after 26
       core cycles without a pointer step.
     - bench run ``resets``
   * - R8
     - The buffer storage, written on ``rx_clk_N`` and read on ``clk_core``,
       had no exception. Edges 2 ps apart would fail about 8,400 endpoints by
       their whole delay.
     - medium
     - The storage read is a listed crossing bounded at 1.0 ns with
       ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.
       An entry is written no later than the edge that advances its pointer.
     - sign-off checks ``crossings`` and ``constrained``; the Gray bus report
   * - R9
     - A row of eight macros with 10 um channels and a centre gap was about
       360 um wide. At 1.6:1 the top reached only 44% utilization.
     - medium
     - Facing pairs share one 14 um channel with no centre gap, so the row is
       about 322 um. The outline is sized from the first synthesis, and the
       aspect may move within 1.5 to 1.7.
     - floorplan check in CI
   * - R10
     - After back-pressure a partition's FIFO held records A, B and C with
       ``rec_ready`` high. The top captured A but granted another port. Its
       registered ``rec_ready`` reached the partition two cycles later, when B
       and C were already sent to a single record register, and were lost
       uncounted. Waiting for ready per record instead gave 0.2 records per
       cycle per port, 0.8 in total.
     - high
     - ``rec_ready`` is a credit-return pulse. Each port has two record places
       at the top, and a partition sends only while it holds a credit.
     - bench runs ``burst`` and ``backpressure``
   * - R11
     - The stash was full with E in slot 2. Step S marked slot 2. A lookup
       freed E, and a later insert evicted V into slot 2, the only free one.
       S then decided on V's slot with E's alternate row and either wrote V
       into a bucket that neither of V's hashes selects or restored E.
     - medium
     - A moving slot is not allocated to an evicted entry until its step has
       decided, even when its entry was freed. The step tests the slot's
       valid bit and writes nothing when it is clear.
     - pipeline model; bench run ``hazards``
   * - R12
     - A tap reported digest D twice. The plan had no rule for a repeat from
       the same tap, so D could be held twice, and a later sighting from
       another tap hit two ways in one decide cycle.
     - medium
     - A same-tap repeat leaves the held entry unchanged and is counted in
       ``REPEATS``. A digest is never held twice, so at most one compare hits.
     - message model; bench run ``repeat``
   * - R13
     - The aging scanner had no defined current time. Comparing with the
       newest record timestamp stops aging when the links go quiet, and one
       timestamp far ahead expires the whole table.
     - medium
     - Age is counted by a free-running 7-bit epoch counter on ``clk_core``,
       stored at insertion. With a window of at most 120 epochs and a sweep of
       at most one epoch the stored epoch cannot wrap.
     - bench run ``aging`` (quiet links)
   * - R14
     - The record boundary in the word stream was undefined. A framer that
       counted words from alignment stayed one word out of phase after a bad
       sync header, and the port delivered nothing until reset.
     - medium
     - The framer hunts for a good CRC at every word and needs two good
       records three words apart to enter sync. Four bad records in a row
       return it to hunt.
     - bench run ``lanes`` (lost word)
   * - R15
     - With the cells of the first synthesis, 58% in the partitions and 52% at
       the top, a core as wide as the 322 um SRAM row gave an aspect of 1.34
       to 1.41, outside the allowed 1.5 to 1.7.
     - medium
     - The core takes the width of the partition row (four partitions and
       three channels of 4.32 um), and the SRAM row's spare width is a centre
       gap that brings the result pins down to the band. Facing pairs keep
       their shared 14 um channels.
     - floorplan check in CI; run record *First placement of both levels*
   * - E1
     - ``PORT_ENABLE`` = 0xB with port 2's places full. With only the grant's
       candidate gated, ``lookup_valid`` (the OR of every place's valid) stays
       1 in the cycles in which no enabled port has a record, so a lookup of
       digest 0 from tap 0 issues with an empty grant, ``LOOKUPS`` and
       ``REPEATS`` count it, the round-robin mask is loaded with 0000, and the
       phantom lookups take the slots that aging and relocation need. Gating
       the valid flop for all its loads instead makes the place drop or
       overwrite its waiting record and lose its credit.
     - high
     - The enable gates the head valid as the grant sees it: the round-robin
       mask, the candidates, ``lookup_valid`` and everything behind the grant.
       The place's own next-state logic and clock gate keep the ungated valid.
     - bench run ``port_enable`` (one port disabled at line rate, all ports
       disabled with records waiting, the enable edge to the cycle);
       equivalence of the ECO'd netlist with the patched RTL in the ECO's
       sign-off run
   * - E2
     - The new flops clocked from the register file's leaf buffer: the places
       of ``u_port3`` lie far east of it, and a branch of that length adds
       about 105 ps of latency and 250 ps of slew (estimates from the kit's M5
       wire values), against the 100 ps skew limit and the clock slew limit,
       and slows the leaf's own sinks.
     - medium
     - Each new flop stands beside its port's places and takes the clock of
       the leaf net that clocks the place's valid flop. The long wires are the
       write strobe, write data and read-back, which have a full cycle.
     - the ECO's sign-off clocks check and the clock report on the ECO'd top;
       slack of the valid-to-issue paths before and after the edit (run record
       *Functional ECO 1*)
   * - G1
     - The power check runs the workload with ``clk_core`` at the SDC's
       period, within 1%. Left at the bench's 1.0 ns, the grade fails that
       check and would be judged on 1.0 GHz activity. Run at 0.909 ns, the
       four ports at line rate give 0.8324 x 0.909 = 0.757 records per cycle,
       the workload's own bound of 0.83 per cycle fails the run, and power and
       IR fail at both grade levels.
     - high
     - The line-rate requirement is restated as 0.83 records per ns. The
       grade's own bench patch changes only the workload's bound to match.
       The sign-off bench keeps 1.0 ns, where the per-cycle goals apply, and
       each grade configuration names the workload at 0.909 ns as its power
       run.
     - power and IR checks of ``dmt_port_1100`` and ``dmt_top_1100`` at
       0.909 ns; make target ``bench-1100`` (all twelve runs at 0.909 ns)
   * - G2
     - Both released tops take the partition's LEF, Liberty and GDS from
       release 1.2's partition build and its sign-off report for the levels
       check. A grade top set up like ``dmt_top_eco1`` would time the
       partition by its 1.0 ns Liberty, count its power from the 1.0 ns run
       and pass the levels check, since the RTL is the same and the LEF
       equal. The partition's internal paths (+61 ps at 1.0 ns, -30.0 ps at
       909 ps in run ``first909``) would never be seen. The own checks
       default to the same partition and to the 1.0 ns constraints.
     - high
     - The grade's top takes ``dmt_port_1100``'s views and sign-off report,
       and the grade's own checks read its partition netlist and parasitics
       and the grade's constraints of both levels.
     - levels check of ``dmt_top_1100`` against ``dmt_port_1100``'s run;
       flat timing of the grade
   * - G3
     - The partition's worst path at 1.0 ns is a quiet scan input in
       ``func`` (500 ps outside) through three hold delay cells of about
       112 ps each, at +59.8 ps. At 909 ps it is about -31 ps (-26.7 ps in
       run ``first909``). Shift-mode hold at the fast corner needs all three
       cells, and SLVT, placement and boundary buffering do not reach the
       path. The top gives its own scan pins 100 ps and spends up to 255 ps
       to a partition's scan input and 267 ps from its scan output.
     - medium
     - The partition's scan budget in ``func`` is derived from the top's
       path, 100 ps plus 300 ps, so 400 ps outside instead of 500 ps
       (specification, *Speed grade 1100*).
     - slack check of ``dmt_port_1100``; flat timing of the grade in
       ``func``
   * - G4
     - Releases 1.0 to 1.2 ran the sign-off build with ``--record``, under
       which the record check writes ``runs/signoff.csv`` and compares
       nothing. A release run made that way for the grade would record again
       any drift that the grade's edits to shared flow scripts cause in
       release 1.2's figures.
     - low
     - In the release run the three release 1.2 configurations run without
       ``--record``, so their figures are compared with the recorded ones,
       and only ``dmt_port_1100`` and ``dmt_top_1100`` are recorded.
     - record check of ``dmt_port``, ``dmt_top`` and ``dmt_top_eco1`` in the
       release run, made without ``--record`` for them
   * - B1
     - Release 1.2's ECO'd top draws 102.2 mW, of which the eight SRAMs take
       about 63.4 mW (23.4 mW from their Liberty and 5 mW a macro from the
       limits) and the four partitions 26.3 mW, leaving 12.45 mW to the top's
       own cells. A target of 97.0 mW, presented as a 5% cut, with each
       partition at 6.05 mW left those cells about 9.4 mW, a cut of 25% that
       no planned lever reaches, so the goal would have failed the release.
     - high
     - The top's target is composed from its parts: the SRAMs as measured,
       the partitions at their own target and the top's own cells at most
       11.2 mW (-10%), which gives 98.8 mW.
     - power goal of ``dmt_top_revb``; run record *Revision B: breakdown of
       release 1.2* (the top's own cells by group, before and after)
   * - B2
     - Every level's synthesis bars ``ICG*`` in its list of cells not to
       use, and synthesis infers a clock gate only from a cell that the list
       leaves free, so revision B's first synthesis would have inferred none
       and said nothing. Taking ``ICG*`` off that list for all levels would
       change the netlists and DEFs of release 1.2 and the grade. The
       equivalence job had no hints from synthesis, which inferred gates need
       to be proved.
     - medium
     - Revision B's synthesis has its own list of cells not to use, which
       frees ``ICGx1_ASAP7_75t_R`` alone, and its equivalence job reads the
       hints of that synthesis. The count of inferred gates is read from the
       synthesis report before layout. Synthesis also keeps an enable as a
       multiplexer where the register's clock passes logic, and every clock
       passes its scan clock mux, so revision B's synthesis reads the clocks
       defined again at the muxes' outputs (first synthesis: no gate without
       that file, 271 in the partition with it).
     - inferred-gate count of revision B's synthesis in the breakdown record;
       equivalence of revision B's netlists (make targets
       ``equiv-port-revb`` and ``equiv-top-revb``); DEF digest comparison of
       release 1.2 and the grade (make target ``check-def-digests``)
   * - B3
     - A partition's four lane chains hold 4,152 of its 9,323 scan flops
       (1,038 each), all on lane clocks. Spare flops on the nearest
       ``clk_core`` leaf would leave a later metal-only fix in a lane without
       a spare flop on its clock. Moving a spare's clock pin in metal would
       then put a lane flop on a core-clock chain and an unbalanced sink on a
       lane tree held to 80 ps of skew.
     - medium
     - Each spare flop takes the clock of the flops around it (its lane's
       ``rx_clk`` in a lane region, ``clk_core`` elsewhere) as a sink of that
       tree, and is stitched on a chain of that domain. The lane trees are
       checked again against 350 ps and 80 ps.
     - spare-cell check (clock domain of each spare flop); scan chain check;
       revision B's clock report
   * - B4
     - In release 1.2 flat setup at SS was +44.1 ps, while the ECO'd top
       alone read +58.2 ps and the partition +66.7 ps. Recovery that brings
       each level down to its 20 ps goal would leave flat timing near +6 ps,
       with no room for a metal-only change across the boundary.
     - medium
     - Flat setup at SS is held to at least 20 ps as well, by the project's
       flat timing check.
     - revision B's flat timing in ``func`` at SS (fails below 20 ps)
   * - B5
     - Release 1.4's run must find release 1.2's rebuilt final DEFs equal to
       those of ``release8``, but no digest of them was committed. A clean
       checkout on another machine had nothing to compare with, and a check
       that cannot run fails.
     - low
     - The digests of the final DEFs of release 1.2 (three) and the grade
       (two), without their headers, are generated from ``release8`` and
       ``release9`` and committed with the run records. The release run
       compares the rebuilt DEFs with them.
     - digest comparison in the release 1.4 run (make target
       ``check-def-digests``), seen to fail on a changed DEF (make target
       ``check-def-digests-fails``)
   * - M1
     - Four ports at line rate, ``EPOCH_CYCLES`` 4,096, ``WINDOW`` 0, each
       digest seen twice from one port. The late sweep issued only in a slot
       in which its step held two result credits, and a lookup took each
       credit as it came back, so lookups kept about a quarter of the slots
       in the late part of the epoch and the sweep left 450 to 620 buckets
       behind.
     - medium
     - Lookups and relocation steps wait while the sweep is late, and a slot
       in which the step lacks a credit stays empty.
     - bench run ``aging`` (its late-sweep phase) and ``aging_late``; the
       pairs load of ``aging-load``
   * - M2
     - An aligned port, a block between marker rows replaced by a marker
       block. The aligned state took the marker pattern wherever it stood,
       read a partial marker row and dropped alignment, losing about ten
       records.
     - medium
     - Once aligned, a marker counts only at the expected place, and any
       other is an ordinary control block.
     - bench run ``lanes`` (its stray-marker phase) and ``stray_marker``
   * - M3
     - ``reg_clk`` stops after the request flag rises, and ``reg_rst_n``
       pulses. The flag keeps its value without a clock, and the core side
       left reset on its own clock and performed the access again. The same
       held for a done flag kept through a core reset without ``clk_core``,
       and for a request flag at power-up.
     - high
     - The core side of the handshake is released only after the register
       side, and the register side takes done only while the core side is
       out of reset, each through a reset synchronizer.
     - bench run ``resets`` (its register-port phase) and ``reg_resets``
   * - M4
     - A placed partition whose scan swap left a flop's data input on its
       scan input would have passed CI, which proved only the synthesized
       netlist.
     - medium
     - CI proves the placed partition, the last netlist of its flow, against
       the RTL.
     - CI step ``equiv-port-placed``; make target
       ``equiv-port-placed-fails``
