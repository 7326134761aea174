# Digest matching table

The digest matching table is the cross-tap matching block of a latency-monitoring
appliance ASIC. It takes digest records from four 40GBASE-R tap links, each on four
lanes with their own recovered clocks, and matches sightings of the same packet at
different taps. A port partition (`dmt_port`, placed four times) locks, deskews,
descrambles and frames each link into CRC-checked 192-bit records. The top
(`dmt_top`) hashes every record into a two-choice cuckoo table of 4,096 entries in
eight 256x256 SRAMs, emits a 128-bit delay record when a second tap sees a held
digest, and reports entries that outlive the aging window as loss. It is built in
ASAP7 in two speed grades: the 1.0 GHz part, whose revision B (release 1.6) follows
release 1.2, and speed grade 1100 with the core clock at 1.1 GHz (909 ps).

Release 1.2 adds one register, `PORT_ENABLE`, which takes a port out of matching
without resetting its lanes or the table. It was made as a functional ECO on release
1.1's routed top (`eco/`, `flow/dmt_top_eco1/`), and the partition is unchanged.
Revision B (`revb/`, configurations `dmt_port_revb` and `dmt_top_revb`) is the next
base-layer revision of the 1.0 GHz part: release 1.2's function, outlines and pins,
with clock gates inferred in synthesis, spare cell groups in the base layers of both
levels, and layout settings for less power and area. Chip integration takes its
views in place of release 1.2's. Speed grade 1100 (`grade/`, configurations
`dmt_port_1100` and `dmt_top_1100`) has the same function in the same outlines and
with the same pins, synthesized and laid out against 909 ps. Both are built at both
levels from a copy of the frozen RTL with the ECO's patch and a second patch of RTL
mends (`eco/mends.patch`): a late aging sweep keeps every slot until it has caught
up, a marker away from its expected place no longer drops alignment, and the
register handshake holds across a reset of either side whose clock is stopped.
Release 1.2 keeps those three faults (specification, *RTL mends*).

![Routed top of revision B: four partitions along the south edge, eight SRAMs in facing pairs along the north edge, table logic and spare groups between](doc/images/dmt_top_revb_final.png)

The picture is revision B's routed top from the release run `release13`; its
partition is `doc/images/dmt_port_revb_final.png` (same run), release 1.2's top
`doc/images/dmt_top_final.png` and the grade's layouts
`doc/images/dmt_top_1100_final.png` and `doc/images/dmt_port_1100_final.png`
(`release11`). The
specification is `doc/plan.rst` (the grade in its section *Speed grade 1100*,
revision B in *Revision B*, the mends in *RTL mends*), the ports and registers are
in `doc/interface.rst`, the review of the plan is in `doc/design_review.rst`, and
chip integration is described in `doc/integration.rst`, with the generated clock
reports and Gray bus lists of each part (`doc/clock_report.rst`,
`doc/gray_buses.rst` and their `_1100` and `_revb` companions).

**Release 1.7 is commit `8749478`.** It is release 1.6 with the bench run
`lock_rules` in both partitions' sign-off bench (record *Bench: lock rules*) and
two sentences of the specification; no RTL, constraint or layout script changed.
`make signoff` ran on a clean checkout of it with an empty `build/` on a new machine
(run `release14`, record *Release 1.7*, 7,613 s) and gave the same results as
release 1.6, to the last digit of every recorded figure.

Release 1.6 is commit `d45ffb4`. `make signoff` ran on a clean checkout of it
with an empty `build/` (run `release13`, record *Release 1.6* in `runs/`, 6,495 s)
and recorded revision B's figures, whose layouts the area recovery changes (record
*Revision B: area recovery*). It gave SIGNOFF PASS for revision B's partition
`dmt_port_revb` (27 checks passed) and for the grade's `dmt_port_1100` (28) and
`dmt_top_1100` (30), whose figures equal those recorded by `release11`, and SIGNOFF
OPEN for revision B's top `dmt_top_revb` (28 passed): every check passes but its
cell-area goal, which stands in `signoff/pending`. It rebuilt release 1.2's three
final DEFs and found them equal to the digests of `release8` (`runs/def_digests.txt`),
and every own check of revision B and the grade passed. The first try at release
1.6, `release12` (commit `6ab2452`), failed revision B's top on hold by 0.355 ps at
one SRAM write-data pin at FF, which commit `d3d35b7` mended. Release 1.2 stays as
released in `release8` (commit `e0d2127`), signed off again by `make signoff-1.2`;
release 1.3 (commit `9550031`, run `release9`), release 1.4 (commit `43106ac`, run
`release10`) and release 1.5 (commit `27f8c88`, run `release11`, with the RTL
mends) came before. The RTL is frozen at commit `5e5a83d`. Revision B's figures
below come from `release13` and the grade's from `release11`, which `release13`
and `release14` repeated, unless another run is named; later commits add the records, the recorded
figures and the documents. No ECO or metal-change script became unneeded:
functional ECO 1's scripts still rebuild release 1.2 in every release run, and
revision B and the grade are laid out anew.

