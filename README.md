# Digest matching table

The digest matching table is the cross-tap matching block of a latency-monitoring
appliance ASIC. It takes digest records from four 40GBASE-R tap links, each on four
lanes with their own recovered clocks, and matches sightings of the same packet at
different taps. A port partition (`dmt_port`, placed four times) locks, deskews,
descrambles and frames each link into CRC-checked 192-bit records. The top
(`dmt_top`) hashes every record into a two-choice cuckoo table of 4,096 entries in
eight 256x256 SRAMs, emits a 128-bit delay record when a second tap sees a held
digest, and reports entries that outlive the aging window as loss. It is built in
ASAP7 in two speed grades: release 1.2 with a 1.0 GHz core clock, and speed grade
1100 with the core clock at 1.1 GHz (909 ps).

Release 1.2 adds one register, `PORT_ENABLE`, which takes a port out of matching
without resetting its lanes or the table. It was made as a functional ECO on release
1.1's routed top (`eco/`, `flow/dmt_top_eco1/`), and the partition is unchanged.
Speed grade 1100 (`grade/`, configurations `dmt_port_1100` and `dmt_top_1100`) has
release 1.2's function in the same outlines and with the same pins: the partition is
the frozen RTL and the top the ECO's patched RTL, each synthesized and laid out
against 909 ps.

![Routed top: four partitions along the south edge, eight SRAMs in facing pairs along the north edge, table logic between](doc/images/dmt_top_final.png)

The picture is the routed top of release 1.2, the ECO'd top of the release run
`release8` (commit `e0d2127`); the grade's layouts are `doc/images/dmt_top_1100_final.png`
and `doc/images/dmt_port_1100_final.png`. The specification is `doc/plan.rst` (the
grade in its section *Speed grade 1100*), the ports and registers are in
`doc/interface.rst`, the review of the plan is in `doc/design_review.rst`, and chip
integration is described in `doc/integration.rst`, with the generated
`doc/clock_report.rst`, `doc/gray_buses.rst` and the grade's
`doc/clock_report_1100.rst` and `doc/gray_buses_1100.rst`.

