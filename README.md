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

The picture is the routed top of build `top5` (*Top timing closure* in `runs/`),
RTL of commit `5e5a83d`, layout scripts of commit `2f67868`.
The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is in `doc/design_review.rst`, and chip
integration is described in `doc/integration.rst`.

**The design is not signed off.** The partition is: its whole sign-off run
(`port_whole1`) gives SIGNOFF PASS. The top's whole run (`top_whole2`, build `top5`)
gives SIGNOFF FAIL with 27 checks passed, timing in both modes at SS, TT and FF
among them: the exceptions check failed on three shift-mode exceptions that match no
path (fixed in the constraints since; the rerun `top5_exc2` finds every exception
matching a path), and the mutants check is open (25 of 30 caught, bar 26). Flat timing across the hierarchy misses shift-mode hold at
the partitions' chain outputs. The RTL is frozen at commit `5e5a83d`. Figures come from the runs and commits named in the
table; the records are in `runs/`.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Sustained records per core cycle, four ports at line rate | at least 0.83 | 0.8324 | bench `workload`, sign-off run `port_whole1` |
| Burst records per core cycle, 64 or more back to back | at least 1.0 | 1.0000 (72 in 72 cycles) | bench `burst`, `port_whole1` |
| Lookup latency, input register to output register | at most 7 cycles | 6 | bench `latency` (`LATENCY_LAST`), `port_whole1` |
| Partition timing, both modes, SS, TT and FF, extracted | no negative slack | +66.7 ps setup, +4.4 ps hold | `port_whole1` (SIGNOFF PASS) |
| Top timing, both modes, SS, TT and FF, extracted | no negative slack | +61.2 ps setup, +12.7 ps hold (all 39 slack items pass) | `top_whole2` |
| Top clk_core timing in the flow (routed, repaired) | no negative slack | +55.3 ps setup SS, +13.1 ps hold FF | build `top5`, `2f67868` |
| Flat timing across the hierarchy, func, SS and FF | no negative slack | +55.7 ps setup SS, +5.2 ps hold FF | `make check-flat`, build `top5` |
| Flat timing across the hierarchy, shift, SS and FF | no negative slack | +608.5 ps setup; hold -91.6 ps SS, -65.3 ps FF at partition chain outputs | `make check-flat`, build `top5` |
| clk_core insertion, pin to any flop or SRAM pin | at most 595 ps | 357.9 ps at SS, 228.1 ps at FF, partitions included | `make check-clocks`, build `top5` |
| clk_core skew across the hierarchy | at most 100 ps | 54.9 ps at SS, 35.4 ps at FF (no derates) | `make check-clocks`, build `top5` |
| Each rx_clk insertion and skew | at most 350 ps and 80 ps | at most 200.2 ps and 16.9 ps (SS) | `make check-clocks`, build `top5` |
| Gray pointer buses (32): source to synchronizer, bit skew | at most 800 ps and 300 ps | worst 157.9 ps and 86.5 ps (SS), 74.0 ps and 44.7 ps (FF) | `make check-gray`, build `top5` (partition of `port3`) |
| Buffer storage into the core side | at most 1.0 ns | worst 580.3 ps (SS) | `make check-gray`, build `top5` |
| SLVT share of cells | at most 25% | 2.4% partition, 1.7% top (final netlists) | `make check-slvt`, build `top5` |
| Static IR drop | 1% partition, 2% top | partition 0.199% (1.39 mV); top 0.70% on VDD (4.92 mV), 0.94% on VSS (6.60 mV), supplies at the M9 pins | `port_whole1`, `top_whole2` |
| Partition utilization | 58% at the start | 57.7% of its core (synthesized cells) | floorplan check, build `top5` |
| Top utilization and aspect | 52%, 1.5 to 1.7 | 51.5%, 1.514 | floorplan check, build `top5` |
| Channels between partitions | at most 12 um | 4.32 um | floorplan check |
| Cells, 4 partitions and the top | about 113,000 placed (4 x 24,000 + 17,000); plan corrected from synthesis to 126,516 (4 x 24,000 + 30,516) | synthesized 4 x 22,995 + 30,516 = 122,496; placed 4 x 26,421 + 42,831 = 148,515 | synthesis and `make check-slvt`, build `top5` |
| Scan: every flop on a chain, each chain shifts | all 37 chains | 37 top chains and 8 per partition shift and compare; 9,283 top and 9,323 partition flops on chains | `make check-scan`, build `top5` |
| No unknown control output after reset | none | none in 2,000 cycles, RTL and synthesized netlists of both levels | `make check-xreset`, build `top4` (same netlists as `top5`) |

