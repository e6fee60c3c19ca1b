# Argentino-OCE

Argentino-OCE is the octree map and five-nearest-neighbour engine of a lidar mapping SoC.
It keeps map-frame points in an eight-level octree held in nine SRAM macros and answers
five-nearest-neighbour queries against it while new points are inserted, at 800 MHz on
ASAP7. The top level is `oce`, implemented flat, with query and insert streams on the west
edge, results on the east and an AHB-Lite slave for configuration on the south.

![routed layout](runs/route5.png)

The picture is the routed database of run `route-5` before fill (run record "Closure pass 1"):
the macro row along the north edge, the logic band below it, the insert queue macro at the west
end.

**Status: not signed off.** The last whole sign-off is run `signoff-1` (SIGNOFF FAIL, commit
`2d5f340`, run record "Detailed routing and the first whole sign-off"), and its figures below
stand until the next whole run. Since then the closure pass (run record "Closure pass 1") rebuilt
every stage up to detailed routing from commit `2a2100c` (the tree stage from commit `6b3693b`, the
route stage from `f40cbbd`), with the clock gates copied to the leaf
level, a fabric tree balanced to the core tree, a routable placement and global route, and
resumable detailed routing. That pass has not reached the final views, so no sign-off figure
comes from it yet; its stage figures are in the table with their runs. Each miss is listed with
its figure in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Bench runs (RTL) | all pass | 15 of 15 items pass | run `mutants-tb2`'s bench at commit `61d69b0` |
| Query latency, uncontended | 44 cycles | 44 | bench `test=latency`, commit `61d69b0` |
| Query latency beside a second query in its walker | 12 cycles over alone | 9 cycles over alone | bench `test=latency`, commit `61d69b0` |
| Walker-cycles per query, sustained | 48 | 62.5 (missed); about 51.9 in a trial of the shared leaf scan, not implemented | bench `test=workload`, commit `6592c92`; Shared leaf scan proposal |
| Insert interval, sustained | 32 cycles | 32 | bench `test=workload`, commit `6592c92` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors are argued in the verification plan | run `mutants-tb2`, commit `61d69b0` |
| Coverage of the RTL | 90% lines and branches | 100% lines, 98.5% branches | `signoff run --only coverage`, RTL of commit `6592c92` |
| Synthesized cells | 1.5 times the planned 142,000 (213,000) | 143,129 (run `synth-2`); 145,030 with equal registers kept apart (commit `3321560`, trial build) | `synth_stat.txt` of each |
| Die area | 67,213 um2 | 67,212.6 um2 (317.52 x 211.68 um, typed into the floorplan) | run `synth-2`'s floorplan |
| Utilization at floorplan | 52% | 52.0% (run `synth-2`); 52.3% with equal registers kept apart (trial floorplan of commit `3321560`, missed) | floorplan logs |
| RTL comparison | pass | 4,519 of 18,432 registers differ on the floorplan of `synth-2`; pass on the floorplan of the trial build of commit `3321560`; 12,162 of 16,101 on the final netlist of `signoff-1` (missed) | `signoff run --only rtl` on each floorplan |
| Scan chains | eight, lengths within one flop | 2,302 or 2,301 flops; all eight shift correctly on the final netlist | run `scan-1`; `make scan-shift` in run `signoff-1` |
| Setup WNS at SS (func) | 0 | -196.2 ps on the routed database with extracted wires, 5,798 endpoints (run `route-5`, before any ECO); -41.8 ps after the ECO's repair, before rerouting, which did not complete (run `eco-3`); -208.9 ps at global route (run `grt-4`); -233.5 ps on `signoff-1` (missed) | `flow/eco.tcl`'s first report on run `route-5`; runs `grt-4`, `signoff-1` |
| Hold WNS (func and shift, SS, TT, FF) | 0 | -22.2 ps on the routed database, 30 endpoints, flow constraints with the crossings timed (run `route-5`); shift not yet timed on it; on `signoff-1`: func -99.0 ps (SS), shift -362.8 ps (SS) (missed) | `flow/eco.tcl`'s first report on run `route-5`; run `signoff-1` |
| Mean clock arrival, core and fabric, at SS | balanced for shift | 441.3 and 451.1 ps, estimated wires (run `cts-2`); about 505 and 72 ps on `signoff-1` | runs `cts-2`, `signoff-1` |
| Insertion delay at SS, FF, TT | 350 ps | 466.7, 278.4, 344.9 ps on the routed database, extracted wires (SS missed); 585.1, 397.6, 465.2 ps on `signoff-1` | `make clock-tree CLOCK_DB=build/flow/5_route.odb` on run `route-5`; run `signoff-1` |
| Skew at SS, FF, TT | 80 ps | 95.4, 56.7, 70.1 ps on the routed database, extracted wires (SS missed); 139.1, 100.0, 113.2 ps on `signoff-1` | as above |
| Hold buffers after the tree | as few as the skew needs | 10,881 (run `cts-2`), against 14,454 (run `cts-1`); 7,705 of them on scan inputs | runs `cts-2`, `cts-1` |
| Global routing overflow | 0 | 0 after one extra iteration, with 50% of M2 and 35% of M3 kept free | run `grt-4` |
| SLVT share | 35% | 12.5% of logic cells | `make check-slvt-share` in run `signoff-1` |
| Reset X simulation | no unknown control output | pass | `make check-reset-x` on the final netlist in run `signoff-1` |
| Detailed routing, DRC, LVS, antennas | clean | 2 router violations after 31 passes in 1 h 22 min of routing (M4 spacing at the stacked node macros); DRC and LVS not yet run on it; on `signoff-1`: 62,667 router violations after one pass, DRC 1,314 judged markers, LVS 3,495 shorts (missed) | run `route-5`; run `signoff-1` |
| Logic checks on the final netlist | pass | equiv, structure, crossings, gatesim (22 runs), placement, macros, grid pass | run `signoff-1` |
| Static IR drop | 3% per rail | 3.39% VDD, 3.11% VSS, worst at the insert queue macro (missed); M7 straps now at half the pitch, not yet measured | run `signoff-1` |
| Slew | 320 ps data, 60 ps clock | 654.7 ps on scan enable pins (3,182 pins at SS); 106.4 ps on 41 clock pins at TT (missed); test pin trees now repaired after the tree, not yet measured | run `signoff-1` |
| Rules report (trunks, reserved tracks, padding) | 0, 0, 0 | 353, 0, 0 on the routed database: 135 trunk nets have wire below M6 (missed) | `checks/rules_report.tcl` on `5_route.odb` of run `route-5` |
| CI | passes with an empty HOME | pass in 24 min 45 s on five cores (40 min at `2d5f340`) | `.ci/run` on a fresh clone of commit `2a76399`, HOME empty |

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
| `make gds` | The stages after placement: `scan` (stitching), `cts` (leaf-level clock gates, scan order by leaf driver, tree, hold and setup repair), `grt` (global routing), `route` (detailed routing, resumable), `eco` (setup and hold repair on the routed database), `final` (fill and final views) and `gds` |
| `make views` | The hand-off views of the final database: netlists, LEF abstract with its reserved-track check, Liberty models at SS, TT and FF, SPEF and the mode SDCs (also run by `make signoff`) |
| `make signoff` | `signoff run signoff/oce.toml` on the final database and GDS (both modes, every corner), then the project's own checks: `checks`, `rules-report`, `scan-shift` on the final netlist, `clock-tree` and `views`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks-selftest`, `make scan-shift-selftest`, `make clock-tree-selftest` | Each own check on an input made bad on purpose, which it must fail |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `checks/report_excerpt.py REPORT RUN OUT` | Writes a short excerpt of a sign-off report (status and failing items of each check, figures) for the run records; the excerpt names this script as its generator |

