# Argentino-OCE

Argentino-OCE is the octree map and five-nearest-neighbour engine of a lidar mapping SoC.
It keeps map-frame points in an eight-level octree held in nine SRAM macros and answers
five-nearest-neighbour queries against it while new points are inserted, at 800 MHz on
ASAP7. The top level is `oce`, implemented flat, with query and insert streams on the west
edge, results on the east and an AHB-Lite slave for configuration on the south.

![routed layout](runs/route4_final.png)

The picture is the final layout of run `route-4` (run record "Detailed routing and the first
whole sign-off"): the macro row along the north edge, the logic band below it, the insert queue
macro at the west end.

**Status: not signed off.** The first full pass has run end to end: synthesis, floorplan,
placement, scan stitching, clock tree with repair, global routing, one pass of detailed routing,
fill, GDS, and `make signoff` with the sign-off command in both modes at every corner (run
`signoff-1`, a clean clone of commit `2d5f340` whose build cache kept the stages up to global
routing by their input stamps). The RTL is frozen at commit `6592c92` (run record "RTL freeze").
The verdict of `signoff-1` is SIGNOFF FAIL, and `make signoff` ended with `signoff: failed:
signoff rules-report clock-tree`. The block misses timing, routing, DRC, LVS (router
shorts), IR drop, slew and the RTL comparison, each listed with its figure in `signoff/pending`.
Fifteen further checks failed only because the pending list still held rows written before the
final views existed; they pass on the final views, and those rows are gone now. No ECO has run
on the routed database.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Bench runs (RTL) | all pass | 15 of 15 items pass | run `signoff-1`, commit `2d5f340` |
| Query latency, uncontended | 44 cycles | 44 | bench `test=latency`, commit `6592c92` |
| Walker-cycles per query, sustained | 48 | 62.5 (missed) | bench `test=workload`, commit `6592c92` |
| Insert interval, sustained | 32 cycles | 32 | bench `test=workload`, commit `6592c92` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 17 of 20 (one by a hung bench); three survive in each draw | run `signoff-1`, commit `2d5f340` |
| Coverage of the RTL | 90% lines and branches | 100% lines, 98.5% branches | `signoff run --only coverage`, RTL of commit `6592c92` |
| Synthesized cells | 1.5 times the locked planned size (150,000) | 130,778 logic cells, 142,358 in all (pass) | `signoff run --only size` on the netlist of run `synth-w4` |
| Placed instances | about 50,000 | 155,864 before the tree; 173,745 after the tree and 14,454 hold buffers (missed) | runs `place-w4-3`, `cts-1` |
| Utilization at floorplan | 52% | 51.9% | `make check-utilization` on the floorplan of run `place-w4-3` |
| Scan chains | eight, lengths within one flop | 2,302 or 2,301 flops; all eight shift correctly on the final netlist | run `scan-1`; `make scan-shift` in run `signoff-1` |
| Setup WNS at SS (func) | 0 | -233.5 ps on the routed database, 5,375 of 38,427 endpoints (missed); -162.3 ps at global route | runs `signoff-1`, `grt-3` |
| Hold WNS (func and shift, SS, TT, FF) | 0 | func -99.0 ps (SS), -90.1 ps (FF); shift -362.8 ps (SS), from the fabric tree's 430 ps shorter insertion (missed) | run `signoff-1` |
| Insertion delay at SS, FF, TT | 350 ps | 585.1, 397.6, 465.2 ps, extracted wires (missed) | `make clock-tree` in run `signoff-1` |
| Skew at SS, FF, TT | 80 ps | 139.1, 100.0, 113.2 ps, extracted wires (missed) | `make clock-tree` in run `signoff-1` |
| Global routing overflow | 0 | 0 after two rip-up passes | run `grt-3` |
| SLVT share | 35% | 12.4% of logic cells | `make check-slvt-share` on run `place-w4-3` |
| Reset X simulation | no unknown control output | pass | `make check-reset-x` on the final netlist in run `signoff-1` |
| Detailed routing, DRC, LVS, antennas | clean | 62,667 router violations after one pass; DRC 1,314 judged markers on 141 of 704 windows; LVS 3,495 shorts, no opens; antennas pass (the kit has no rules) (missed) | runs `route-4`, `signoff-1` |
| Logic checks on the final netlist | pass | equiv, structure, crossings, gatesim (22 runs), placement, macros, grid pass; rtl fails (12,162 of 16,101 registers, naming in synthesis) | run `signoff-1` |
| Static IR drop | 3% per rail | 3.39% VDD, 3.11% VSS, worst at the insert queue macro (missed) | run `signoff-1` |
| Slew | 320 ps data, 60 ps clock | 654.7 ps on scan enable pins (3,182 pins at SS); 106.4 ps on 41 clock pins at TT (missed) | run `signoff-1` |
| Rules report (trunks, reserved tracks, padding) | 0, 0, 0 | 0, 0, 0 on the timed placement of run `place-w4-3`; on the routed database the report stops with a Tcl error in its wire walk (missed) | `make rules-report` in run `signoff-1` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oce.sv` is the top |
| `sram/` | The project's own models of the three macro kinds |
| `tb/` | The self-checking top-level testbench |
| `model/` | The reference model, the workload scene, and the Murphi models of the insert protocol |
| `flow/` | Constraints by mode, and the Yosys, OpenROAD and KLayout scripts, one per stage |
| `checks/` | The project's own checks of the limits that the sign-off command does not measure, with their self-tests |
| `signoff/` | The sign-off configuration, the locked limits and the open items |
| `doc/` | The specification and the integration documents |
| `runs/` | The table of runs and a record of each run that decided something |
| `tests/cases/` | Inputs that the project's own checks use |

The specification is `doc/plan.rst` with `doc/physical.rst`; what is seen at the ports
and registers is `doc/interface.rst`.

## Tools

The project needs the machine's installed tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7 kit under `$PDK_ROOT`
and `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's
sign-off. Only a `signoff` verdict of SIGNOFF PASS counts as signed off. `make model`
also needs Rumur (Debian package `rumur`).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: the model's self-tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make place` | Synthesis, floorplan with power grid and rules, and placement with timing repair |
| `make gds` | The stages after placement: `scan` (stitching), `cts` (tree, hold and setup repair), `grt` (global routing), `route` (detailed routing), `final` (fill and final views) and `gds` |
| `make signoff` | `signoff run signoff/oce.toml` on the final database and GDS (both modes, every corner), then the project's own checks: `checks`, `rules-report`, `scan-shift` on the final netlist and `clock-tree`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks-selftest`, `make scan-shift-selftest`, `make clock-tree-selftest` | Each own check on an input made bad on purpose, which it must fail |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `checks/report_excerpt.py REPORT RUN OUT` | Writes a short excerpt of a sign-off report (status and failing items of each check, figures) for the run records; the excerpt names this script as its generator |

`build/` holds every result. Each stage keeps a SHA-256 of its inputs and runs again only when
they change. `.ci/run` installs what CI needs and runs `make ci`.

The detailed routing stage peaks at 47.8 GB in its first pass at eight threads (runs `route-2`
and `route-3`), the whole memory of the 48 GB machine it ran on, which had a 24 GB swap file added
as a guard. A smaller machine needs fewer threads or more swap.

## What is open

- Detailed routing stops after one pass of about two hours at eight threads and 47.8 GB, and
  leaves 62,667 violations (run `route-4`), 62% of the listed ones on M2. They give the 3,495
  shorts of LVS (one between VDD and VSS) and the DRC markers (1,314 judged on the windows
  drawn). More passes, or a smaller design, are needed before anything else at the layout.
- Setup misses by 233.5 ps on the routed database and functional hold by 99.0 ps; no ECO on the
  routed database has run yet. In shift mode, where the tester drives both clocks from one
  source, the `fabric_clk` tree's insertion is about 430 ps below `core_clk`'s, so paths from
  fabric flops into the core domain miss hold by up to 362.8 ps. The fabric tree needs balancing
  against a shorter core tree.
- The scan enable net reaches the walker stacks' flops with 655 ps of slew (3,182 pins over the
  320 ps limit at SS): repair does not buffer it, since the flow leaves it free.