## Targets and results

| Target | Limit | Release 1.2 | Revision B | Grade 1100 | Run |
|---|---|---|---|---|---|
| `clk_core` period | 1.0 ns locked; the grade's own goal 0.909 ns | 1.0 ns | 1.0 ns | 0.909 ns (`period_ns` and `period_clk_core_ns`) | sign-off goals |
| Sustained records per core cycle, four ports at line rate, bench at 1.0 ns | at least 0.83 | 0.8324 | 0.8324 | 0.8324 | bench `workload` in the sign-off runs |
| Line rate per ns, bench at 0.909 ns | at least 0.83 records per ns | - | - | 0.8324 per ns (0.7567 per cycle) | `make bench-1100` |
| Burst records per core cycle | at least 1.0 | 1.0000 | 1.0000 | 1.0000 (also at 0.909 ns) | bench `burst` |
| Lookup latency, input register to output register | at most 7 cycles | 6 | 6 | 6 (also at 0.909 ns) | bench `latency` |
| Partition timing, both modes, SS, TT and FF, extracted | no negative slack; revision B's goal +20 ps setup | +66.7 ps setup, +4.4 ps hold | +45.0 ps setup, +4.6 ps hold | +52.7 ps setup, +5.5 ps hold | partition sign-off runs |
| Top timing, both modes, SS, TT and FF, extracted | no negative slack; revision B's goal +20 ps setup | ECO'd top +58.2 ps setup, +18.2 ps hold | +62.6 ps setup, +5.1 ps hold | +59.9 ps setup, +13.9 ps hold | top sign-off runs |
| Flat timing across the hierarchy, func, SS and FF | no negative slack; revision B at least +20 ps setup at SS | ECO'd top +44.1 ps setup SS, +5.2 ps hold FF | +39.0 ps setup SS (margin 20 ps), +5.2 ps hold FF | +46.6 ps setup SS, +5.5 ps hold FF | `make checks-eco1`, `checks-revb`, `checks-1100` |
| Flat timing across the hierarchy, shift, SS and FF | no negative slack | +608.5 ps setup; hold +32.6 ps SS, +5.2 ps FF | +606.2 ps setup; hold +29.0 ps SS, +5.2 ps FF | +605.4 ps setup; hold +33.8 ps SS, +5.5 ps FF | same |
| clk_core insertion, pin to any flop or SRAM pin | at most 595 ps | 356.4 ps SS, 227.2 ps FF | 397.5 ps SS, 260.8 ps FF | 353.2 ps SS, 228.1 ps FF | own clock check, *Clock report* |
| clk_core skew across the hierarchy | at most 100 ps | 56.1 ps SS, 36.2 ps FF | 40.3 ps SS, 31.1 ps FF | 44.4 ps SS, 34.2 ps FF | same |
| Each rx_clk insertion and skew | at most 350 ps and 80 ps | at most 195.1 ps and 17.0 ps (SS) | at most 198.5 ps and 26.3 ps (SS) | at most 202.3 ps and 12.2 ps (SS) | same |
| Gray pointer buses (32): source to synchronizer, bit skew | at most 800 ps and 300 ps | worst 157.9 ps and 86.5 ps (SS) | worst 159.1 ps and 86.3 ps (SS) | worst 160.8 ps and 73.0 ps (SS) | `make check-gray`, *Gray pointer buses* |
| Buffer storage into the core side | at most 1.0 ns | worst 580.3 ps (SS) | worst 631.3 ps (SS) | worst 513.6 ps (SS) | same |
| SLVT share of cells | at most 25% | 2.4% partition, 1.6% ECO'd top | 4.8% partition, 2.3% top | 2.8% partition, 7.2% top | own SLVT check |
| Static IR drop | 1% partition, 2% top | partition 0.199%; ECO'd top 0.70% VDD, 0.95% VSS (estimates) | partition 0.265% VDD, 0.291% VSS; top 0.54% VDD, 0.54% VSS (estimates) | partition 0.214% VDD, 0.212% VSS; top 0.69% VDD, 0.70% VSS (estimates) | sign-off runs |
| Partition power, workload at TT | revision B at most 6.05 mW | 6.58 mW: clock 1.69, flops 3.51, logic 1.39 | 5.04 mW: clock 1.72, flops 2.31, logic 1.01 | 6.96 mW at 0.909 ns: clock 1.83, flops 3.76, logic 1.37 | sign-off runs, `make breakdown` |
| Top power, workload at TT | revision B at most 98.8 mW, own cells at most 11.2 | 102.2 mW: own cells 12.45 (clock 2.92, flops 5.26, logic 4.27), SRAMs 23.4 Liberty + 40.0 added, partitions 26.3 | 96.3 mW: own cells 12.71 (clock 3.03, flops 5.25, logic 4.44), SRAMs 23.5 Liberty + 40.0 added, partitions 20.1 (4 x 5.04) | 107.1 mW at 0.909 ns: own cells 13.69 (clock 3.27, flops 5.70, logic 4.73), SRAMs 25.5 + 40.0, partitions 27.8 (4 x 6.96) | same |
| Cell area | revision B at most 5,100 and 6,400 um2 | 5,307.4 and 6,663.0 um2 | 5,059.4 um2 (met) and 6,675.1 um2 (missed, `signoff/pending`) | 5,304.3 and 6,708.4 um2 (no target) | sign-off figures |
| Die area, fixed at RTL freeze | at most 7,745.0 and 87,004.2 um2 | 7,744.9 and 87,004.1 um2 | 7,744.9 and 87,004.1 um2 | 7,744.9 and 87,004.1 um2 | sign-off goals |
| Abstracts | equal to release 1.2's in size and pins | - | same size, 432 and 840 pins with the same shapes as release 1.2's | same size, 432 and 840 pins with the same shapes | `make check-lef-revb`, `check-lef-1100` |
| Spare cells | groups on a grid of at most 20 um, clock of the flops around them | - | 25 groups (35.4 um2) in the partition, 96 (135.8 um2) at the top; every point of the rows within 11.0 and 12.6 um of one; spare flops on clk_core (13 and 96) and the lane clocks (12) | - | `make check-spares-revb` |
| Hand-off SDCs with numbers, timed alone | worst and every port's slack within 1 ps of the project's level timing | - | equal at both levels, both modes, SS, TT and FF (difference 0.00 ps) | equal at both levels, both modes, SS, TT and FF (difference 0.00 ps) | `make check-handoff-sdc-revb`, `-1100` |
| Cells, 4 partitions and the top | about 113,000 placed; plan from synthesis 126,516 | placed 4 x 26,421 + 38,649 = 144,333 | placed 4 x 24,016 + 39,116 = 135,180 | placed 4 x 26,301 + 39,942 = 145,146 | own SLVT check |
| Scan: every flop on a chain, each chain shifts | all 37 chains | 9,287 top and 9,323 partition flops on chains | 9,383 top and 9,348 partition flops on chains, spare flops included | 9,287 top flops and every partition flop | own scan check |
| No unknown control output after reset | none | none in 2,000 cycles, RTL and final netlists | none in 2,000 cycles, RTL and final netlists | same | own reset check |