`build/` holds every result. The route stage writes its database after every router pass, and a
later `make route` with unchanged inputs resumes from the newest of them. Each stage keeps a SHA-256 of its inputs and runs again only when
they change. `.ci/run` installs what CI needs and runs `make ci`.

The detailed routing stage peaks at 47.8 GB in its first pass at eight threads (runs `route-2`,
`route-3` and `route-5`), the whole memory of the 48 GB machine it ran on, and pushed up to 12 GB
into a 24 GB swap file added by hand in its later passes. A smaller machine needs fewer threads
or more swap.

## What is open

- The closure pass routed to two violations (run `route-5`, run record "Closure pass 1") but did
  not reach fill or the final views; its three ECO runs are described in that record. The next pass
  rebuilds every stage from synthesis, since synthesis, the tree stage and the scan order have
  changed since its global route: equal registers kept apart (RTL comparison), a buffer and
  repeaters from the `core_clk` pin to the tree's root (mean core arrival 441.3 to 417.7 ps on the
  tree stage's database), SRAM clocks beside their nearest leaf driver, and each scan chain
  reordered by leaf driver, which removed 6,498 of the 10,881 hold buffers in a trial on the tree
  stage's database (the reordered chains shift correctly: 0 of 8 chains fail).
- Keeping equal registers apart, which makes the RTL comparison pass, also costs 1,901 cells
  (145,030 against 143,129) and puts the frozen outline at 52.3% utilization against the 52%
  of the project's own check. Only 21 of the extra cells are flops; the rest are not yet traced
  (the keep attribute may also stop synthesis from folding enables and resets into the flops).