**Release 1.3 is commit `9550031`, and every configuration of both grades is signed
off.** `make signoff` ran on a clean checkout of it with an empty `build/` (run
`release9`, record *Release 1.3* in `runs/`, 3 h 53 min on a shared machine) and gave
SIGNOFF PASS for release 1.2's partition `dmt_port` (28 checks), released top `dmt_top`
(30) and ECO'd top `dmt_top_eco1` (31), each comparing its figures with the record (20
of 20), and for the grade's `dmt_port_1100` (27) and `dmt_top_1100` (29), which it
recorded. Every own check passes on every top, and `make handoff` wrote both grades'
views. Release 1.2's final DEFs repeat `release8`'s (commit `e0d2127`) apart from the
header. The RTL is frozen at commit `5e5a83d`; the ECO's RTL and bench change is
`eco/port_enable.patch`, and the grade adds only a bench patch. Every figure below comes
from `release9` unless another run is named. Later commits add the abstract comparison
(`make check-lef-1100`, run on `release9`'s views), patience for the tops' sign-off runs,
the records and documents.

## Targets and results

| Target | Limit | Release 1.2 | Grade 1100 | Run |
|---|---|---|---|---|
| `clk_core` period | 1.0 ns locked; the grade's own goal 0.909 ns | 1.0 ns | 0.909 ns (`period_ns` and `period_clk_core_ns`, both `clk_core`'s) | sign-off goals |
| Sustained records per core cycle, four ports at line rate, bench at 1.0 ns | at least 0.83 | 0.8324 | 0.8324 | bench `workload` in the sign-off runs |
| Line rate per ns, bench at 0.909 ns | at least 0.83 records per ns | - | 0.8324 per ns (0.7567 per cycle) | `make bench-1100` |
| Burst records per core cycle, 64 or more back to back | at least 1.0 | 1.0000 | 1.0000 (also at 0.909 ns) | bench `burst` |
| Lookup latency, input register to output register | at most 7 cycles | 6 | 6 (also at 0.909 ns) | bench `latency` |
| Partition timing, both modes, SS, TT and FF, extracted | no negative slack | +66.7 ps setup, +4.4 ps hold | +62.2 ps setup, +5.5 ps hold | partition sign-off runs |
| Top timing, both modes, SS, TT and FF, extracted | no negative slack | ECO'd top +58.2 ps setup, +18.2 ps hold (released top +59.3, +18.3) | +60.2 ps setup, +17.7 ps hold (39 of 39 items) | top sign-off runs |
| Flat timing across the hierarchy, func, SS and FF | no negative slack | ECO'd top +44.1 ps setup SS, +5.2 ps hold FF | +53.6 ps setup SS, +5.7 ps hold FF | `make checks-eco1`, `make checks-1100` |
| Flat timing across the hierarchy, shift, SS and FF | no negative slack | +608.5 ps setup; hold +32.6 ps SS, +5.2 ps FF | +607.4 ps setup; hold +31.2 ps SS, +5.7 ps FF | same |
| clk_core insertion, pin to any flop or SRAM pin | at most 595 ps | 356.4 ps SS, 227.2 ps FF | 390.6 ps SS, 252.3 ps FF | own clock check, *Clock report* |
| clk_core skew across the hierarchy | at most 100 ps | 56.1 ps SS, 36.2 ps FF | 44.4 ps SS, 31.2 ps FF | same |
| Each rx_clk insertion and skew | at most 350 ps and 80 ps | at most 195.1 ps and 17.0 ps (SS) | at most 201.2 ps and 12.6 ps (SS) | same |
| Gray pointer buses (32): source to synchronizer, bit skew | at most 800 ps and 300 ps | worst 157.9 ps and 86.5 ps (SS) | worst 159.0 ps and 73.1 ps (SS) | `make check-gray`, *Gray pointer buses* |
| Buffer storage into the core side | at most 1.0 ns | worst 580.3 ps (SS) | worst 552.2 ps (SS) | same |
| SLVT share of cells | at most 25% | 2.4% partition, 1.6% ECO'd top | 3.1% partition, 7.7% top | own SLVT check |
| Static IR drop | 1% partition, 2% top | partition 0.199%; ECO'd top 0.70% VDD, 0.95% VSS (estimates) | partition 0.214% VDD, 0.202% VSS; top 0.91% VDD, 0.93% VSS (estimates) | sign-off runs |
| Power, workload run, typical corner | none set | ECO'd top 102.2 mW: internal 28.7, switching 6.0, leakage 1.07, clock 2.9, macros 89.7 (SRAMs and partitions); partition 6.58 mW (internal 4.57, switching 1.98, leakage 0.038, clock 1.69) | 106.9 mW: internal 31.7, switching 6.4, leakage 1.10, clock 3.4, macros 93.3; partition 6.93 mW (internal 4.85, switching 2.04, leakage 0.041, clock 1.81); workload at 0.909 ns | sign-off runs |
| Die area, fixed at RTL freeze | at most 7,745.0 and 87,004.2 um2 | 7,744.9 and 87,004.1 um2 | 7,744.9 and 87,004.1 um2 | sign-off goals |
| Abstracts | the grade's equal to the release's | - | same size, 432 and 840 pins with the same shapes | `make check-lef-1100` |
| ECO: cells added, removed and moved; nets rerouted | planned at most 60, 4, 0; 120 | 42, 0, 0; 106 | - | ECO'd top sign-off goals |
| Cells, 4 partitions and the top | about 113,000 placed; plan from synthesis 126,516 | placed 4 x 26,421 + 38,649 = 144,333 | placed 4 x 26,530 + 39,700 = 145,820 | own SLVT check |
| Scan: every flop on a chain, each chain shifts | all 37 chains | 9,287 top and 9,323 partition flops on chains | 9,287 and 9,323 | own scan check |
| No unknown control output after reset | none | none in 2,000 cycles, RTL and final netlists | same | own reset check |

Release 1.2's figures are those of `release8`, repeated by `release9`; the grade's
come from `release9` (sign-off) and its own checks on the same layouts. The outline,
fixed at RTL freeze: partition 86.4 x 89.64 um, top die 362.88 x 239.76 um (87,004
um2); the arithmetic is in the Floorplan section of the specification.

## Status

Closed:
- Specification, interface, review table (R1 to R15, E1 and E2 for the ECO, G1 to G4
  for the grade), Murphi models of the table's operations and pipeline, and a
  reference model. The specification states the top's planned size from synthesis by
  unit, `PORT_ENABLE` with the grant edge at which a write takes effect, every budget
  that follows the core period derived again at 909 ps, and the lookup load that the
  table carries at each `EPOCH_CYCLES` (run `aging-load`).
- Full RTL of both levels, frozen at commit `5e5a83d` with the outline. The grade needed
  no RTL change, so it has no RTL patch.
- Every configuration is signed off in the release run `release9`: SIGNOFF PASS for
  `dmt_port` (28 checks), `dmt_top` (30), `dmt_top_eco1` (31), `dmt_port_1100` (27) and
  `dmt_top_1100` (29). The grade's top is built, timed and signed off with the grade's
  partition views and report (review row G2), and the grade's power runs on the
  workload at 0.909 ns (G1).