Release 1.2's figures are those of `release8`, repeated by `release9`. Revision B's
come from `release13` and the grade's from `release11`; each run recorded them in
`runs/signoff.csv`, and `release13` compared the grade's and found them equal. Power is each sign-off run's on the workload at TT, in the
parts of `make breakdown` (records *Revision B: breakdown of release 1.2* and *Release 1.6*): the clock
network, flops and logic of the level's own cells, and at a top the SRAMs, each at
its Liberty power plus the 5 mW per macro that the limits add (so the SRAM share is
an overestimate), and the partitions, each at its own run's power. The outline,
fixed at RTL freeze: partition 86.4 x 89.64 um, top die 362.88 x 239.76 um (87,004
um2); the arithmetic is in the Floorplan section of the specification.

## Status

Closed:
- Specification, interface, review table (R1 to R15, E1 and E2 for the ECO, G1 to G4
  for the grade, B1 to B5 for revision B, M1 to M4 for the RTL mends and CI's
  equivalence), Murphi models of the table's operations and pipeline, and a
  reference model. The specification's section *Revision B* gives the recovery
  targets (the top's power composed from its parts), the clock gates, the hold and
  repair levers and the spare-cell plan, and *RTL mends* what release 1.2 keeps.
- Full RTL of both levels, frozen at commit `5e5a83d` with the outline.
- RTL mends (record *RTL mends*): a late aging sweep now takes every slot until it
  has caught up (in the bench's late window 0 lookups, against 281 to 310 without the
  mend), a marker away from its expected place is one lane error and one CRC error
  instead of an alignment loss and about ten lost records, and the register handshake
  performs no access without a request or twice and acknowledges none while the core
  side is in reset, whichever clock is stopped. Each case is a phase of the sign-off
  runs `aging`, `lanes` and `resets` and a run of its own; all six fail on the ECO's
  copy (`make bench-mended-fails`) and pass on the mended one (`make bench-mended`),
  and the grade's bench passes all twelve runs at 0.909 ns.
- Bench run `lock_rules` (record *Bench: lock rules*): marker lock at the second good
  marker, no block lock with one invalid header in every 64 blocks, and a framer
  restarted by a lane reset that checks no word from before it. In the sign-off
  bench of `dmt_port_revb` and `dmt_port_1100` it catches mutants 95, 96 and 106,
  which had survived since the partition's first sign-off (run `release14`: 29 of 30
  caught, 20 of 20 in control logic).