- Two router violations remain (run `route-5`): M4 spacing where the lowest read data pin of
  an upper node macro meets the node macro stacked under it with no gap. A gap between the
  stacked macros is the floorplan fix, not yet made: the project's floorplan check (run in CI)
  holds the lower node macro at exactly 42 um below the north edge and must change with it; 26
  router passes did not clear them.
- The rules report counts 353 trunk segments below M6 beyond pin access on 135 trunk nets of the
  routed database (for example 60 um of M4 on a net between two tree levels); whether the global
  route or the detailed router put them there is not yet read. With the report failing on the
  routed database, its planted trunk fault has no passing baseline and was not run.
- The ECO stage (`flow/eco.tcl`) has not completed on the full design. Its third run (`eco-3`)
  took setup on the routed database from -196.2 to -41.8 ps by sizing and threshold swaps alone
  (hold +5.5 ps with 11 buffers), then stopped when the incremental global route of the changed
  nets ended with congestion (GRT-0116), before detailed routing. The stage now allows that
  congestion; rebuffering stays off, since it stopped the first two runs (RSZ-0074). A fourth
  run (`eco-4`) got past it and was stopped by hand 30% into its first router pass over the
  8,696 changed nets, so no ECO has written a database yet.
- Setup at global routing is -208.9 ps (run `grt-4`), beyond the 5% of the period at which
  detailed routing should start. The worst paths end at the enables of the copied clock gates:
  a copy's clock arrives one leaf driver before its flops' clocks, and the enables' drivers were
  left small, since the tree stage's setup repair covers the worst fifth of the failing
  endpoints only.
- The clock tree misses its limits at the slow corner on the routed database: 466.7 ps of
  insertion and 95.4 ps of skew against 350 and 80 ps (extracted wires; FF and TT pass). The
  tree is seven buffers deep, and the pin trunk of commit `e71d580` is not yet in a full run.
  Clock slew on extracted wires is not yet measured on this tree.
- Static IR drop was 3.39% on VDD and 3.11% on VSS (run `signoff-1`); the M7 straps are now at
  half the pitch, not yet measured.
- The sustained rate is 62.5 walker-cycles per query against 48. The shared leaf scan (Shared
  leaf scan proposal) reaches about 51.9 in a trial and adds 20,000 to 28,000 cells that do not
  fit the frozen outline; its design review (Design review, Shared leaf scan review) found seven
  faults, so it is not implemented. A walker change for the rest of the gap is still to be found.
- The block is about three times the first estimate of its size. The locked planned size is now
  the first synthesis at four walkers (142,000 cells), and the outline is frozen at 67,213 um2.
- Five mutants survive (run `mutants-tb2`), each argued in the verification plan (Surviving
  mutants); none of the arguments is proved by a tool.
- The hand-off views (`make views`) and their checks have run only on a small test design.
- The CI's placement stage skips the timing-driven passes; it judges constraints, legality and
  the floorplan, not slack. CI took 24 min 45 s on five cores with an empty HOME at commit
  `2a76399`, against the aim of 20; its mutant draw and the flow through global placement take
  most of it.
