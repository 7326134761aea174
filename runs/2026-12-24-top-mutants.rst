Mutants at the top
==================

The release run ``release2`` caught 25 of the top's 30 drawn mutants, one
short of the bar of 26, and 20 of 20 in control logic. The survivors were
4 and 28 in the elastic buffer, 11 in the stash's age order, 18 in the
error counter's saturation and 24 in a lane's reset synchronizer. The RTL
is unchanged (commit ``5e5a83d``), so the draw is the same in every later
run. Each survivor was first run against the sign-off command's mutated
netlist of ``release2`` with the bench of the day, to see what it changes
at the ports, and then given a check that tests the specification's
statement of that behaviour to the cycle. Where the specification left the
behaviour unstated, it now states it.

Stash age order (11)
--------------------

The mutant inverts bit 1 of slot 1's age vector after its update mux, which
also carries the hold value, so slot 1 counts itself older than itself in
every second cycle. While that bit is set no waiting entry can be the
oldest, and a relocation step that the issue order gives to slot 1 goes a
cycle late. The order of steps is kept, so the existing chain checks,
which compare digests and counts, passed; only the time of a chain-limit
loss moved (1 ns and 2 ns later for chains 1 and 2 of the three-chain
check).

The hazards run now fills two bucket pairs, sets ``CHAIN_LIMIT`` to 1, and
holds ``res_ready`` low while nine delay records fill the result FIFO and
the output register, so that issue stops with two evictors waiting in port
0's record places. When ``res_ready`` rises, the first evictor issues at
the edge after the first credit returns and the second one a cycle later.
Each entry's relocation step issues at the edge after its decide, while
the other entry is still moving, and its loss leaves 3 and 4 cycles after
the last delay record, with the digests that the bench's chain model
predicts. The specification now gives the result FIFO's eight places and
the next-edge pickup of an entry loaded at decide (*Table pipeline*).

Elastic buffer full point (4, 28)
---------------------------------

Mutant 4 inverts bit 1 of the read pointer's Gray code as it crosses to the
write side, which moves the full point by 1 or 3 blocks; mutant 28 forces
bit 1 of the seen read pointer to 1 in the full comparison, which moves it
by 2 blocks where that bit is 0. Both act only at a full buffer, which
skew alone never reaches (9 blocks at most).

The lane_margins run now slows lane 0 of every port to half its rate. Its
write pointer still moves within the watchdog's 26 cycles, so the port
stays aligned and reads rows at lane 0's pace, while the other three
buffers fill and then drop writes at many read pointer positions. Lane 0
then stops, the other lanes stop once the last row read has crossed to
their write side, and ``LANE_ERRORS`` is read on each port while all lanes
are stopped. The bench counts the writes that found a full buffer from its
own bit stream: a lane that is not read holds ``EB_DEPTH`` + 1 blocks (the
head register and 12 entries), so each block written beyond that is
dropped. The specification now states the head register, the write and
pointer-crossing timing, and the overflow from a slow lane (*Elastic
buffer*, *Lane watchdog*).

Lane reset entry (24)
---------------------

The mutant leaves the second stage of lane 3's core-side reset
synchronizer of port 1 without its asynchronous reset, so the lane's
read side and the port's alignment, descrambler and framer, which use the
synchronized reset synchronously, are cleared one core edge late. In that
edge the framer can complete one more record, which the record FIFO (not
cleared by a lane reset) takes and delivers.

The resets run now measures, on port 1 with idle links, the time from a
record's last word on the lanes to its delay record, picks a later record
whose delay record falls on a known edge, and asserts the reset of lane 3
of port 1 half a cycle before the edge at which the framer completes it.
It then checks that no delay record of port 1 comes more than 8.5 cycles
after the first core edge of the reset, and that every record completed
before it was delivered. The specification now states when a lane reset
takes effect and the record FIFO's timing to the output register
(*Resets*, *Record FIFO*).

Counter saturation (18)
-----------------------

The mutant removes the saturation of the CRC error counter of port 3,
which acts only after 2^32 - 1 errors. Software can only clear a counter,
and the bench may not reach inside the design to preset one, so no bench
run reaches it; 2^32 records at line rate would take about 21 s of
simulated time per port. It is the one survivor, within the bar, and is
listed with that argument among the open items.

Results
-------

The sign-off command's function checks of the top in CI, on a clean clone of
commit ``1cc2670`` (run ``ci5``), give::

  PASS  bench        32 of 32 items passed, 209 s
          note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
  FAIL  mutants      2 of 3 items passed, 915 s
          fail pending/*: nothing fails under the pending row dmt_top:mutants: remove the row
          note: survivor 18 (all): rtl/dmt_counter.v:22: u_port3.u_regs.u_crc_errors.sum[32] stuck at 0 ...

The failure is the open-item row that listed the survivors, which commit
``75ca533`` removes. The mutants' own runs fail on these lines::

  4   lane_margins  3642.473 ns: error: port 2 counted 44 lane errors for 39 writes into full buffers
  11  hazards       11661.824 ns: error: paired chains: losses left 3 and 5 cycles after the last delay record, expected 3 and 4
  24  resets        6967.640 ns: error: a delay record of port 1 was seen at 6957.640 ns, 9.5 cycles after the lane reset took effect (8.5 at most)
  28  lane_margins  3642.473 ns: error: port 1 counted 39 lane errors for 36 writes into full buffers

The release run ``release5`` (commit ``75ca533``) then passes the mutants
check (*Release 1.1*)::

  PASS  mutants      2 of 2 items passed, 4006 s
          note: survivor 18 (all): rtl/dmt_counter.v:22: u_port3.u_regs.u_crc_errors.sum[32] stuck at 0 ...

=======================  ==================  ==================  ==================
Figure                   ``release2``        ``ci5``             ``release5``
=======================  ==================  ==================  ==================
drawn mutants caught     25 of 30            29 of 30            29 of 30
control logic caught     20 of 20            20 of 20            20 of 20
survivors                4, 11, 18, 24, 28   18                  18
bench runs, wall time    40 s                55 s                41 s
=======================  ==================  ==================  ==================

The new checks add 610 ns of simulated time to hazards (the run as a
whole got shorter, since the random sections after it draw other numbers),
660 ns to lane_margins and 860 ns to resets, about 0.15 s each at these
runs' speed. The bench's wall time in ``release5`` is 41 s, just over the
sign-off command's 40 s note, which is advice and not a check. ``ci5`` ran
on five cores beside a layout run.

Limits of the new checks
------------------------

The overflow check confirms that every port aligns again after the lanes
restart, in the next step of lane_margins, but does not send records until
the run's lane-reset step, so records right after an overflow are not
checked. Its expected count and the reset check's 8.5-cycle bound rest on
the write, crossing and record FIFO timing that the specification now
states; a design that met the earlier text with other timing would fail
them. The reset check aims at one record of one lane of port 1, and the
relocation check at one pair of slots (0 and 1).
