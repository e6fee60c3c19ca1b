# Argentino-OCE

Argentino-OCE is the octree map and five-nearest-neighbour engine of a lidar mapping SoC.
It keeps map-frame points in an eight-level octree held in nine SRAM macros and answers
five-nearest-neighbour queries against it while new points are inserted, at 800 MHz on
ASAP7. The top level is `oce`, implemented flat, with query and insert streams on the west
edge, results on the east and an AHB-Lite slave for configuration on the south.

![final layout](runs/closure2_final.png)

The picture is the final database of closure pass 2 (run `eco-6` with fill, run record "Closure
pass 2"): the macro row along the north edge, the logic band below it, the insert queue macro at
the west end.

**Status: not signed off.** The last whole sign-off is run `signoff-1` (SIGNOFF FAIL, commit
`2d5f340`, run record "Detailed routing and the first whole sign-off"). Closure pass 2 (run record
"Closure pass 2") rebuilt every stage from synthesis to the final views: the stages up to the
tree ran from commit `2a76399`, global and detailed routing from `fdf3a61`, and the ECO and the
final views from `183757c`. It routed to zero violations and closed hold on
its routed database; setup (-34.6 ps after the ECO), shift hold on two reset paths, data slew,
the clock tree's insertion, the
rules report's trunk count, the utilization at the floorplan and the sustained rate are still
missed. No whole `make signoff` has run on it. On its final database the sign-off command's rtl, routing,
DRC, LVS, IR and power checks pass and slack, clocks and electrical stay open (run
`closure2-checks`, `--only`, so no sign-off; excerpt in `runs/closure2_signoff.txt`). Each miss is listed with its figure in `signoff/pending`. The last whole run is still
`signoff-1`, but the pending rows follow run `closure2-checks` for every check it ran: the rows of
rtl, routing, DRC, LVS and IR were removed because those checks pass on the current final
database.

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
| Synthesized cells | 1.5 times the planned 142,000 (213,000) | 145,030 with equal registers kept apart, 11,754 of them mapping buffers that placement removes (run `synth-3`); 133,298 with those buffers taken out in synthesis (commit after this pass, trial build, not yet placed) | `synth_stat.txt` of each |
| Die area | 67,213 um2 | 67,212.6 um2 (317.52 x 211.68 um, typed into the floorplan) | run `synth-3`'s floorplan |
| Utilization at floorplan | 52% | 52.3% (run `synth-3`, missed: 1.3 points are mapping buffers that placement removes); 50.99% with ABC's `unbuffer` after sizing (trial build; the RTL comparison passes on it) | floorplan logs |
| RTL comparison | pass | pass on the final netlist (registers and outputs proved, 918 of 57,085 compare points rest on 20,000 random cycles); 12,162 of 16,101 registers differed on `signoff-1` | `signoff run --only rtl` on the final database of run `eco-6` (run `closure2-checks`) |
| Scan chains | eight, lengths within one flop | 2,304 or 2,303 flops, reordered by leaf driver at the tree stage; all eight shift correctly on the final netlist (0 of 8 fail, 4,865 cycles) | runs `scan-2`, `cts-3`; `make scan-shift` on the final netlist of run `eco-6` |
| Setup WNS at SS (func) | 0 | -34.6 ps on 120 of 40,550 endpoints on the final database (same figure in the ECO's own report; -61.9 ps and 254 endpoints on the routed database of `route-6`; -7.4 ps at global routing, run `grt-5`); -233.5 ps on `signoff-1` (missed) | `signoff run --only slack` on the final database of run `eco-6` (run `closure2-checks`); runs `grt-5`, `signoff-1` |
| Hold WNS (func and shift, SS, TT, FF) | 0 | functional: pass at SS, TT and FF; shift: -66.3, -54.6, -47.7 ps at SS, TT, FF on 2 endpoints, `core_rst_n` to the core reset synchronizer (missed); on `signoff-1`: func -99.0 ps, shift -362.8 ps at SS | `signoff run --only slack` on the final database of run `eco-6` (run `closure2-checks`); run `signoff-1` |
| Mean clock arrival, core and fabric, at SS | balanced for shift | 419.8 and 409.3 ps, estimated wires, 12 chain buffers (run `cts-3`); about 505 and 72 ps on `signoff-1` | runs `cts-3`, `signoff-1` |
| Insertion delay at SS, FF, TT | 350 ps | 486.7, 307.0, 371.3 ps on the final database, extracted wires (SS and TT missed; earliest flop 406.9 ps at SS on the routed database); 585.1, 397.6, 465.2 ps on `signoff-1` | `make clock-tree` on the final database of run `eco-6`; run `signoff-1` |
| Skew at SS, FF, TT | 80 ps | 80.4, 57.9, 65.4 ps on the final database, extracted wires (SS missed by 0.4 ps); 139.1, 100.0, 113.2 ps on `signoff-1` | as above |
| Hold buffers after the tree | as few as the skew needs | 3,680 (run `cts-3`, chains reordered by leaf driver), against 10,881 (run `cts-2`) and 14,454 (run `cts-1`) | runs `cts-3`, `cts-2`, `cts-1` |
| Global routing overflow | 0 | 0 after one extra iteration, with 50% of M2 and 35% of M3 kept free; setup -7.4 ps after repair at global routing | run `grt-5` |
| SLVT share | 35% | 15.35% of logic cells | `make check-slvt-share` on the final database of run `eco-6` |
| Reset X simulation | no unknown control output | pass | `make check-reset-x` on the final netlist of run `eco-6` |
| Detailed routing, DRC, LVS, antennas | clean | 0 router violations after five passes in 1 h 21 min of routing (run `route-6`) and after the ECO (run `eco-6`); the sign-off command's routing check passes, DRC passes on the 141 windows drawn (53,993 markers in 16 rules that stock blocks break too are not judged), LVS passes (metal and vias traced to the cells' pins; the kit has no device deck); on `signoff-1`: 62,667 router violations after one pass, DRC 1,314 judged markers, LVS 3,495 shorts | runs `route-6`, `eco-6`; `signoff run --only routing,drc,lvs` on the final database (run `closure2-checks`, excerpt `runs/closure2_signoff.txt`) |
| Logic checks on the final netlist | pass | equiv, structure, crossings, gatesim (22 runs), placement, macros, grid pass | run `signoff-1` |
| Static IR drop | 3% per rail | 2.67% VDD (18.7 mV), 2.36% VSS (16.5 mV), static with ideal supplies on the M9 pins, with the M7 straps at half the pitch; 3.39% and 3.11% on `signoff-1` | `signoff run --only ir` on the final database of run `eco-6` (run `closure2-checks`) |
| Slew | 320 ps data, 60 ps clock | data: 568.9 ps, 1,723 pins over at SS (missed; the scan enable pins are no longer the worst); clock: 64.0 ps on 64 clock pins at TT, SS and FF pass (missed; 106.4 ps on 41 pins on `signoff-1`) | `signoff run --only electrical,clocks` on the final database of run `eco-6` (run `closure2-checks`); run `signoff-1` |
| Rules report (trunks, reserved tracks, padding) | 0, 0, 0 | 126, 0, 0 on the final database: trunk wire below M6 in short jogs of via stacks near pins (123 segments, 204 um on 80 nets on the routed database; 353 in run `route-5`) (missed) | `make rules-report` on the final database of run `eco-6` |
| CI | passes with an empty HOME, aim 20 min | pass in 21 min 36 s on five cores with the RTL checks beside the flow through global placement (20 min 6 s at `de25bae` and 19 min 10 s at `19cb638`, each beside a sign-off run; 24 min 45 s one after the other at `2a76399`; 40 min at `2d5f340`) | `.ci/run` on a fresh clone of commit `fa0e195`, HOME empty |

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

- No whole `make signoff` has run on closure pass 2. The sign-off command's checks that ran on
  its final database are recorded in the run record "Closure pass 2"; the rest (logic checks,
  crossings, scan, the record) still carry the figures of `signoff-1`.
- Setup misses by 34.6 ps on 120 endpoints after the ECO (run `closure2-checks`, the same figure
  as the ECO's own report), and shift hold by 66.3 ps on two paths from `core_rst_n` to the
  core reset synchronizer. The ECO
  sizes and swaps threshold flavours only, because rebuffering on incremental global routes
  stopped the resizer in earlier runs (RSZ-0074); a second round or buffering is the next step.
- The clock tree misses its insertion limit at SS and TT on the routed database (487.3 and
  371.8 ps against 350 ps; FF 307.5 ps passes) and skew at SS by 0.4 ps (80.4 ps). The earliest
  flop is at 406.9 ps at SS, so the tree is too deep as built: a trunk of four BUFx16f from the
  southwest pin (about 133 ps), five BUFx12 levels (about 190 ps), a BUFx8 leaf buffer and the
  leaf driver. A flatter tree of fewer, stronger levels has not been tried. The SRAM clock pins are
  the latest sinks; driving their buffers one tree level higher brought them from 465-494 to
  379-426 ps in a trial on the tree database (run `cts-try-a`), not yet in a full run. Clock
  buffers and gates of the SLVT flavour took the flops' arrivals from 417.5-484.6 to 353.9-411.2
  ps in another trial on that database (run `cts-try-b`, estimated wires), not yet committed.
- The rules report counts 126 trunk segments below M6 beyond the 1 um pin-access box on the final
  database (123 on the routed one, 353 in `route-5`). Since the global routing stage routes the
  trunks again with M2 to M5 closed, the rest are the detailed router's via stacks from clock
  buffer and gate pins up to M6, which jog on M3 to M5 just outside the box (the longest 7.8 um).
  With the report failing on every routed database, its planted trunk fault has no passing
  baseline and was not run.
- Utilization at the floorplan is 52.3% against 52%. Keeping equal registers apart costs 21
  flops, and ABC's mapping for a slightly different input gives about 1,300 to 1,900 more cells.
  The count also holds 11,754 mapping buffers that placement removes first. ABC's own `unbuffer`
  after its sizing gives 133,298 cells and 50.99% in a trial build, where the RTL comparison
  passes; it is committed after this pass and has not been placed.
- Data slew is over 320 ps on 1,723 pins at SS (worst 568.9 ps) on the final database. The worst
  are the 70 loads of one placement buffer; slew is repaired only at placement and the tree
  stage, on estimated wires, and neither global routing nor the ECO repairs it yet.
- The `core_clk` pin centre lies between two M5 tracks (DRT-0422). The ECO now routes its net
  anew; a pin on a track is the floorplan fix, not yet made.
- The sustained rate is 62.5 walker-cycles per query against 48. The shared leaf scan (Shared
  leaf scan proposal) reaches about 51.9 in a trial and adds 20,000 to 28,000 cells that do not
  fit the frozen outline; its design review (Design review, Shared leaf scan review) found seven
  faults, so it is not implemented. A walker change for the rest of the gap is still to be found.
- The block is about three times the first estimate of its size. The locked planned size is now
  the first synthesis at four walkers (142,000 cells), and the outline is frozen at 67,213 um2.
- Five mutants survive (run `mutants-tb2`), each argued in the verification plan (Surviving
  mutants); none of the arguments is proved by a tool.
- The hand-off views (`make views`) were built from the final database of closure pass 2, whose
  timing still misses: the abstract's reserved-track check passes (and its self-test fails every
  planted fault), and the Liberty models differ from the block at the ports by at most 40.4,
  28.5 and 22.2 ps at SS, TT and FF (`runs/closure2_views.txt`). They are not a release.
- The CI's placement stage skips the timing-driven passes; it judges constraints, legality and
  the floorplan, not slack. CI took 21 min 36 s on five cores with an empty HOME at commit
  `fa0e195`, where the RTL checks run beside the flow through global placement (24 min 45 s one
  after the other), still above the aim of 20 minutes.