- Static IR drop is 3.39% on VDD and 3.11% on VSS against 3%, worst at the insert queue macro
  at the west end, below the macro row.
- Run `signoff-1` failed fifteen checks only on pending rows written before the final views
  existed; the rows are removed, and the next whole run is to show the pending list and the
  failures agreeing.
- The sign-off command's RTL comparison fails on the final netlist, as on the tree stage's: synthesis widens ten
  register arrays as memories and names about 2,500 flops after the wrong RTL bit. Mapping the
  arrays before generic synthesis names them right on the modules tried, and reruns every stage.
- The rules report stops on the routed database with a Tcl error in its walk over routed wires
  (`odb::dbWire_getShape`, wrong number of arguments), so routed trunks and reserved tracks are
  not counted. The walk is in the rules script, which the floorplan, placement and global routing
  stages read, so the fix reruns them.
- The functional constraints time `scan_out[7]` against `core_clk`, though a fabric flop launches
  it; the crossing stands on its reason alone until the constraints change.
- The clock tree misses both limits (585.1 ps of insertion and 139.1 ps of skew at the slow
  corner, extracted wires, run `signoff-1`). The tree builder gives every clock gate a subtree and balances the free flops
  against them with delay buffers. The fix is the planned own trunk with the clock gates at the
  leaf level of each tap (physical plan, Clock tree as built).
- The global router gave all 2,352 clock nets the clock layer range M6 to M7, not only the
  trunks that the rules script marks, so the nets beside the clock gates climbed to M6 and M7.
  Clock nets now take the signal range (setup -172 ps and hold -117 ps at global route, against
  -403 and -260 before), and the trunks are no longer on M6 and M7, which the rules report will
  count until they get a rule of their own (run record "First full pass").
- The block is about three times its planned size: four walkers, the lowest legal setting,
  give 142,000 cells after synthesis and 173,745 instances after the tree, against about 50,000
  placed instances planned. A smaller walker is the next architecture change.
- The sustained rate is 62.5 walker-cycles per query against 48, because successive queries
  wait for the same busy distance unit.
- Three mutants survive in each draw (run `signoff-1`). In the general draw: the distance
  unit's empty-scan term (a leaf is written before its node's mask, and nothing removes points,
  so no empty leaf seems to reach the scan; not proved), the queue macro's inverted write clock
  (the write moves half a cycle, and no read meets a write on one address at one edge), and one
  walker's turn between its contexts (latency with two queries in a walker, which has no stated
  bound). In the control draw: a crossbar grant term that changes only timing and the order of
  tied points, which the interface leaves free, and two lost stack clears at levels 5 and 7,
  whose stale entries are dead once the search moves up. The latency run now catches the fourth
  control survivor of the earlier run, an inverted root-level stack write.
- The `core_clk` pin reaches 0.25 um below the die edge (GRT-0036); moving it reruns placement.
- The CI's placement stage skips the timing-driven passes, which take over an hour at this
  size; it judges constraints, legality and the floorplan, not slack. CI took 40 minutes on five cores with an empty HOME at commit `2d5f340`.