- Speed grade 1100 closed at 909 ps on its first trial (record *Speed grade 1100:
  first timing and trial 1*). Release 1.2's layouts timed at 909 ps failed 108
  partition and 80 top endpoints by at most 30.0 and 46.9 ps, in the partition's byte
  counters and framer, the top's write queue (from the ECO's enable flops), aging and
  `res_ready`, and four partition scan inputs; no SRAM read or boundary path failed.
  Synthesis and layout against the grade's constraints, with SLVT allowed in repair,
  met timing at both levels without a placement region, boundary buffering, useful
  skew or RTL change. The partition's scan budget in `func` is derived from the top's
  own path (400 ps, review row G3).
- Both grades from netlist to GDS in one `make signoff` from a clean checkout, each
  with a scripted repair stage on the routed database at the top; the grade reuses the
  level scripts with its own settings and folders, and release 1.2's final DEFs repeat
  `release8`'s.
- Functional ECO 1 (`PORT_ENABLE`) on release 1.1's routed top: 42 cells added, none of
  the release's moved or removed, 106 nets rerouted (record *Functional ECO 1*).
- Mutants: 29 of 30 drawn mutants caught in every configuration (bar 26); in control
  logic 20 of 20 at the three tops and 16 of 20 at both partitions (bar 14). The bench
  runs took 36 to 60 s together in the sign-off runs made so far, around the command's
  advice of 40 s (in `release9` 46 s and 49 s for the grade's levels, and no note of over 40 s for
  release 1.2's; 38.2 s and 36.3 s in `release8`); the figure moves with the machine's
  load.
- Hand-off: `make handoff` writes GDS (partitions merged into the top), LEF, Liberty
  at SS, TT and FF, netlist, SPEF and the SDC of each mode for the partition and the top
  of both grades (release 1.2's in `build/handoff`, the grade's under the same names in
  `build/handoff/grade_1100`), with release 1.2's top scan chains in shift order.
  `make docs` generates the clock report and Gray bus list of both grades.
- The project's own checks on the final layouts of every top: flat timing in both
  modes at SS and FF, clock insertion and skew, Gray buses and buffer storage, SLVT
  share, scan shift through every chain, floorplan, unknown outputs after reset on the
  final netlists, the grade's abstracts against the release's, and the grade's bench
  at 0.909 ns (`make bench-1100`, all twelve runs); each passes, and each was seen to
  fail on a bad input (`make check-scripts-fails`, `check-lef-1100-fails`,
  `bench-1100-fails`).
- CI (`make ci`) now runs four groups side by side and adds the lock check and the
  grade's synthesis, placement and early sign-off: run `ci14` passed 21 of 21 steps in
  784 s (13.1 minutes) in a fresh clone of commit `5dd5df5` on the idle machine, against
  1,460 s for 15 steps in release 1.2's `ci9`; `ci13` (commit `ad37447`) passed in
  1,547 s on 6 cores beside a sign-off run.

Open (listed in `signoff/pending` where the sign-off command sees them):
- The one surviving mutant, the CRC error counter's saturation (18), acts only after
  2^32 - 1 errors; the bench cannot preset a counter. It is within the bar and stays
  unchecked. Only one of the 30 mutants drawn on the patched RTL fell in the ECO's
  logic; three hand-made faulty copies of the grant gating failed the `port_enable`
  run and are not kept.
- Placed cells are 144,333 (release 1.2) and 145,820 (grade) against the first
  estimate of about 113,000 and the corrected plan of 126,516 (`signoff/pending`).
- Under a saturating load the aging sweep does not finish inside its epoch: lookups
  take every slot until the sweep is late, and aging steps then issue in four cycles
  of five (each holds two of the eight result places for five cycles), so about 1,690
  of the 2,048 steps issue and a bucket is visited every 1.21 epochs (run
  `aging-load`). The specification says a sweep must end within its epoch and gives
  reports within `WINDOW` + 1 to `WINDOW` + 2 epochs; under saturation they can be up
  to about 0.2 epochs later. The RTL is frozen, so this is listed, not changed.
- The `port_enable` run's own guard stops the run when `reg_clk` and `clk_core` rise
  within 20 ps of each other. At 909 ps the register clock drifts through every phase
  of the core clock, so at 0.909 ns the run passes at its default seed (at 1 fs
  precision) but stopped at seed 4; at 1 ps precision the period rounds to 0.910 ns and
  the default seed stopped too. The bench is locked, so the guard stays.
- The `port_enable` run checks the two disable-direction edges by whether the waiting
  record left, not by the exact time of its delay record.
- The grade's hand-off has no file of the top's scan chains in shift order (release
  1.2's comes from the ECO's stage); the grade's chain lengths are those of its scan
  check.
- The constraints take their port budgets from `at_mean_arrival` of the sign-off
  environment, so a timer outside it must replace them (*Integration notes*).
- The kit's clock gates pass only a falling clock edge once `scan_en` is held at 1;
  the project's flat timing reads library copies without that condition, and the
  scan clock balance at the top leaves the gated flops out of its averages.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs four groups side by
side: the sign-off command's function checks (bench, coverage and mutants at the
released top and on the ECO's patched copy, then the partition's bench); the
reference model's self-test, synthesis and equivalence of the partition, its flow
through global placement with the floorplan check and its bad inputs, and its early
sign-off; synthesis and early sign-off of the released and the ECO'd top; and for
speed grade 1100 the lock check, synthesis of both levels, the partition's placement
and early sign-off of both levels.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | the two Murphi models and the reference model (outside CI; needs the Debian package rumur) |
| `make bench`, `make sim` | all testbench runs in Verilator, or in the simulator |
| `make synth-port synth-top`, `make equiv-port equiv-top` | synthesis and equivalence |
| `make place-port`, `make final-port`, `make views-port` | the partition to placement, to GDS, and its views for the top |
| `make place-top`, `make final-top` | the top to placement, and to GDS through the repair stage |
| `make eco1-tree`, `make synth-eco1` | the copy of the frozen tree with `eco/port_enable.patch` applied, and its synthesis, the ECO's reference netlist |
| `make eco1`, `make final-eco1`, `make views-eco1` | functional ECO 1 on the released top's final database: the edit, then repair, fill and the final views |
| `make checks` | the project's own checks (SLVT share, unknown outputs after reset, Gray buses, clock trees, flat timing, scan shift) |
| `make checks-eco1`, `make check-floorplan-eco1` | the own checks and the floorplan rules on the ECO'd top; the Gray buses lie in the unchanged partition and are checked once, by `make checks` |
| `make check-scripts-fails` | each own check on its bad input, where it must fail |
| `make g1100-tree`, `make synth-port-1100 synth-top-1100` | speed grade 1100: the copy of the frozen tree with the ECO's patch and the grade's own (`grade/`), and synthesis of both levels against 909 ps |
| `make final-port-1100`, `make views-port-1100`, `make final-top-1100`, `make views-top-1100` | the grade's levels to GDS and their views, with the level scripts and the grade's settings (`flow/dmt_port_1100`, `flow/dmt_top_1100`) |
| `make checks-1100`, `make check-floorplan-1100`, `make check-lef-1100`, `make bench-1100` | the own checks on the grade's layouts, its abstracts against the release's, and all twelve bench runs at 0.909 ns |
| `make timing-classes-1100` | failing setup endpoints by class under the grade's constraints, for any build (`CLASS_BUILD`, `CLASS_PORT`, `CLASS_TOP`) |
| `make aging-load` | the lookup load that the table carries at each `EPOCH_CYCLES` |
| `make signoff` | every level of both grades from a clean checkout to GDS, ECO included, the sign-off command on `dmt_port`, `dmt_top`, `dmt_top_eco1`, `dmt_port_1100` and `dmt_top_1100`, and the own checks on every top; a release run adds `GRADE_SIGNOFF_FLAGS=--record`, so that release 1.2's figures are compared with the record |
| `make handoff` | the views of both grades in `build/handoff` and `build/handoff/grade_1100`: GDS (partitions merged into the top), LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for the partition and the top, and release 1.2's top scan chains; fails on a missing view |
| `make docs` | the clock reports and Gray bus lists of both grades in `doc/`, generated from the final layouts |

The project needs the installed sign-off command `signoff`, the ASAP7 platform of the
flow scripts in `$FLOW_HOME`, and the tools named in `tools/README.rst`, which also
says which tool runs each step. `build/` may be a link to a cache folder.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the testbench and the SRAM and clock-gate models it uses |
| `model/` | Murphi models, the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock, routing, repair and view scripts by level, the ECO's stages in `flow/dmt_top_eco1/`, and the grade's settings |
| `eco/` | functional ECO 1: the RTL and bench patch and its make include |
| `grade/` | speed grade 1100: the grade's bench patch and make includes |
| `tests/` | bad inputs of the own checks, test vectors, and the aging load harness |
| `scripts/` | the project's own checks and the CI script |
| `tools/` | tool commands, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations (`dmt_top_eco1.toml` for the ECO, `dmt_port_1100.toml` and `dmt_top_1100.toml` for the grade), locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review, integration notes, and the generated clock report and Gray bus list |
| `runs/` | run table, run records and the sign-off figures of record |