- Revision B (records *Revision B: trials*, *Revision B: area recovery* and
  *Release 1.6*): synthesis infers 271 clock gates for 1,605 partition register
  bits and 9 for 49 top bits; their test enables are put on `scan_en`. The
  partition signs off in `release13` (SIGNOFF PASS): it draws 5.04 mW against
  release 1.2's 6.58 mW (target 6.05) and takes 5,059.4 um2 of cells (target
  5,100), with +45.0 ps of setup slack (goal +20). Repair changes only the cells
  of failing paths and pads no end that meets hold, and the partition keeps none
  of the buffers of timing-driven placement. Spare groups (25 and 96) sit on a 20 um grid in both levels,
  each spare flop on the clock of the flops around it and on a chain of that domain.
  Revision B's abstracts equal release 1.2's, and every own check passes on its final
  layouts, flat setup at SS with the 20 ps margin included.
- The grade signs off in `release11` with the mends and again in `release13`, and
  release 1.2's three final
  DEFs equal the committed digests of `release8` (`make check-def-digests`, seen to
  fail on a cell moved one site).
- Hand-off: `make handoff` writes release 1.2's views in `build/handoff`, the grade's
  in `grade_1100/` and revision B's in `revb/` (GDS, LEF, Liberty at SS, TT and FF,
  netlist, SPEF, the top's scan chains in shift order, and for the grade and
  revision B SDCs of each mode and corner with the clock arrivals as numbers, which
  time alone within 1 ps of the project's level timing; revision B also its spare
  lists).
- The project's own checks on the final layouts of every top: flat timing in both
  modes at SS and FF, clock insertion and skew, Gray buses and buffer storage, SLVT
  share, scan shift through every chain, floorplan, unknown outputs after reset,
  abstracts against release 1.2's, the spare cells, the hand-off SDCs, and the
  grade's bench at 0.909 ns; each passes, and each was seen to fail on a bad input
  (`make check-scripts-fails`, `check-lef-1100-fails`, `bench-1100-fails`,
  `check-spares-fails`, `check-handoff-sdc-fails`, `check-def-digests-fails`,
  `breakdown-fails`, `bench-mended-fails`, `equiv-port-placed-fails`).
