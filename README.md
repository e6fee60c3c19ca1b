# Argentino-OCE

Argentino-OCE is the octree map and five-nearest-neighbour engine of a lidar mapping SoC.
It keeps map-frame points in an eight-level octree held in nine SRAM macros and answers
five-nearest-neighbour queries against it while new points are inserted, at 800 MHz on
ASAP7. The top level is `oce`, implemented flat, with query and insert streams on the west
edge, results on the east and an AHB-Lite slave for configuration on the south.

![final layout](runs/closure5_final.png)

The picture is the final database of closure pass 5 (run `eco3-1` with fill, run record "Closure
pass 5"): the macro row along the north edge, the logic band below it, the insert queue macro at
the west end.

**Status: not signed off.** Release 1.1 (tag `v1.1`) is the final database of closure pass 5.
Its whole sign-off is run `release-1.1`: `make signoff SIGNOFF_ARGS=--record` in a fresh clone of
commit `02a212e`, which kept every stage by its input stamps (run record "Release 1.1: the whole
sign-off and the release run").

- The sign-off command's verdict is **SIGNOFF OPEN**. 27 checks pass, setup (+5.7 ps at SS),
  hold (+7.0 ps) and electrical among them. Only the sustained rate goal stays open, under its row
  in `signoff/pending`.
- The release run on the commit that records it (`signoff run --release`, run
  `release-1.1-bars`) is **SIGNOFF FAIL**, on the rate goal alone, since
  the release bars allow nothing open; its `record` check passes against that run's figures.
- Of the project's own checks, utilization, SLVT share, reset X and scan shift pass. The clock
  tree insertion at SS (378.7 ps against 350 ps) and the rules report's trunk count (139) miss,
  so `make signoff` fails (`signoff: failed: rules-report clock-tree`).

The stages from synthesis to the route are those that closure pass 3 built from an empty build
folder at commit `11857c4`; closure passes 4 and 5 added the three ECO rounds on that route. No
`make signoff` has run with `build/` empty at the released commit (see What is open). Release
1.0 (tag `v1.0`, the final database of closure pass 3) keeps its own record and pending rows.

Commits after the tag change the build chain (closure pass 6, run record "Closure pass 6: clock
trunks routed first and held fixed"). A new stage, `trunk`, detail-routes the clock trunk nets
alone between global and detailed routing, and routes again, net by net, each trunk net that the
rules report then lists. The route stage and the ECO rounds hold the trunk wires fixed while they
route the rest. The stages up to `grt` are unchanged. At commit `db22d36` the new chain was built
through `gds` (runs `trunk-4`, `route-8`, `eco-9`, `eco2-2`, `eco3-2`):

- The rules report gives 0, 0 and 0 on the routed database, after each ECO round and on the final
  database, where release 1.1 had 139 trunk segments.
- Setup is worse: the sign-off command's slack check on the new final database (run `slack-6`,
  excerpt `runs/closure6_signoff.txt`) gives -11.3 ps at SS in func on 15 of 40,667 endpoints,
  where release 1.1 passes by 5.7 ps. Hold passes by +8.3 ps. Clock insertion at SS is 382.1 ps
  (378.7 ps in release 1.1).
- No whole sign-off has run on the new final database.

So the README's targets, picture and release are still those of release 1.1, built by the chain
as it was at the tag.

Each miss is listed below with its figure, cause and attempts, and in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Bench runs (RTL) | all pass | 15 of 15 items pass (the resets run now holds a result across the slave reset, so it no longer passes or fails by seed) | run `release-1.1`; the CI rehearsal of commit `02a212e` |
| Query latency, uncontended | 44 cycles | 44 | bench `test=latency`, commit `61d69b0` |
| Query latency beside a second query in its walker | 12 cycles over alone | 9 cycles over alone | bench `test=latency`, commit `61d69b0` |
| Walker-cycles per query, sustained | 48 | 62.48 (missed); trials of three attempts: shared leaf scan about 51.9, a context that leaves its scan at the grant 55.8 to 56.3, a deferred refused leaf 62.3 to 62.9 | run `release-1.1`; run record "Sustained query rate: three attempts" |
| Insert interval, sustained | 32 cycles | 32 | bench `test=workload`, commit `6592c92` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors are argued in the verification plan | run `release-1.1` (as runs `release-1`, `mutants-tb2` and the CI rehearsal of `ed37c28`) |
| Coverage of the RTL | 90% lines and branches | 100% lines, 98.5% branches | run `release-1.1` |
| Synthesized cells | 1.5 times the planned 142,000 (213,000) | 133,298 with 142 mapping buffers (ABC `unbuffer` after sizing; 145,030 with 11,754 buffers in run `synth-3`) | `synth_stat.txt` of run `synth-4` |
| Die area | 67,213 um2 | 67,212.6 um2 (317.52 x 211.68 um, typed into the floorplan) | run `synth-4`'s floorplan |
| Utilization at floorplan | 52% | 51.0% (50.99% by the own check; 52.3% in run `synth-3`) | `make check-utilization` on run `synth-4`'s floorplan, in run `release-1.1` |
| RTL comparison | pass | pass on the final netlist (165 of 165 outputs and 17,592 of 18,504 registers' next states proved; 912 of 57,085 compare points rest on 64 random runs of 20,000 cycles, with no difference; 423 in release 1.0); 12,162 of 16,101 registers differed on `signoff-1` | run `release-1.1` on the final database of run `eco3-1` |
| Scan chains | eight, lengths within one flop | 2,304 or 2,303 flops, reordered by leaf driver at the tree stage; all eight shift correctly on the final netlist (0 of 8 fail, 4,865 cycles) | `make scan-shift` on the final netlist of run `eco3-1`, in run `release-1.1` |
| Setup WNS at SS (func) | 0 | +5.7 ps (pass; +245.6 ps at TT, +349.9 ps at FF); release 1.0: -30.0 ps on 123 of 40,667 endpoints; closure pass 4: -10.6 ps on 8; -233.5 ps on `signoff-1` | run `release-1.1` on the final database of run `eco3-1`; runs `release-1`, `eco2-checks`, `signoff-1` |
| Hold WNS (func and shift, SS, TT, FF) | 0 | +7.0 ps, at FF in shift (pass in both modes at every corner); release 1.0: -0.4 ps at FF in shift on 1 endpoint; on `signoff-1`: func -99.0 ps, shift -362.8 ps at SS | run `release-1.1` on the final database of run `eco3-1`; runs `release-1`, `signoff-1` |
| Mean clock arrival, core and fabric, at SS | balanced for shift | 323.2 and 316.9 ps, estimated wires, 11 chain buffers (run `cts-4`); about 505 and 72 ps on `signoff-1` | runs `cts-4`, `signoff-1` |
| Insertion delay at SS, FF, TT | 350 ps | 378.7, 267.9, 304.5 ps on the final database, extracted wires (SS missed; FF and TT pass); 378.5, 267.8, 304.3 ps in release 1.0; 486.7, 307.0, 371.3 ps in closure pass 2; 585.1, 397.6, 465.2 ps on `signoff-1` | `make clock-tree` on the final database of run `eco3-1`, in run `release-1.1`; runs `release-1`, `signoff-1` |
| Skew at SS, FF, TT | 80 ps | 65.2, 52.5, 54.8 ps on the final database, extracted wires (pass); 80.4, 57.9, 65.4 ps in closure pass 2; 139.1, 100.0, 113.2 ps on `signoff-1` | as above |
| Hold buffers after the tree | as few as the skew needs | 1,640 (run `cts-4`, SLVT tree), against 3,680 (`cts-3`), 10,881 (`cts-2`) and 14,454 (`cts-1`) | runs `cts-4`, `cts-3`, `cts-2`, `cts-1` |
| Global routing overflow | 0 | 0 after the extra iterations, with 50% of M2 and 35% of M3 kept free; setup -24.8 ps after slew and setup repair at global routing | run `grt-6` |
| SLVT share | 35% | 16.89% of logic cells (the clock cells are SLVT) | `make check-slvt-share` on the final database of run `eco3-1`, in run `release-1.1` |
| Reset X simulation | no unknown control output | pass | `make check-reset-x` on the final netlist of run `eco3-1`, in run `release-1.1` |
| Detailed routing, DRC, LVS, antennas | clean | 0 router violations after five passes in 1 h 19 min of routing (run `route-7`) and after each ECO round (runs `eco-8`, `eco2-1`, `eco3-1`); DRC passes on the 141 windows drawn (54,456 markers in 16 rules that stock blocks break too are not judged), LVS passes (metal and vias traced to the cells' pins; the kit has no device deck), the kit has no antenna rules; on `signoff-1`: 62,667 router violations after one pass, DRC 1,314 judged markers, LVS 3,495 shorts | runs `route-7`, `eco-8`, `eco2-1`, `eco3-1`; run `release-1.1` on the final database (excerpt `runs/release11_signoff.txt`) |
| Logic and constraint checks on the final database | pass | equiv, structure, crossings, gatesim (22 runs), placement, macros, grid, corners, parasitics, sdc, constrained and exceptions pass | run `release-1.1` |
| Power at TT | (estimate for the SoC) | 74.6 mW, 60.7 mW of it in the macros (estimate) | run `release-1.1` on the final database of run `eco3-1` |
| Static IR drop | 3% per rail | 2.67% VDD (18.7 mV), 2.36% VSS (16.5 mV), static with ideal supplies on the M9 pins, with the M7 straps at half the pitch (estimate: the SRAM power rests on typical views); 3.39% and 3.11% on `signoff-1` | run `release-1.1` on the final database of run `eco3-1` |
| Slew | 320 ps data, 60 ps clock | data: pass in both modes at SS, TT and FF (the `test_mode` tree split in the ECO); release 1.0: 376.9 ps, 110 pins over at SS, every one a clock gate test input on the `test_mode` tree; clock: 58.0 ps at worst, and every item of the clocks check passes (106.4 ps on 41 pins on `signoff-1`) | run `release-1.1` on the final database of run `eco3-1`; runs `release-1`, `signoff-1` |
| Rules report (trunks, reserved tracks, padding) | 0, 0, 0 | 139, 0, 0 on the final database of release 1.1: trunk wire below M6 in short jogs of via stacks near pins (the 40 listed total 64.3 um, longest 5.9 um; the same 139 in release 1.0, 126 in closure pass 2, 353 in run `route-5`) (missed); 0, 0, 0 on every database of closure pass 6 from the route on (runs `route-8`, `eco-9`, `eco2-2`, `eco3-2` and its final database), not yet in a whole sign-off | `make rules-report` on the final database of run `eco3-1`, in run `release-1.1`; `checks/rules_report.tcl` on the databases of closure pass 6 at commit `db22d36` (run record "Closure pass 6: clock trunks routed first and held fixed") |
| Hand-off views | built, abstract check 0 | every view built; 0 M7 obstructions or pin shapes on the 1,241 reserved tracks; Liberty models within 37.6, 27.8 and 21.8 ps of the block at SS, TT and FF at the compared ports (38.1, 28.0, 22.3 ps in release 1.0) | `make views` in run `release-1.1` (`runs/release11_views.txt`) |
| CI | passes with an empty HOME, aim 20 min | pass in 16 min 26 s on five cores with an empty HOME at `2864907` (the records of closure pass 6), 16 min 45 s at `db22d36` (its chain), 17 min 28 s at `48651b8` (the trunk trial's commit), 16 min 55 s at the tag `v1.1` (commit `1e2d643`), and 18 min 29 s at `02a212e` beside a sign-off run; 19 min 19 s at `fe983a3`, 20 min 15 s at `c6a7554`, 19 min 29 s at `ed37c28` (21 min 36 s at `fa0e195`; 40 min at `2d5f340`); the aim is met seven times and missed by 15 s once | `.ci/run` on fresh clones of those commits, HOME empty |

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
| `make gds` | The stages after placement: `scan` (stitching), `cts` (leaf-level clock gates, scan order by leaf driver, tree, hold and setup repair), `grt` (global routing), `trunk` (the clock trunk nets detail-routed alone, and repaired net by net), `route` (detailed routing of the rest, with the trunk wires held fixed), `eco` (the `test_mode` tree split, slew, hold and setup repair on the routed database), `eco2` (a second such round on the ECO's own database), `eco3` (a third round, repairing to 10 ps more setup slack on `core_clk`), `reroute` (the detailed router once more with no net held, to repair what it could not see beside held trunk wires), `eco4` (cells on the failing setup paths swapped to their SLVT twin, with no wire changed), `final` (fill and final views) and `gds` |
| `make views` | The hand-off views of the final database: netlists, LEF abstract with its reserved-track check, Liberty models at SS, TT and FF, SPEF and the mode SDCs (also run by `make signoff`) |
| `make signoff` | `signoff run signoff/oce.toml` on the final database and GDS (both modes, every corner), then the project's own checks: `checks`, `rules-report`, `scan-shift` on the final netlist, `clock-tree` and `views`; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make checks-selftest`, `make scan-shift-selftest`, `make clock-tree-selftest` | Each own check on an input made bad on purpose, which it must fail |
| `make model` | The Murphi models (outside CI, about four minutes) |
| `checks/report_excerpt.py REPORT RUN OUT` | Writes a short excerpt of a sign-off report (status and failing items of each check, figures) for the run records; the excerpt names this script as its generator |

`build/` holds every result. Each stage keeps a SHA-256 of its inputs and runs again only when
they change. The route stage runs in one session of about an hour and a half; it can't resume from
the router's per-pass snapshots, since the trunk nets held fixed in them have no regular wiring. `.ci/run` installs what CI needs and runs `make ci`.

The detailed routing stage peaks at 47.8 GB in its first pass at eight threads (runs `route-2`,
`route-3` and `route-5`), the whole memory of the 48 GB machine it ran on, and pushed up to 12 GB
into a 24 GB swap file added by hand in its later passes. A smaller machine needs fewer threads
or more swap.

## Release 1.1

Tag `v1.1` holds the RTL frozen at four walkers, the bench, the model, the flow from synthesis
to the GDS with three ECO rounds, the project's own checks, the sign-off configuration, the
integration notes and the records of every run that decided something.

- **Figures.** The figures of this README and of the integration notes come from run
  `release-1.1`: `make signoff SIGNOFF_ARGS=--record` at commit `02a212e`, 1 h 53 min on the
  databases of closure pass 5. The release run `release-1.1-bars` ran at commit `d426022`, which
  carries that run's `runs/signoff.csv`. Both verdicts, their excerpts, the own checks' lines and
  the views' comparison are in the run record "Release 1.1: the whole sign-off and the release
  run".
- **Tag.** The tagged commit adds to `02a212e` only records, documents, the renewed
  `runs/signoff.csv` and the wording of the two own-check rows of `signoff/pending`. No flow input
  differs.
- **Sign-off.** The block is not signed off. The sign-off command gives SIGNOFF OPEN, with only
  the rate goal open, and the release bars SIGNOFF FAIL on
  that goal alone.
- **Open.** The sustained rate (62.5 against 48), insertion at SS (378.7 ps against 350 ps) and
  the rules report's trunk count (139) stay open in release 1.1. Each is listed below with its
  cause and attempts. Closure pass 6 brings the trunk count to 0 on a new final database that
  the sign-off command has not yet judged.
- **Closed since 1.0.** Setup (+5.7 ps, from -30.0 ps), shift hold (+7.0 ps, from -0.4 ps) and
  data slew on the `test_mode` tree (from 110 pins over 320 ps) pass.
- **Views.** `make views` builds the hand-off views into `build/views/`. None is committed.

## Release 1.0

Tag `v1.0` is the final database of closure pass 3, judged by run `release-1` (SIGNOFF OPEN, with
slack, electrical and the rate goal open) and the release run `release-1-bars` (SIGNOFF FAIL).
Its record is "Release 1.0: the whole sign-off and the release run".

## What is open

- The release run (`release-1.1-bars`) fails on the rate goal, which the release bars do not
  allow open; every other check passes. No `make signoff` has run with `build/`
  empty at the released commit: the flow takes about 3.6 hours and the sign-off about 2, more
  than one working session beside the release run. The stages up to the route are those that
  closure pass 3 built from an empty folder with the same inputs, and the three ECO rounds ran
  on that route in closure passes 4 and 5 (run records "Closure pass 4" and "Closure pass 5").
- Setup meets at SS by 5.7 ps and hold by 7.0 ps (at FF in shift), both thin. The third ECO
  round repaired against 10 ps more setup uncertainty, and its routed result lost 9.5 ps of that
  (run record "Closure pass 5"). The SoC's flat timing, with its own wires at the block's pins,
  can read the block's own paths a few picoseconds differently; the integration notes give the
  margins.
- The clock tree misses its insertion limit at SS only (378.7 ps against 350 ps; 304.5 ps at TT
  and 267.9 ps at FF pass, and skew passes at every corner). Three attempts are recorded:
  leaf-level clock gates, a buffered trunk from the pin with the chains reordered by leaf
  driver, and SLVT clock cells with stronger tree buffers and 50 um leaf clusters after trials of
  seven variants. The tree from the southwest pin is four trunk buffers, six tree buffers and a
  leaf driver deep, and that depth is what remains.
- The rules report counts 139 trunk segments below M6 beyond the 1 um pin-access box on the
  final database of release 1.1 (126 in closure pass 2, 353 in `route-5`). The detailed router
  takes a trunk's global route as a preference. It joins nearby pins on M3 to M5 where that is
  cheaper than the via stack to M6: two clock gates 3.2 um apart in one column, for example, are
  joined by 3.26 um of M3. Three attempts are recorded:
  - The global routing stage routes the trunks again with M2 to M5 closed: 139 left.
  - In a trial outside the chain (run record "Rules report: clock trunks routed first inside cell
    windows (trial)"), the trunks are detail-routed alone before every other net, with M2 to M5
    blocked outside windows round their cells: 14 left on the trial's routed database.
  - The chain's trunk stage adds repair sessions, net by net with only each net's own windows
    open, and the route stage and ECO rounds hold the trunk wires fixed (closure pass 6): 0 on the
    routed database, after each ECO round and on the final database. The planted trunk fault on
    a copy of that final database fails the report (count 1) beside the passing original.
  The miss stays open until a whole sign-off of the new final database confirms the 0. That
  database misses setup at SS by 11.3 ps by the sign-off command (run `slack-6`; release 1.1
  passes by 5.7 ps, and its ECO rounds started 8.8 ps better), and its clock insertion at SS is
  382.1 ps.
  A fourth ECO round or a repair that times the changed nets on their routes comes next.
- The sustained rate is 62.5 walker-cycles per query against 48. Three attempts were tried in
  trial builds (run record "Sustained query rate: three attempts"): the shared leaf scan reaches
  about 51.9 but adds 20,000 to 28,000 cells that do not fit the frozen outline, a context that
  leaves its scan at the grant reaches about 56, and deferring a refused leaf gains nothing. The
  RTL stays as frozen. Each bank's distance unit serves one context at a time, and the queries of
  a sweep ask for the same leaves.
- The bench runs only the frozen top with four walkers. In a six-walker trial the latency run
  failed its bound for two queries in one walker (46 cycles against 33 alone), so the other
  values of `WALKERS` are untested (Verification plan, What the bench leaves out).
- The resets run's check that a result ends during a slave reset now holds one result across
  the reset, so it shows the result stream moving but not the walkers working (Verification
  plan, Runs).
- The block is about three times the first estimate of its size. The locked planned size is now
  the first synthesis at four walkers (142,000 cells), and the outline is frozen at 67,213 um2.
- Five mutants survive (run `release-1.1`, the same five as run `release-1` and the CI rehearsal of `ed37c28`), each
  argued in the verification plan (Surviving mutants); none of the arguments is proved by a
  tool.
- The CI's placement stage skips the timing-driven passes; it judges constraints, legality and
  the floorplan, not slack.
