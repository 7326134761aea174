# Digest matching table

The digest matching table is the cross-tap matching block of a latency-monitoring
appliance ASIC. It takes digest records from four 40GBASE-R tap links, each on four
lanes with their own recovered clocks, and matches sightings of the same packet at
different taps. A port partition (`dmt_port`, placed four times) locks, deskews,
descrambles and frames each link into CRC-checked 192-bit records. The top
(`dmt_top`) hashes every record into a two-choice cuckoo table of 4,096 entries in
eight 256x256 SRAMs, emits a 128-bit delay record when a second tap sees a held
digest, and reports entries that outlive the aging window as loss. It is built in
ASAP7 for a 1.0 GHz core clock.

Release 1.2 adds one register, `PORT_ENABLE`, which takes a port out of matching
without resetting its lanes or the table. It was made as a functional ECO on release
1.1's routed top (`eco/`, `flow/dmt_top_eco1/`), and the partition is unchanged.

![Routed top: four partitions along the south edge, eight SRAMs in facing pairs along the north edge, table logic between](doc/images/dmt_top_final.png)

The picture is the routed top of release 1.2, the ECO'd top of the release run
`release8` (commit `e0d2127`). The specification is `doc/plan.rst`, the ports and
registers are in `doc/interface.rst`, the review of the plan is in
`doc/design_review.rst`, and chip integration is described in `doc/integration.rst`,
with the generated `doc/clock_report.rst` and `doc/gray_buses.rst`.