- CI (`make ci`) proves the placed partition, the last netlist of its flow, against
  the RTL (11 s in `make equiv-port-placed`) and runs the mended copy's function
  checks and whole bench. Run `ci26` passed 28 of 28 steps in 1,017 s on commit
  `4cbec20`, in a bare environment with no home folder, on the idle machine.

Open (listed in `signoff/pending` where the sign-off command sees them):
- Revision B's top misses its cell-area target: 6,675.1 um2 against 6,400 in
  `release13` (flops 3,389.6 um2, other synthesized cells 2,492.3, spares 135.8,
  clock tree 111.0, buffers kept from timing-driven placement 366.0). Without those
  buffers the top missed setup by 33.2 ps at 6,466.6 um2 (trial T2), and synthesis
  meets the clock with nothing to spare at every effort (trial `synth-effort`). The
  row stands in `signoff/pending`, so `dmt_top_revb` is SIGNOFF OPEN. The top's own
  cells draw 12.71 mW against the 11.2 mW aimed at: their flops have almost no
  enables to gate, and spares and placement buffers add, though the top meets its
  98.8 mW goal at 96.3 mW through the partitions (listed in `signoff/pending`).
- The equivalence checker gives no proof for revision B's partition against the mended RTL: the
  synthesized netlist (`make equiv-port-revb`, with the synthesis's hints) and the
  placed one (`make equiv-port-revb-placed`) both end `INCONCLUSIVE` after 7 to 9
  minutes, and after 13 minutes with the resets named, finding no partner for the
  inferred clock gates (and the spare flops); rerun at `8749478` it ended the same
  after 10 minutes, its open goals false only in states that its register relation
  allows and no run reaches (tool notes). Before the mends `equiv-port-revb`
  passed. The sign-off command's `rtl` check (the synthesized netlist against the
  RTL, all but 96 CRC compare points proved and those simulated), its `equiv` check
  (final netlist against synthesized) and its gate-level runs of the bench pass on
  both revision B levels; CI proves only release 1.2's placed partition.
- With the mends' phases the sign-off bench's twelve runs (the top's, and the
  partition's with `lock_rules`) take 44 to 47 s together, over the 40 s that the command advises for its gate-level runs and mutants (a note,
  not a failure).
- The power-up case of the register handshake (a request flag that powers up set)
  cannot fail in the RTL simulation without the mend, since from all ones the held
  request names an unmapped address and from random starts an RW register about once
  in 2,000; a second case reaches the same state by stopping the clocks and fails.
  From all-ones and random starts `reg_ack` reads 1 until `reg_clk` first runs, as the
  specification's *Resets* allows; the run prints this and does not fail on it.
- The late-sweep case counts lookups from 2,800 cycles after the tick, not from the
  cycle at which the sweep becomes late (about 2,300 at 1.0 ns), and assumes ticks
  4,096 cycles apart after the first one found; stray markers replace idle blocks
  only, while the port is aligned.
- At the top, the hand-off SDCs take a lane clock's reference at the partition's
  lane clock pin (4.6 to 6.4 ps at SS), where the sign-off environment, which reads
  the layout, finds none; on `dmt_top_1100` in `release9` that moved the worst setup
  slack at SS by 0.17 ps.
- Surviving mutants: at the top the CRC error counter's saturation (18), which acts
  only after 2^32 - 1 errors and which the bench cannot preset; in the partitions of
  revision B and the grade the lane clock mux's scan input (14), which acts only in
  scan mode, which no run looks at (29 of 30 caught, 20 of 20 in control logic, run
  `locks2`). The bench run `lock_rules` (record *Bench: lock rules*) catches the
  three others that had survived since the partition's first sign-off (95, 96 and
  106); release 1.2's partition keeps its bench, so its survivors stay 14, 95, 96 and
  106. Each survivor is within the bars and has no better test.
- Placed cells are 144,333 (release 1.2), 135,180 (revision B) and 145,146 (grade)
  against the first estimate of about 113,000 and the corrected plan of 126,516
  (`signoff/pending`).
