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

![Placed top: four partitions along the south edge, eight SRAMs in facing pairs along the north edge, table logic between](doc/images/dmt_top_placed.png)

The picture is the placed top of commit `f93c545` (the routed top is not finished).
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is in `doc/design_review.rst`.

**The design is not signed off.** The partition has reached GDS and passes most of
the sign-off checks; the top has reached placement only. What is closed and what is
open is listed below.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained records per core cycle, four ports at line rate | at least 0.83 | 0.8324 | bench `workload`, sign-off function check, `f93c545` |
| Burst records per core cycle, 64 or more back to back | at least 1.0 | 1.0000 (72 in 72 cycles) | bench `burst`, `f93c545` |
| Lookup latency, input register to output register | at most 7 cycles | 6 | bench `latency` (`LATENCY_LAST`), `f93c545` |
| Partition clk_core timing at SS and FF (routed) | no negative slack | +59.8 ps setup SS, +6.4 ps hold FF | partition flow, `build/port3`, this commit |
| Partition lane clocks (routed) | no negative slack | +1,324 ps setup SS, +5.2 ps hold FF | partition flow, this commit |
| Top clk_core timing | no negative slack | -50.3 ps at placement, SS, ideal clocks | top placement, `f93c545` |
| clk_core insertion, pin to any flop or SRAM pin | at most 595 ps | partition part 179 to 228 ps at SS; whole hierarchy not measured | partition flow, `35b5b7d` |
| clk_core skew across the hierarchy | at most 100 ps | 49 ps inside a partition; across the hierarchy not measured | partition flow, `35b5b7d` |
| Each rx_clk insertion and skew | at most 350 ps and 80 ps | 142 to 209 ps, skew at most 48 ps (SS) | partition flow, `35b5b7d` |
| Gray pointer buses (32): source to synchronizer, bit skew | at most 800 ps and 300 ps | worst 158 ps and 93 ps (SS), 73 ps and 46 ps (FF) | `make check-gray` on the routed partition, `35b5b7d` |
| Buffer storage crossing | at most 1.0 ns | worst 580 ps (SS) | `make check-gray`, `35b5b7d` |
| SLVT share of cells | at most 25% | 2.5% partition (routed), 2.2% top (placed) | `make check-slvt` |
| Static IR drop | 1% partition, 2% top | not measured yet | |
| Partition utilization | 58% at the start | 57.9% of its core at floorplan | floorplan check |
| Top utilization and aspect | 52%, 1.5 to 1.7 | 52.0%, 1.51 | floorplan check |
| Channels between partitions | at most 12 um | 4.32 um | floorplan check |
| Placed cells | about 113,000 | 4 x 26,368 (routed partition) + 30,594 (top synthesis) = 136,066 | |

## Status

Closed:
- Specification, interface, review table (R1 to R15), Murphi models of the table's
  operations and pipeline, and a reference model.
- Full RTL of both levels; the self-checking testbench passes all ten runs in the
  sign-off command's bench check, and coverage passes its 90% bars.
- Constraints for modes `func` and `shift` at both levels; early sign-off gives
  PARTIAL at both levels.
- Partition from netlist to GDS: no overflow, no routing violation, functional
  timing met at SS and FF; the sign-off checks placement, structure, LVS, grid,
  equivalence, crossings, routing, parasitics, electrical, corners, DRC, clocks,
  constraints, exceptions and SDC pass.

Open (each is listed in `signoff/pending` where the sign-off command judges it):
- Partition shift-mode hold at the first flop of a lane chain (-25 ps at FF before
  the chains got three delay cells; the rerun is in progress).
- Partition power and IR drop: the check could not build its activity run in the
  first whole run; rerun not done.
- Top clock tree, routing, GDS and sign-off; flat timing across the hierarchy and the
  clock report across the hierarchy need them.
- Mutant analysis is not yet in CI.
- RTL freeze is not declared.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's
self-test, the sign-off command's function checks at both levels, synthesis and
equivalence of the partition, the partition's flow through global placement with the
floorplan check and its bad inputs, and early sign-off at both levels.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | the two Murphi models and the reference model (outside CI; needs the Debian package rumur) |
| `make bench`, `make sim` | all testbench runs in Verilator, or in the simulator |
| `make synth-port synth-top`, `make equiv-port equiv-top` | synthesis and equivalence |
| `make place-port`, `make final-port`, `make views-port` | the partition to placement, to GDS, and its views for the top |
| `make place-top` | the top to placement |
| `make checks` | the project's own checks (SLVT share, unknown outputs after reset, Gray buses, clock trees, flat timing, scan shift) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff` |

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
| `flow/` | floorplan, power grid, scan, placement, clock, routing and view scripts by level |
| `scripts/` | the project's own checks and the CI script |
| `tools/` | tool commands, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table and run records |