**Release 1.2 is commit `e0d2127`, and every level is signed off.** `make signoff` ran
on a clean checkout of it with an empty `build/` (run `release8`, record *Release 1.2*
in `runs/`, 2 h 28 min for `make signoff`): it rebuilt release 1.1 and the ECO, and gave SIGNOFF PASS for
the partition (27 checks), the released top (29 checks) and the ECO'd top
`dmt_top_eco1` (30 checks), with the locked limits, the die area goals and
the ECO's own goals, and every own check passes on both tops. `make handoff` wrote
release 1.2's views (the partition and the ECO'd top). Release 1.1 (commit
`75ca533`, run `release5`) is what `make signoff` still rebuilds before the ECO; its
figures repeat exactly in `release8`. The RTL is frozen at commit `5e5a83d`, and the
ECO's RTL and bench change is `eco/port_enable.patch`. Every figure below comes from
`release8` unless another run is named. Later commits change documents and the text
of the open items only.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained records per core cycle, four ports at line rate | at least 0.83 | 0.8324 | bench `workload` in the sign-off runs |
| Burst records per core cycle, 64 or more back to back | at least 1.0 | 1.0000 (72 in 72 cycles) | bench `burst` |
| Lookup latency, input register to output register | at most 7 cycles | 6 | bench `latency` (`LATENCY_LAST`) |
| Partition timing, both modes, SS, TT and FF, extracted | no negative slack | +66.7 ps setup, +4.4 ps hold | partition sign-off (SIGNOFF PASS) |
| ECO'd top timing, both modes, SS, TT and FF, extracted | no negative slack | +58.2 ps setup, +18.2 ps hold (39 of 39 items) | ECO'd top sign-off (SIGNOFF PASS) |
| Released top timing (release 1.1, rebuilt) | no negative slack | +59.3 ps setup, +18.3 ps hold (39 of 39 items) | top sign-off (SIGNOFF PASS) |
| Flat timing across the hierarchy, func, SS and FF | no negative slack | ECO'd top +44.1 ps setup SS, +5.2 ps hold FF (released top +52.3 and +5.2) | `make checks-eco1`, `make check-flat` |
| Flat timing across the hierarchy, shift, SS and FF | no negative slack | +608.5 ps setup; hold +32.6 ps SS, +5.2 ps FF (both tops) | `make checks-eco1`, `make check-flat` |
| clk_core insertion, pin to any flop or SRAM pin | at most 595 ps | 356.4 ps at SS, 227.2 ps at FF, partitions included | `make checks-eco1`, *Clock report* |
| clk_core skew across the hierarchy | at most 100 ps | 56.1 ps at SS, 36.2 ps at FF (no derates) | `make checks-eco1`, *Clock report* |
| Each rx_clk insertion and skew | at most 350 ps and 80 ps | at most 195.1 ps and 17.0 ps (SS), partition pin included | `make check-clocks`, *Clock report* |
| Gray pointer buses (32): source to synchronizer, bit skew | at most 800 ps and 300 ps | worst 157.9 ps and 86.5 ps (SS), 74.0 ps and 44.7 ps (FF) | `make check-gray`, *Gray pointer buses* |
| Buffer storage into the core side | at most 1.0 ns | worst 580.3 ps (SS) | `make check-gray` |
| SLVT share of cells | at most 25% | 2.4% partition, 1.6% ECO'd top (final netlists) | `make checks-eco1` |
| Static IR drop | 1% partition, 2% top | partition 0.199% (1.39 mV); ECO'd top 0.70% on VDD (4.87 mV), 0.95% on VSS (6.62 mV), supplies at the M9 pins (estimates) | sign-off runs |
| Power, workload run, typical corner | none set | 102.2 mW, each partition at 6.58 mW (estimate: SRAM typical view) | ECO'd top sign-off |
| Partition utilization | 58% at the start | 57.7% of its core (synthesized cells) | floorplan check |
| Top utilization and aspect | 52%, 1.5 to 1.7 | 51.5%, 1.514 | floorplan check |
| Channels between partitions | at most 12 um | 4.32 um | floorplan check |
| Die area, fixed at RTL freeze | at most 7,745.0 and 87,004.2 um2 | 7,744.9 and 87,004.1 um2 | sign-off goals |
| ECO: cells added, removed and moved | planned at most 60, 4 and 0 | 42, 0 and 0 | ECO'd top sign-off goals |
| ECO: nets rerouted | planned at most 120 | 106 (86 that the edit touched, about 20 neighbours) | ECO'd top sign-off goals |
| Cells, 4 partitions and the top | about 113,000 placed (4 x 24,000 + 17,000); plan corrected from synthesis to 126,516 (4 x 24,000 + 30,516) | synthesized 4 x 22,995 + 30,516 = 122,496; placed 4 x 26,421 + 38,649 = 144,333 (ECO'd top) | synthesis, `make checks-eco1` |
| Scan: every flop on a chain, each chain shifts | all 37 chains | 37 top chains and 8 per partition shift and compare; 9,287 flops of the ECO'd top and 9,323 of the partition on chains | `make checks-eco1` |
| No unknown control output after reset | none | none in 2,000 cycles: RTL and final netlists of the partition, the released top and the ECO'd top (patched RTL) | `make check-xreset`, `make checks-eco1` |

The outline, fixed at RTL freeze: partition 86.4 x 89.64 um, top die
362.88 x 239.76 um (87,004 um2); the arithmetic is in the Floorplan section of the
specification.

## Status

Closed:
- Specification, interface, review table (R1 to R15, and E1 and E2 for the ECO), Murphi
  models of the table's operations and pipeline, and a reference model. The
  specification states the top's planned size from synthesis by unit, what a port does
  beyond the skew tolerance, and `PORT_ENABLE` with the grant edge at which a write
  takes effect.
- Full RTL of both levels, frozen at commit `5e5a83d` with the outline.
- Every level is signed off in the release run `release8`: SIGNOFF PASS for the
  partition (27 checks), the released top (29 checks) and the ECO'd top (30 checks).
- Both levels from netlist to GDS in one `make signoff` from a clean checkout, with a
  scripted repair stage on the routed database. At the top the scan chains are
  re-stitched along the clock tree's leaves once it is built, and each partition's
  `scan_clk` pin and the reg_clk mux's scan input are balanced against the top's tree
  (records *Top repair cells and the scan clock*, *Release 1.1*).
- Functional ECO 1 (`PORT_ENABLE`) as a patch to a copy of the frozen tree and a scripted
  stage on release 1.1's routed top: 42 cells added in free sites, no cell of the release
  moved or removed, the four flops clocked from their places' leaf nets and stitched into
  chain 33, only touched nets rerouted, and the valid-to-issue paths keeping 124 ps or
  more of setup slack at SS after the gate. Equivalence with the patched RTL proves the split of each
  valid flop's loads between the grant and the place (record *Functional ECO 1*).
- Mutants: 29 of 30 drawn mutants caught (bar 26) and 20 of 20 in control logic, at the
  released top and on the patched RTL. The bench runs took 38.2 s together at the
  released top and 36.3 s on the patched RTL, within the sign-off command's advice of
  40 s (they took 41 s in `release5`, and vary with the machine's load). The bench checks relocation timing, buffer
  overflow, the entry into a lane reset and the `PORT_ENABLE` edge to the cycle, as the
  specification states them.
- Hand-off: `make handoff` writes GDS (partitions merged into the top), LEF, Liberty
  at SS, TT and FF, netlist, SPEF and the SDC of each mode for the partition and the
  ECO'd top, with the top's scan chains in shift order; the clock report and the Gray
  bus list are generated from the release run.
- The project's own checks on the release run's final layouts of both tops: flat timing
  in both modes at SS and FF, clock insertion and skew, Gray buses, SLVT share, scan
  shift through every chain, floorplan, and unknown outputs after reset on the final
  netlists; each passes and each was seen to fail on a bad input
  (`make check-scripts-fails`).
- CI (`make ci`) passed in a fresh clone of commit `e0d2127` (run `ci8`: 15 passed,
  0 failed, 1,848 s on five cores beside the release run) and of commit `5d56271`,
  which records release 1.2 (run `ci9`: 15 passed, 0 failed, 1,460 s on an idle
  machine).

Open (listed in `signoff/pending` where the sign-off command sees them):
- The one surviving mutant, the CRC error counter's saturation (18), acts only after
  2^32 - 1 errors; the bench cannot preset a counter, and 2^32 records take about 21 s
  of simulated time per port. It is within the bar and stays unchecked. Only one of
  the 30 mutants drawn on the patched RTL fell in the ECO's logic, so the grant gating
  was also tried by hand with three faulty copies (E1's fault, the bit one edge late and
  one edge early), which the `port_enable` run fails; those copies are not kept.
- Placed cells are 144,333 against the first estimate of about 113,000 and the
  corrected plan of 126,516 (`signoff/pending`).
- With `EPOCH_CYCLES` at its minimum of 4,096 and two ports at line rate, the aging
  sweep runs late, lookups wait and enabled ports drop records (87 to 103 in 2,800
  cycles in a trial of the `port_enable` run, on the correct RTL). The specification
  does not state the load carried at the minimum epoch, and the run uses one port at
  line rate for that part.
- The `port_enable` run checks the two disable-direction edges by whether the waiting
  record left, not by the exact time of its delay record.
- The constraints take their port budgets from `at_mean_arrival` of the sign-off
  environment, so a timer outside it must replace them (*Integration notes*).
- The kit's clock gates pass only a falling clock edge once `scan_en` is held at 1;
  the project's flat timing reads library copies without that condition, and the
  scan clock balance at the top, which reads the kit's libraries, leaves the gated flops
  out of its averages.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's
self-test, the sign-off command's function checks at both levels and on the ECO's
patched copy (bench, coverage and mutants at both tops, side by side), synthesis and
equivalence of the partition, the partition's flow through global placement with the
floorplan check and its bad inputs, and early sign-off at both levels and on the ECO's
synthesized netlist.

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
| `make signoff` | every level from a clean checkout to GDS, ECO included, the sign-off command on `dmt_port`, `dmt_top` and `dmt_top_eco1`, and the own checks on both tops |
| `make handoff` | release 1.2's views in `build/handoff`: GDS (partitions merged into the top), LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for the partition and the ECO'd top, and the top's scan chains; fails on a missing view |
| `make docs` | the clock report (of the ECO'd top) and the Gray bus list in `doc/`, generated from the final layouts (`doc-clocks`, `doc-gray`) |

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
| `flow/` | floorplan, power grid, scan, placement, clock, routing, repair and view scripts by level, and the ECO's stages in `flow/dmt_top_eco1/` |
| `eco/` | functional ECO 1: the RTL and bench patch and its make include |
| `scripts/` | the project's own checks and the CI script |
| `tools/` | tool commands, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations (`dmt_top_eco1.toml` for the ECO), locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review, integration notes, and the generated clock report and Gray bus list |
| `runs/` | run table, run records and the sign-off figures of record |