The outline, fixed at RTL freeze: partition 86.4 x 89.64 um, top die
362.88 x 239.76 um (87,004 um2); the arithmetic is in the Floorplan section of the
specification.

## Status

Closed:
- Specification, interface, review table (R1 to R15), Murphi models of the table's
  operations and pipeline, and a reference model.
- Full RTL of both levels, frozen at commit `5e5a83d` with the outline.
- The partition is signed off: the whole sign-off run `port_whole1` on build `port3`
  gives SIGNOFF PASS (26 checks passed; record in *Partition sign-off*).
- The top from netlist to GDS (build `top5`): no overflow, no routing marker, a
  scripted repair stage on the routed database, a buffer at every port but the
  clocks, and LEF and Liberty views for integration.
- The top's whole sign-off run `top_whole2` passes 27 checks: slack, clocks,
  electrical, sdc, constrained, crossings, equivalence, rtl, structure, placement,
  routing, grid, DRC, LVS, power (102.2 mW), IR, gate-level simulation, bench,
  coverage, levels and goals among them (record in *Top sign-off*).
- The project's own checks on the final netlists and layouts of build `top5`: clock
  insertion and skew, Gray buses, SLVT share, scan shift through every chain,
  floorplan, and unknown outputs after reset on the synthesized netlists; each passes
  and each was seen to fail on a bad input (`make check-scripts-fails`). Flat timing
  passes in functional mode.
- CI (`make ci`) passed in a fresh clone of commit `38cdea2` (11 passed, 0 failed,
  about 17 minutes); later commits change only documents.

Open (each is listed in `signoff/pending`):
- Mutants at the top: 25 of 30 drawn mutants are caught (bar 26) and 20 of 20 in
  control logic (run `top_mut1` on the bench of commit `4e95262`). The five survivors
  and why the bench does not catch them are in `signoff/pending`.
- Flat timing in shift mode misses hold by 91.6 ps (SS) and 65.3 ps (FF) at the
  partitions' chain outputs, which each partition clocks straight from its scan_clk
  pin, ahead of the top's tree. Delay cells on those outputs at the top are the
  planned fix; the sign-off command times the top with the partitions' views and does
  not see these paths.
- Placed cells are 148,515 against the first estimate of about 113,000 and the
  corrected plan of 126,516. The layout adds 12,315 cells to the top and 3,426 to each
  partition, mostly repair and hold buffers. At the top 7,088 of the placed cells lie
  on the scan paths, 5,613 of them hold buffers. The library's flops have only an
  inverted output, so every flop output used in true polarity needs an inverter (2,753
  in the top's synthesized netlist).
- `make signoff` has not been run end to end from a clean checkout. The partition's
  layout rebuilt byte for byte from commit `33a5508`, and build `top5` was made by the
  committed scripts of commit `2f67868`.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's
self-test, the sign-off command's function checks at both levels (bench, coverage and
mutants at the top), synthesis and equivalence of the partition, the partition's flow
through global placement with the floorplan check and its bad inputs, and early
sign-off at both levels.

| Command | What it does |
|---|---|
| `make ci` | the landing checks above |
| `make model` | the two Murphi models and the reference model (outside CI; needs the Debian package rumur) |
| `make bench`, `make sim` | all testbench runs in Verilator, or in the simulator |
| `make synth-port synth-top`, `make equiv-port equiv-top` | synthesis and equivalence |
| `make place-port`, `make final-port`, `make views-port` | the partition to placement, to GDS, and its views for the top |
| `make place-top`, `make final-top` | the top to placement, and to GDS through the repair stage |
| `make checks` | the project's own checks (SLVT share, unknown outputs after reset, Gray buses, clock trees, flat timing, scan shift) |
| `make check-scripts-fails` | each own check on its bad input, where it must fail |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the own checks |
| `make handoff` | GDS (partitions merged into the top), LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode for both levels in `build/handoff`; fails on a missing view |
| `make docs` | the clock report and the Gray bus list in `doc/`, generated from the final layouts (`doc-clocks`, `doc-gray`) |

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
| `flow/` | floorplan, power grid, scan, placement, clock, routing, repair and view scripts by level |
| `scripts/` | the project's own checks and the CI script |
| `tools/` | tool commands, synthesis script, equivalence jobs |
| `signoff/` | sign-off configurations, locked limits, open items |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, review, integration notes, and the generated clock report and Gray bus list |
| `runs/` | run table, run records and the sign-off figures of record |
