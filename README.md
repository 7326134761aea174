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

![Routed top: four partitions along the south edge, eight SRAMs in facing pairs along the north edge, table logic between](doc/images/dmt_top_final.png)

The picture is the routed top of run 2 in *Top to GDS* (`runs/`), layout scripts of commit `9a170aa`, RTL of commit `f93c545`.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is in `doc/design_review.rst`.

**The design is not signed off.** Both levels reach GDS. The partition passes the
sign-off checks of the groups timing, layout, logic and decks on its layout, apart from
two shift-mode items that were fixed in the constraints and layout afterwards; the top misses clk_core setup by up to
137.7 ps and has not been through the sign-off command. What is closed and what is
open is listed below. Figures come from the runs and commits named in the table; the
records are in `runs/`.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained records per core cycle, four ports at line rate | at least 0.83 | 0.8324 | bench `workload`, sign-off function check, `f93c545` |
| Burst records per core cycle, 64 or more back to back | at least 1.0 | 1.0000 (72 in 72 cycles) | bench `burst`, `f93c545` |
| Lookup latency, input register to output register | at most 7 cycles | 6 | bench `latency` (`LATENCY_LAST`), `f93c545` |
| Partition clk_core timing at SS and FF (routed) | no negative slack | +59.8 ps setup SS, +6.4 ps hold FF | partition flow, `build/port3`, this commit |
| Partition lane clocks (routed) | no negative slack | +1,324 ps setup SS, +5.2 ps hold FF | partition flow, this commit |
| Top clk_core timing (routed) | no negative slack | -137.7 ps setup SS (TNS -3.23 ns), -0.6 ps hold FF | top run 2, `9a170aa` |
| clk_core insertion, pin to any flop or SRAM pin | at most 595 ps | 317 to 421 ps at SS, 208 to 281 ps at FF, partitions included | top run 2, `9a170aa` |
| clk_core skew across the hierarchy | at most 100 ps | 103.7 ps at SS with derates, about 67 ps without | top run 2, `9a170aa` |
| Each rx_clk insertion and skew | at most 350 ps and 80 ps | 142 to 209 ps, skew at most 48 ps (SS); lane pins run straight into the partitions | partition flow, `35b5b7d` |
| Gray pointer buses (32): source to synchronizer, bit skew | at most 800 ps and 300 ps | worst 158 ps and 93 ps (SS), 73 ps and 46 ps (FF) | `make check-gray` on the routed partition, `35b5b7d` |
| Buffer storage crossing | at most 1.0 ns | worst 580 ps (SS) | `make check-gray`, `35b5b7d` |
| SLVT share of cells | at most 25% | 2.5% partition (routed), 2.2% top (placed) | `make check-slvt` |
| Static IR drop | 1% partition, 2% top | partition 0.21% (1.47 mV) on the workload's activity, 6.58 mW; top not measured | sign-off run `port_phys2`, `a9c5b12` |
| Partition utilization | 58% at the start | 57.9% of its core at floorplan | floorplan check |
| Top utilization and aspect | 52%, 1.5 to 1.7 | 52.0%, 1.51 | floorplan check |
| Channels between partitions | at most 12 um | 4.32 um | floorplan check |
| Placed cells | about 113,000 | 4 x 26,368 (routed partition) + 48,388 - 4 - 8 (routed top) = 153,848 | top run 2 |

## Status

Closed:
- Specification, interface, review table (R1 to R15), Murphi models of the table's
  operations and pipeline, and a reference model.
- Full RTL of both levels; the self-checking testbench passes all ten runs in the
  sign-off command's bench check, and coverage passes its 90% bars.
- Constraints for modes `func` and `shift` at both levels; early sign-off gives
  PARTIAL at both levels.
- Partition from netlist to GDS: no overflow, no routing violation, functional
  timing met at SS and FF; the sign-off checks placement, size, structure, LVS, grid,
  equivalence, rtl, crossings, routing, parasitics, electrical, corners, DRC, power,
  IR, clocks, exceptions and SDC pass (run `port_phys2`), and slack passes with the
  chain delay cells (run `port_slack4`).
- Top from netlist to GDS with no overflow and no DRC marker.
- CI (`make ci`) passed in a fresh clone of commit `57110cd` in about 15 minutes (11 passed, 0 failed); later commits change only documents and run records.

Open (each is listed in `signoff/pending` where the sign-off command judges it):
- Mutants: 22 of 30 drawn mutants are caught (bar 26) and 19 of 20 in control logic
  (run `top_func2`); the survivors are listed in `signoff/pending`.
- Top setup at SS: about 50 functional paths (stash, decide and write-queue address
  registers) miss by up to 112 ps, and the partitions' quiet scan inputs in functional
  mode miss by up to 138 ps, because each chain now starts behind three delay cells
  while the top gives those pins a 500 ps budget. One hold path misses by 0.6 ps at FF.
- The whole sign-off run has not been made at either level. The partition passed
  every check of the groups timing, layout, logic and decks on build `port2`, except
  shift-mode hold (fixed in `port3`, slack 36 of 36) and the shift-mode input delays on
  the clock ports (constraints fixed since, not rerun). Gate-level simulation, levels,
  goals and faults have not been run at either level.
- Flat timing across the hierarchy, IR drop at the top, the clock slew on the routed
  top, and the scan shift on the top's final netlist have not been run.
- clk_core skew across the hierarchy reads 103.7 ps with derates, over 100 ps.
- The top's cell count (48,388 placed, 30,594 synthesized) is over the plan's 17,000.
- RTL freeze is not declared, so the outline is not yet fixed.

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