- Under a saturating load the aging sweep does not finish inside its epoch: aging
  steps issue in four cycles of five once it is late, so about 1,690 of the 2,048
  steps issue and a bucket is visited every 1.21 epochs on average, and a row entry
  can be reported up to one epoch later than `WINDOW` + 2 (specification, *Aging*).
  With each digest seen twice from one port at `WINDOW` 0 (`make aging-load
  AGING_LOAD_ARGS=+load=pairs`) reports came at most 0.57 epochs late at 1.0 ns and
  0.69 at 1.5 ns on the mended RTL, against 0.69 and 0.96 on release 1.2's.
- The `port_enable` run's own guard stops the run when `reg_clk` and `clk_core` rise
  within 20 ps of each other. At 909 ps the register clock drifts through every phase
  of the core clock, so at 0.909 ns the run passes at its default seed (at 1 fs
  precision) but stopped at seed 4; at 1 ps precision the period rounds to 0.910 ns and
  the default seed stopped too. The bench is locked, so the guard stays.
- The `port_enable` run checks the two disable-direction edges by whether the waiting
  record left, not by the exact time of its delay record.
- The sign-off constraints take their port budgets from `at_mean_arrival` of the
  sign-off environment; the hand-off SDCs with numbers replace them for the grade and
  revision B, and release 1.2's hand-off still carries the sign-off constraints.
- The kit's clock gates pass only a falling clock edge once `scan_en` is held at 1;
  the project's flat timing reads library copies without that condition, and the
  scan clock balance at the top leaves the gated flops out of its averages.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs five groups side by
