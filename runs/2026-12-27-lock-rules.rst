Bench: lock rules
=================

Four mutants survived every sign-off of the partition, from its first to
release 1.6: the lane clock mux's scan input (14), the framer's fill
reset value (95), a bit of the valid-header count's restart value (96) and
the marker lock's head-marker condition in hunt (106). A bench run of the
lock rules now catches the last three in both partition configurations that
read the mended copy, ``dmt_port_revb`` and ``dmt_port_1100``.

The run
-------

``lock_rules`` is added to the mended copy by a third patch,
``eco/lock_rules.patch``, to the bench alone, applied after the ECO's and
the mends' patches (``make mended-tree``, ``make g1100-tree``). It is the
twelfth run of the two partitions' sign-off bench (the command allows
twelve) and is in the mended copy's run list, which CI runs. The tops' run
lists and release 1.2's bench are unchanged. The run has three phases, each
from the specification:

- Marker lock (*Alignment, deskew and reorder*: two markers of the same lane
  number give marker lock, four missing ones lose it). With markers 32
  blocks apart, every lane's next sixteen markers are six missing, two good
  and eight missing. Polled through ``PORT_STATUS`` for sixteen marker
  periods, every lane must be seen out of marker lock and then in it again:
  the second good marker gives lock, and the three missing markers after it
  keep it for about four periods.
- Block lock (*Gearbox and block lock*: 64 consecutive valid headers give
  lock). The link model gives every lane one invalid header in every 64
  blocks, and all lanes are reset. For 8 us no lane may show block lock,
  since 63 valid headers in a row are one short of it.
- Framer restart (*Record delineation*). Port 0 delivers a last record and
  its link goes idle; a reset of its lane 0 restarts the framer, whose word
  registers keep that record. After realignment the first record's digest is
  chosen so that the two words kept from before the reset and that digest
  form a good record. The port must deliver the three records after it and
  count one CRC error (the first good record of the hunt). The specification
  now says that the hunt checks from the third word after a reset.

The run takes 2.8 to 3.5 s in Verilator on the mended RTL. ``make
bench-mended`` at ``1b70450`` passed all 18 runs in 58.5 s. With twelve runs
the partition's sign-off bench took 44 to 46 s in all (the command notes
over 40 s, as before).

Seen to fail
------------

Each mutant was first put by hand into a copy of the mended RTL in every
lane and port, and the run failed on each:

- 96 (the count restarting at 16): "lanes 1111111111111111 took block lock
  with an invalid header in every 64 blocks";
- 106 (the lane number taken off a non-marker block in hunt): "lanes
  1110111011101110 did not regain marker lock at the second of two good
  markers" (lane 0 carries transmit lane 0, the number that a non-marker
  block gives, so it is not affected);
- 95 (fill reset to 2): "after a lane reset port 0 delivered 2 of the last
  three records and counted 2 CRC errors (3 and 1 expected)", and the table's
  counters missed one insert.

Sign-off's mutants
------------------

``signoff run CONFIG --only lock,design,bench,coverage,mutants -j 7`` on
each partition configuration, each with its own ``--out``:

=====================  ========  ==========  ==========  =============  =================
Run                    Commit    Config      All         Control        Survivors
=====================  ========  ==========  ==========  =============  =================
``mutants-before``     7f9c2d1   revb        29 of 30    17 of 20       14, 95, 96, 106
``locks1``             1b70450   revb        29 of 30    19 of 20       14, 95
``locks1``             1b70450   1100        29 of 30    19 of 20       14, 95
``locks2``             8749478   revb        29 of 30    20 of 20       14
``locks2``             8749478   1100        29 of 30    20 of 20       14
=====================  ========  ==========  ==========  =============  =================

The draw is the same in every run: in each, one mutant of the 30 is proved
equivalent and replaced, and one control mutant (93) is set aside by the
command's rule and redrawn. ``locks1`` had the first two phases; ``locks2`` all three.
Mutants 95, 96 and 106 are caught by ``test=lock_rules`` in ``locks2``.

What is left
------------

Mutant 14 inverts the scan clock into a lane's clock mux, which acts only
in scan mode. The RTL has no scan chains, and in scan mode every flop of
the partition runs on ``scan_clk``, so the inverted lane runs half a cycle
off the others on the same data; no run of the bench looks at scan mode,
and no test was written for it. It stays a survivor within the bars (29 of
30 against 26). Release 1.2's partition reads the ECO's copy, whose bench
is unchanged, so its survivors stay 14, 95, 96 and 106, and the top's stays
18 (the CRC error counter's saturation).