side: the sign-off command's function checks (bench, coverage and mutants at the
released top and on the ECO's patched copy, then on the mended copy that revision B
and the grade are built from, beside the partition's bench and the mended copy's
whole run list, `make bench-mended`); the reference model's self-test, synthesis of
the partition, its flow through global placement, the equivalence of the placed
netlist (the last of that flow) with the RTL, the floorplan check and its bad
inputs, and its early sign-off; synthesis and early sign-off of the released and the
ECO'd top; for speed grade 1100 the lock check, synthesis of both levels, the
partition's placement and early sign-off of both levels; and the same for revision
B.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | the two Murphi models and the reference model (outside CI; needs the Debian package rumur) |
| `make bench`, `make sim` | all testbench runs in Verilator, or in the simulator |
| `make synth-port synth-top`, `make equiv-port equiv-top` | synthesis and equivalence |
| `make equiv-port-placed` | the placed partition proved equal to the RTL; `make equiv-port-placed-fails` runs the job on a netlist with a broken scan flop, where it must fail (about eight minutes); `make equiv-port-revb-placed` does the same for revision B, where it ends without a proof |
| `make place-port`, `make final-port`, `make views-port` | the partition to placement, to GDS, and its views for the top |
| `make place-top`, `make final-top` | the top to placement, and to GDS through the repair stage |
| `make eco1-tree`, `make synth-eco1` | the copy of the frozen tree with `eco/port_enable.patch` applied, and its synthesis, the ECO's reference netlist |
| `make mended-tree` | the copy with `eco/port_enable.patch` and `eco/mends.patch` applied, from which revision B and the grade are built |
| `make bench-mended`, `make bench-mended-fails` | the mended copy's whole run list (the top's twelve sign-off runs, the partition's `lock_rules`, `skew_limit`, `skew_beyond` and each mend's case alone) on the mended RTL, and the runs with a mend's case on the ECO's copy, where each must fail |
| `make eco1`, `make final-eco1`, `make views-eco1` | functional ECO 1 on the released top's final database: the edit, then repair, fill and the final views |
| `make checks` | the project's own checks (SLVT share, unknown outputs after reset, Gray buses, clock trees, flat timing, scan shift) |
| `make checks-eco1`, `make check-floorplan-eco1` | the own checks and the floorplan rules on the ECO'd top; the Gray buses lie in the unchanged partition and are checked once, by `make checks` |
| `make check-scripts-fails` | each own check on its bad input, where it must fail |
| `make g1100-tree`, `make synth-port-1100 synth-top-1100` | speed grade 1100: the copy of the frozen tree with the ECO's patch, the RTL mends and the grade's own (`grade/`), and synthesis of both levels against 909 ps |
| `make final-port-1100`, `make views-port-1100`, `make final-top-1100`, `make views-top-1100` | the grade's levels to GDS and their views, with the level scripts and the grade's settings (`flow/dmt_port_1100`, `flow/dmt_top_1100`) |
| `make checks-1100`, `make check-floorplan-1100`, `make check-lef-1100`, `make bench-1100` | the own checks on the grade's layouts, its abstracts against the release's, and all twelve bench runs at 0.909 ns |
| `make timing-classes-1100` | failing setup endpoints by class under the grade's constraints, for any build (`CLASS_BUILD`, `CLASS_PORT`, `CLASS_TOP`) |
| `make aging-load` | the lookup load that the mended table carries at each `EPOCH_CYCLES`; `AGING_LOAD_ARGS=+load=pairs` (with `AGING_LOAD_PERIOD`) runs every digest twice from one port at `WINDOW` 0, and `AGING_LOAD_DESIGN=designs/dmt_top.json` the frozen RTL |
| `make synth-port-revb synth-top-revb`, `make equiv-port-revb equiv-top-revb` | revision B's synthesis with inferred clock gates (count in `clock_gates.txt`), and equivalence with the synthesis's hints |
| `make final-port-revb`, `make views-port-revb`, `make final-top-revb`, `make views-top-revb` | revision B's levels to GDS and their views, with the level scripts and revision B's settings (`flow/dmt_port_revb`, `flow/dmt_top_revb`) |
| `make checks-revb`, `check-floorplan-revb`, `check-lef-revb`, `check-spares-revb` | the own checks on revision B's layouts (flat setup at SS held to 20 ps), its abstracts against release 1.2's, and the spare cells with their list |
| `make check-handoff-sdc-revb`, `check-handoff-sdc-1100` | the hand-off SDCs with numbers of each level, timed alone against the project's level timing |
| `make breakdown` | cells, area and power of a build's partition and top by class, unit and group (`BREAKDOWN_BUILD`, `BREAKDOWN_PORT`, `BREAKDOWN_TOP`) |
| `make check-def-digests` | release 1.2's three final DEFs against `runs/def_digests.txt` |
| `make signoff` | revision B and the grade from a clean checkout to GDS, the sign-off command on `dmt_port_revb`, `dmt_top_revb`, `dmt_port_1100` and `dmt_top_1100`, every own check of both, and release 1.2's three layouts rebuilt and compared with their digests; `REVB_SIGNOFF_FLAGS=--record` and `GRADE_SIGNOFF_FLAGS=--record` make those runs write their figures into `runs/signoff.csv` instead of comparing with it. A clean run took 5,240 s on the idle machine (release 1.3's content) to 14,006 s on a loaded one (`release9`); `release11` took 8,353 s beside a CI run, `release13` 6,495 s and `release14` 7,613 s |
| `make signoff-1.2` | release 1.2's three configurations signed off again |
| `make handoff` | the views of release 1.2, the grade and revision B in `build/handoff`, `grade_1100/` and `revb/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the top's scan chains, the SDCs (with numbers for the grade and revision B) and revision B's spare lists; fails on a missing view |
| `make docs` | the clock reports and Gray bus lists of release 1.2, the grade and revision B in `doc/`, generated from the final layouts |

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the
flow scripts in `$FLOW_HOME` (`/opt/orfs/flow` where the environment does not set it), and the tools named in `tools/README.rst`, which also
says which tool runs each step. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the testbench and the SRAM and clock-gate models it uses |
| `model/` | Murphi models, the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing, repair and view scripts by level, the ECO's stages in `flow/dmt_top_eco1/`, and the grade's settings |
| `eco/` | functional ECO 1's RTL and bench patch, the RTL mends with their bench cases (`mends.patch`), and their make include |
| `grade/` | speed grade 1100: the grade's bench patch and make includes |
| `revb/` | revision B's make include |
| `tests/` | bad inputs of the own checks, test vectors, and the aging load harness |
| `scripts/` | the project's own checks and the CI script |
| `tools/` | tool commands, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations (`dmt_top_eco1.toml` for the ECO, `dmt_port_1100.toml` and `dmt_top_1100.toml` for the grade, `dmt_port_revb.toml` and `dmt_top_revb.toml` for revision B), locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review, integration notes, and the generated clock report and Gray bus list |
| `runs/` | run table, run records and the sign-off figures of record |
