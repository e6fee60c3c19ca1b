# Argentino-OCE

Argentino-OCE is the octree map and five-nearest-neighbour engine of a lidar mapping SoC.
It keeps map-frame points in an eight-level octree held in nine SRAM macros and answers
five-nearest-neighbour queries against it while new points are inserted, at 800 MHz on
ASAP7. The top level is `oce`, implemented flat, with query and insert streams on the west
edge, results on the east and an AHB-Lite slave for configuration on the south.

![final layout](runs/mended_eco5_final.png)

The picture is the final database of the mended RTL after the skew stage (run `mended-final-2`,
drawn by `make picture` from its DEF, run record "RTL mend: reset windows of the AHB-Lite slave
and the insert slots", section The skew stage): the macro row along the north edge, the logic
band below it, the insert queue macro at the west end. The same layout before the skew stage is
`runs/mended_final.png`, and the final database of closure pass 8, of the RTL before the mend,
is `runs/closure8_final.png`.

**Status: not signed off.** Commit `2ec8c42` changed the RTL: the AHB-Lite slave refuses a
transfer from the first `fabric_clk` edge after either reset pin falls, and a dropped insert no
longer leaves `insert_ready` throttled (run record "RTL mend: reset windows of the AHB-Lite slave
and the insert slots"). The bench passes on it (run `fn-1`). The mended RTL has a routed layout
and a GDS, built by every stage from synthesis in a clone whose stage inputs are those of commit
`b3dda55` (runs `mended-*`). The stage `eco5` of that commit clocks the 50 stack clock gates of
`u_walker[0]` later by buffers, so that setup at SS meets (+11.2 ps by the sign-off command,
against -22.6 ps before), and repairs the data slew that was over its limit. Its whole sign-off, run `whole-13` (`signoff run signoff/oce.toml -j 10 --record`, 1 h 48 min), gives SIGNOFF OPEN: 27 checks pass, drc and lvs among them, and only the rate goal is open.
The skew stage costs the clock tree its skew target: 135.1 ps at SS and 98.1 ps at TT against
80 ps (run `own-mended-2`), with insertion at SS 441.8 ps. The rules report counts 20 trunk
segments below M6, and the four-state reset check fails on `ahb_hresp` at one edge, on this
netlist and on the synthesis netlist alike. The block is not signed off (see "The mended RTL's
layout" and What is open).

The figures under "Targets and results" are those of the RTL before the mend (run `whole-10`,
`make signoff SIGNOFF_ARGS="--record -j 6"` in a fresh clone of commit `7d94ae7`, closure pass 8,
not tagged), except where a row names a run of the mended RTL. That run gave SIGNOFF OPEN (27
checks pass, only the rate goal open), and its `make signoff` failed on the clock tree's insertion
at SS. Release 1.2 (tag `v1.2`) is the final database of closure pass 7.

The stages from synthesis to global routing are those that closure pass 3 built from an empty
build folder at commit `11857c4`. Closure pass 6 added the `trunk` stage, which routes the clock
trunk nets first, and routed the rest and three ECO rounds with the trunk wires held fixed.
Closure pass 7 found that holding had hidden spacing faults and a short beside the trunk wires
from the router, and added two stages: `reroute`, which runs the router once more with no net
held (0 violations; the layout checks pass), and `eco4`, which swaps cells on the failing setup
paths to SLVT without changing a wire (setup from -11.3 ps to +10.1 ps by the sign-off command).
Closure pass 8 added the `mend` stage between them: the 7 trunk nets that the reroute laid below
M6 get back their wiring from before it, and the one signal net beside them is routed again (the
rules report from 14 to 0). For the mended RTL the third ECO round left the chain, and the
reroute stage routes every signal net but the trunk nets from its global route, since
incremental routing stopped on pins without an access point. The mended RTL's layout then gained
the `eco5` stage after the threshold swap: skew buffers in front of the clock gates of failing
endpoints, a threshold swap, far loads split off two slow nets and hold repair, with only the
changed nets routed again. A build from an empty folder (run `clean-1`) has reproduced every
database up to the trunk stage byte for byte; `make signoff` with `build/` empty has not yet run
to the end (see What is open). Releases 1.2, 1.1 and 1.0 (tags `v1.2`, `v1.1`, `v1.0`) keep
their own records and pending rows.

Each miss is listed below with its figure, cause and attempts, and in `signoff/pending`.

## The mended RTL's layout

Every figure here is of the databases that the chain built at commit `b3dda55` from the RTL of
`2ec8c42` (run record "RTL mend: reset windows of the AHB-Lite slave and the insert slots"),
unless a row names the layout before the skew stage.

| Target | Limit | Measured on the mended layout | From |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, the rate goal is open (62.48 walker-cycles per query against 48); frozen, antenna, rebuilt, levels, faults and record not applicable; excerpt `runs/whole13_signoff.txt` | run `whole-13`: `signoff run signoff/oce.toml -j 10 --record` in the chain's clone at `2038b0c` on cores 0 to 9 |
| Setup WNS at SS (func) | 0 | +11.2 ps (pass); +265.5 ps at TT, +375.1 ps at FF; before the skew stage -22.6 ps on 116 of 40,565 endpoints (run `whole-11`); the stage's own timing reads +1.2 ps against the margin constraints (10 ps more uncertainty) | run `whole-13`; run `mended-eco5-1` |
| Hold WNS | 0 | +0.96 ps at FF in both modes, on a scan input (`u_regs.counter[69]` SI); every hold item passes, thin | run `whole-13` |
| Data slew | 320 ps | at most 314.1 ps at SS (pass); before the skew stage 3 pins at SS up to 323.7 ps and 13 at FF up to 327.6 ps (run `whole-11`) | run `whole-13` (electrical, 13 of 13 items); run `whole-11` |
| Function and logic on the final netlist | pass | bench 16 of 16, coverage, mutants, gatesim (24 runs), equiv, rtl, structure and crossings pass | run `whole-13` |
| Detailed routing, DRC, LVS | clean | 0 router violations after the skew stage's incremental session (four passes, 48 min), the full reroute and the mend; drc passes (3 of 3 items); lvs passes (metal and vias traced to the cells' pins; the kit has no device deck) | runs `mended-eco5-1`, `mended-reroute-4`, `mended-mend-1`; run `whole-13` |
| Insertion delay and skew at SS, FF, TT | 350 ps, 80 ps | 441.8 and 135.1 ps at SS (both missed), 285.4 and 76.8 ps at FF (pass), 339.2 and 98.1 ps at TT (skew missed); before the skew stage 383.4 and 76.9 ps at SS (insertion missed) | `make clock-tree` in run `own-mended-2`; run `own-mended-1` |
| Rules report (trunks, reserved tracks, padding) | 0, 0, 0 | 20, 0, 0: 2 trunk segments below M6 on `fabric_clk` and `clknet_0_fabric_clk`, 18 on the nets that the skew stage routed again (miss); 3, 0, 0 before it | `make rules-report` in run `own-mended-2`; run `own-mended-1` |
| Reset X simulation | no unknown control output | `ahb_hresp` unknown at 1 edge, the fifth `fabric_clk` edge after the pins fall (miss), on the final and the synthesis netlist | `make check-reset-x` in run `own-mended-2`; run `reset-x-synth-1` |
| Scan chains | eight, lengths within one flop | 2,305 or 2,304 flops; all eight shift correctly on the final netlist (0 of 8 fail, 4,867 cycles) | `make scan-shift` in run `own-mended-2` |
| SLVT share, utilization | 35%, 52% | 14.14% of logic cells, 50.62% at the floorplan (pass) | `make checks` in run `own-mended-2` |
| Hand-off views | built, abstract check 0 | every view built; 0 M7 obstructions or pin shapes on the 1,241 reserved tracks; Liberty models within 36.4, 26.4 and 21.4 ps of the block at SS, TT and FF at the compared ports | `make views` in run `own-mended-2` |

No release run has judged the mended layout.

## Targets and results

| Target | Limit | Measured | From |
|---|---|---|---|
| Bench runs (RTL) | all pass | 16 of 16 items pass, with the new `reset_edges` run and the insert-rate part of the capacity run; on the RTL before `2ec8c42` those two and the resets run fail | run `fn-1` on the present RTL; run record "RTL mend: reset windows of the AHB-Lite slave and the insert slots" |
| Query latency, uncontended | 44 cycles | 44 | bench `test=latency`, commit `61d69b0` |
| Query latency beside a second query in its walker | 12 cycles over alone | 9 cycles over alone | bench `test=latency`, commit `61d69b0` |
| Walker-cycles per query, sustained | 48 | 62.48 at four walkers and 71.20 at five (`make rate-w5`), both missed; trials of three attempts: shared leaf scan about 51.9, a context that leaves its scan at the grant 55.8 to 56.3, a deferred refused leaf 62.3 to 62.9 | run `fn-1` (four walkers) and `rate-w5-1`; run record "Sustained query rate: three attempts" |
| Insert interval, sustained | 32 cycles | 32 | bench `test=workload`, commit `6592c92` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors are argued in the verification plan | run `fn-1` on the present RTL (as runs `whole-10`, `whole-8`, `release-1.1`, `release-1`, `mutants-tb2` and the CI rehearsal of `ed37c28`) |
| Coverage of the RTL | 90% lines and branches | 100% lines, 98.5% branches | run `fn-1` on the present RTL |
| Synthesized cells | 1.5 times the planned 142,000 (213,000) | 133,298 with 142 mapping buffers (ABC `unbuffer` after sizing; 145,030 with 11,754 buffers in run `synth-3`) | `synth_stat.txt` of run `synth-4` |
| Die area | 67,213 um2 | 67,212.6 um2 (317.52 x 211.68 um, typed into the floorplan) | run `synth-4`'s floorplan |
| Utilization at floorplan | 52% | 51.0% (50.99% by the own check; 52.3% in run `synth-3`) | `make check-utilization` on run `synth-4`'s floorplan, in run `whole-10` |
| RTL comparison | pass | pass on the final netlist (165 of 165 outputs and 18,086 of 18,504 registers' next states proved; 418 of 57,085 compare points rest on 64 random runs of 20,000 cycles, with no difference; 912 in release 1.1, 423 in release 1.0); 12,162 of 16,101 registers differed on `signoff-1` | run `whole-10` on the final database of run `eco4-4` |
| Scan chains | eight, lengths within one flop | 2,304 or 2,303 flops, reordered by leaf driver at the tree stage; all eight shift correctly on the final netlist (0 of 8 fail, 4,865 cycles) | `make scan-shift` on the final netlist of run `eco4-4`, in run `whole-10` |
| Setup WNS at SS (func) | 0 | +10.3 ps (pass; +248.3 ps at TT, +350.2 ps at FF); release 1.2: +10.1 ps; release 1.1: +5.7 ps; closure pass 6: -11.3 ps on 15 of 40,667 endpoints; release 1.0: -30.0 ps on 123; -233.5 ps on `signoff-1`; the figures at SS and FF are estimates (the SRAM timing rests on typical views) | run `whole-10` on the final database of run `eco4-4`; runs `whole-8`, `release-1.1`, `slack-6`, `release-1`, `signoff-1` |
| Hold WNS (func and shift, SS, TT, FF) | 0 | +7.2 ps, at FF in both modes (pass in both modes at every corner); release 1.2: +6.7 ps; release 1.1: +7.0 ps; release 1.0: -0.4 ps at FF in shift on 1 endpoint; on `signoff-1`: func -99.0 ps, shift -362.8 ps at SS; the figures at SS and FF are estimates (the SRAM timing rests on typical views) | run `whole-10` on the final database of run `eco4-4`; runs `whole-8`, `release-1.1`, `release-1`, `signoff-1` |
| Mean clock arrival, core and fabric, at SS | balanced for shift | 323.2 and 316.9 ps, estimated wires, 11 chain buffers (run `cts-4`); about 505 and 72 ps on `signoff-1` | runs `cts-4`, `signoff-1` |
| Insertion delay at SS, FF, TT | 350 ps | 380.0, 269.2, 305.7 ps on the final database, extracted wires (SS missed; FF and TT pass); 380.3, 269.6, 306.1 ps in release 1.2; 378.7, 267.9, 304.5 ps in release 1.1; 486.7, 307.0, 371.3 ps in closure pass 2; 585.1, 397.6, 465.2 ps on `signoff-1`; the figures at SS and FF are estimates (the tree drives the SRAM clock pins, whose load rests on typical views) | `make clock-tree` on the final database of run `eco4-4`, in run `whole-10`; runs `whole-8`, `release-1.1`, `signoff-1` |
| Skew at SS, FF, TT | 80 ps | 65.9, 51.7, 55.3 ps on the final database, extracted wires (pass); 65.7, 51.5, 55.1 ps in release 1.2; 65.2, 52.5, 54.8 ps in release 1.1; 139.1, 100.0, 113.2 ps on `signoff-1`; the figures at SS and FF are estimates (an SRAM clock pin is one end of each, and the SRAM timing rests on typical views) | as above |
| Hold buffers after the tree | as few as the skew needs | 1,640 (run `cts-4`, SLVT tree), against 3,680 (`cts-3`), 10,881 (`cts-2`) and 14,454 (`cts-1`) | runs `cts-4`, `cts-3`, `cts-2`, `cts-1` |
| Global routing overflow | 0 | 0 after the extra iterations, with 50% of M2 and 35% of M3 kept free; setup -24.8 ps after slew and setup repair at global routing | run `grt-6` |
| SLVT share | 35% | 17.01% of logic cells (the clock cells are SLVT; 17.00% in release 1.2; 16.89% in release 1.1, before the threshold swap) | `make check-slvt-share` on the final database of run `eco4-4`, in run `whole-10` |
| Reset X simulation | no unknown control output | pass | `make check-reset-x` on the final netlist of run `eco4-4`, in run `whole-10` |
| Detailed routing, DRC, LVS, antennas | clean | 0 router violations after the reroute stage's five passes in 32 min 43 s (run `reroute-1`) and after the mend stage's four in 32 min 11 s (run `mend-2`); DRC passes on the 141 windows drawn (55,307 markers in 16 rules that stock blocks break too are not judged), LVS passes (metal and vias traced to the cells' pins; the kit has no device deck), the kit has no antenna rules; with the mend stage's first version: one LVS short between a signal net and a copied trunk net (run `whole-9`); before the reroute stage, with the trunk nets held while routing: DRC 99 judged markers and one LVS short (run `whole-7`); on `signoff-1`: 62,667 router violations after one pass, DRC 1,314 judged markers, LVS 3,495 shorts | runs `reroute-1`, `mend-2`; run `whole-10` on the final database (excerpt `runs/whole10_signoff.txt`); runs `whole-9`, `whole-7`, `signoff-1` |
| Logic and constraint checks on the final database | pass | equiv, structure, crossings, gatesim (22 runs), placement, macros, grid, corners, parasitics, sdc, constrained and exceptions pass | run `whole-10` |
| Power at TT | (estimate for the SoC) | 74.5 mW, 60.7 mW of it in the macros (estimate) | run `whole-10` on the final database of run `eco4-4` |
| Static IR drop | 3% per rail | 2.67% VDD (18.7 mV), 2.36% VSS (16.5 mV), static with ideal supplies on the M9 pins, with the M7 straps at half the pitch (estimate: the SRAM power rests on typical views); 3.39% and 3.11% on `signoff-1` | run `whole-10` on the final database of run `eco4-4` |
| Slew | 320 ps data, 60 ps clock | data: pass in both modes at SS, TT and FF (the `test_mode` tree split in the ECO); release 1.0: 376.9 ps, 110 pins over at SS, every one a clock gate test input on the `test_mode` tree; clock: 57.1 ps at worst, and every item of the clocks check passes (106.4 ps on 41 pins on `signoff-1`) | run `whole-10` on the final database of run `eco4-4`; runs `release-1`, `signoff-1` |
| Rules report (trunks, reserved tracks, padding) | 0, 0, 0 | 0, 0, 0 on the final database (pass), with drc and lvs clean; 14, 0, 0 in release 1.2, where the reroute stage routed parts of 7 trunk nets again below M6; 0, 0, 0 on the databases of closure pass 6, whose held trunk wires hid layout faults from the router; 139 in release 1.1, 126 in closure pass 2, 353 in run `route-5` | `make rules-report` on the final database of run `eco4-4`, in run `whole-10`; runs `whole-8`, `mend-2`; run records "Closure pass 6: clock trunks routed first and held fixed", "Closure pass 7: threshold swap on the routed database" and "Closure pass 8: trunk nets put back after the reroute" |
| Hand-off views | built, abstract check 0 | every view built; 0 M7 obstructions or pin shapes on the 1,241 reserved tracks; Liberty models within 38.0, 27.7 and 22.5 ps of the block at SS, TT and FF at the compared ports (37.7, 27.4, 22.5 ps in release 1.2; 37.6, 27.8, 21.8 ps in release 1.1) | `make views` in run `whole-10` (`runs/whole10_views.txt`) |
| CI | passes with an empty HOME, aim 20 min | pass in 20 min 53 s on five cores with an empty HOME at `976e2d4` (the records of the skew stage's sign-off), the machine otherwise idle; 24 min 32 s on five cores at `2038b0c` (the records of the skew stage), beside the whole sign-off `whole-13`; 19 min 39 s on five cores at `eb97650` (the records of the mended layout's sign-off run); 28 min 51 s on three cores with an empty HOME at `683a2ad` (the reroute and mend of the mended layout), beside the whole sign-off `whole-11`; 19 min 37 s on five cores at `a3cc94f` (the ECO rounds and threshold swap of the mended layout), 17 min 12 s at `4c50db1` (the records of the mended RTL's flow), 19 min 14 s at `db13b92` (the mended RTL's bench, beside the chain), 17 min 16 s at `3264d67` (the records of closure pass 8), 18 min 6 s at `f1561de`, 17 min 1 s at `e2b371d` (the mend stage's first commit, beside a whole sign-off), 19 min 23 s at the tag `v1.2` (commit `f7fd3d9`), 17 min 22 s at `6bcbc8a` (the chain of release 1.2, beside its whole sign-off), 16 min 26 s at `2864907` (the records of closure pass 6), 16 min 45 s at `db22d36` (its chain), 17 min 28 s at `48651b8` (the trunk trial's commit), 16 min 55 s at the tag `v1.1` (commit `1e2d643`), and 18 min 29 s at `02a212e` beside a sign-off run; 19 min 19 s at `fe983a3`, 20 min 15 s at `c6a7554`, 19 min 29 s at `ed37c28` (21 min 36 s at `fa0e195`; 40 min at `2d5f340`); the aim is met sixteen times, missed by 15 s once and by 53 s at `976e2d4`, and missed at `683a2ad` on three cores and at `2038b0c` on five, each beside a sign-off | `.ci/run` on fresh clones of those commits, HOME empty |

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
| `make gds` | The stages after placement: `scan` (stitching), `cts` (leaf-level clock gates, scan order by leaf driver, tree, hold and setup repair), `grt` (global routing), `trunk` (the clock trunk nets detail-routed alone, and repaired net by net), `route` (detailed routing of the rest, with the trunk wires held fixed), `eco` (the `test_mode` tree split, slew, hold and setup repair on the routed database, then every signal net but the held trunk routed again), `eco2` (a second such round on the ECO's own database), `reroute` (the detailed router once more with no net held, to repair what it could not see beside held trunk wires, in new sessions after a stop on pins without an access point), `mend` (trunk nets that the reroute laid below M6 put back as before it, and the nets beside them routed again), `eco4` (cells on the failing setup paths swapped to their SLVT twin, then the clock gates in front of failing endpoints slowed to an LVT or RVT twin where their registers' other paths allow, with no wire changed), `eco5` (skew buffers in front of the clock gates of failing endpoints, a threshold swap, far loads split off slow nets and hold repair, then the changed nets routed in incremental sessions), `final` (fill and final views) and `gds` |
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
into a 24 GB swap file added by hand in its later passes. Each ECO round routes every signal
net again in one router session and peaks at the same 47.8 GB (run `mended-eco-3`), and so
does the skew stage's incremental session, which routes only its changed nets (run
`mended-eco5-1`). A smaller
machine needs fewer threads or more swap.

## Release 1.2

Release 1.2 holds the RTL frozen at four walkers, the bench, the model, the flow from synthesis
to the GDS (with the trunk stage, three ECO rounds, the reroute and the threshold swap), the
project's own checks, the sign-off configuration, the integration notes and the records of every
run that decided something.

- **Figures.** The figures of release 1.2 come from run `whole-8` (this README's and the
  integration notes' now come from run `whole-10`, closure pass 8):
  `make signoff SIGNOFF_ARGS=--record` at commit `6bcbc8a`, 1 h 40 min on the databases of closure
  pass 7. The release run `release-1.2-bars` ran at commit `6c01eb2`, which carries that
  run's `runs/signoff.csv` (1 h 22 min). Both verdicts are in the run record "Release 1.2: the
  whole sign-off and the release run", with excerpts `runs/whole8_signoff.txt` and
  `runs/release12_bars_signoff.txt`; the own checks and views are in the closure pass 7 record.
- **Sign-off.** The block is not signed off. The sign-off command gives SIGNOFF OPEN, with only
  the rate goal open. The release bars give SIGNOFF FAIL on that goal alone.
- **Tag.** Tag `v1.2` adds to `6bcbc8a` only records, documents, the renewed
  `runs/signoff.csv` and the wording of `signoff/pending`. No flow input differs.
- **Open.** The sustained rate (62.5 against 48), insertion at SS (380.3 ps against 350 ps) and
  the rules report's trunk count (14) stay open. Each is listed under What is open with its
  cause and attempts.
- **Changed since 1.1.** Setup margin grows from +5.7 to +10.1 ps, and the trunk count falls from
  139 to 14; drc and lvs stay clean.
- **Views.** `make views` builds the hand-off views into `build/views/`. None is committed.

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
  the rules report's trunk count (139) stay open in release 1.1. Release 1.2 follows from
  closure passes 6 and 7.
- **Closed since 1.0.** Setup (+5.7 ps, from -30.0 ps), shift hold (+7.0 ps, from -0.4 ps) and
  data slew on the `test_mode` tree (from 110 pins over 320 ps) pass.
- **Views.** `make views` builds the hand-off views into `build/views/`. None is committed.

## Release 1.0

Tag `v1.0` is the final database of closure pass 3, judged by run `release-1` (SIGNOFF OPEN, with
slack, electrical and the rate goal open) and the release run `release-1-bars` (SIGNOFF FAIL).
Its record is "Release 1.0: the whole sign-off and the release run".

## What is open

- **Clock skew of the mended RTL's layout.** The skew stage `eco5` meets setup at SS (+11.2 ps)
  by clocking the 50 stack clock gates of `u_walker[0]` later with one to three `BUFx2` each,
  and so the tree's skew is 135.1 ps at SS and 98.1 ps at TT against 80 ps, and its insertion at
  SS 441.8 ps (run `own-mended-2`). Before the stage the layout met skew (76.9 ps) and missed
  setup by 22.6 ps (runs `own-mended-1`, `whole-11`). The failing paths run from
  `stage3_context` to the stack registers of walker 0 and cross about 120 to 160 um three times,
  because placement put those registers at the far end of the band from the walker's third stage
  (probe `skew-probe-1`). A trial that kept every register within the skew limit could delay only
  25 gates and left setup at -29.7 ps against the margin constraints (`skew-trial-3`). Closing
  both needs those registers placed beside the walker's third stage, or a shorter path in the
  RTL, and so a new run of the flow from placement.
- **Hold margin of the mended RTL's layout.** Hold meets by 0.96 ps at FF in both modes, on a
  scan input (run `whole-13`). The SoC's flat timing can read a block's own paths a few
  picoseconds differently, so this margin may not hold there.
- **Timing before the skew stage.** The mended RTL's netlist starts worse than the last one:
  ABC's downsizing relaxes every path up to the delay that its upsizing leaves, 926 ps on the new
  netlist against 856 ps on the old, so placement ended at -83.2 ps (-30.0 ps before) and global
  routing at -38.2 ps with -0.96 ns TNS. Each ECO round routes every signal net but the held trunk
  again from its global route, since routing only the changed nets failed in those rounds (runs
  `mended-eco-1` and `mended-eco-2`); the reroute stage does the same (run `mended-reroute-4`).
  A third ECO round gained nothing and left the chain; its stage runs at commit `c602689`
  (`make eco3` there, run `mended-eco3-1`), and its script is `flow/eco.tcl` with the margin
  constraints, which stays in the tree.
  The threshold swap then ended at -32.6 ps against the margin constraints (run
  `mended-eco4-1`), -22.6 ps by the sign-off command (run `whole-11`).
- **The trunk count of the mended RTL's layout.** The rules report counts 20 trunk segments below
  M6 against 0 (run `own-mended-2`). Two are on `fabric_clk` and `clknet_0_fabric_clk`, which
  the mend stage copied back and whose pin connections its router laid again below M6 (3
  segments in run `mended-mend-1`). The other 18 are on the leaf nets in front of the delayed
  gates and the new nets between the skew buffers and the gates, which the rules report counts
  as trunk nets and which the skew stage's incremental routing laid on M2 to M5; the stage has
  no trunk routing of its own. The mend stage's incremental routing stopped once on a fifth pin
  without an access point, which is not yet in `flow/reroute_pins.txt`: changing that list makes
  the reroute and the mend run again.
- **Reset X on the mended RTL.** The four-state reset check finds `ahb_hresp` unknown at the
  fifth `fabric_clk` edge after the pins fall, the first edge that it reads, on the final and the
  synthesis netlist (runs `own-mended-2`, `reset-x-synth-1`). The response flops are kept out of
  the reset so that every access taken is answered with both cycles of ERROR. Read from the RTL,
  not traced, `hresp` becomes known one edge later than the check allows.
- `flow/eco_skew.tcl` repeats the timing set-up of `flow/eco_vt.tcl` and the net comparison,
  fill removal and legalization of `flow/eco.tcl`, line for line. Those two stay unchanged so
  that the stamped stages before the skew stage keep their inputs; the shared parts should move
  into one file the next time those stages run.
- **Release of the mended RTL.** No release run has judged the mended RTL, and no tag carries
  it. The whole flow takes more than 8 hours and the sign-off more than one and a half, so a
  change to a stage costs a working session.
- On the RTL before the mend, setup met at SS by 10.3 ps and hold by 7.2 ps (at FF), both thin.
  The SoC's flat timing, with its own wires at the block's pins, can read the block's own paths a
  few picoseconds differently; the integration notes give the margins.
- On closure pass 8's database the clock tree misses its insertion limit at SS only (380.0 ps
  against 350 ps; 305.7 ps at TT and 269.2 ps at FF pass, and skew passes at every corner); on
  the mended layout before the skew stage 383.4 ps, and after it 441.8 ps with skew missed (see
  above). Three attempts are recorded:
  leaf-level clock gates, a buffered trunk from the pin with the chains reordered by leaf
  driver, and SLVT clock cells with stronger tree buffers and 50 um leaf clusters after trials of
  seven variants. The tree from the southwest pin is four trunk buffers, six tree buffers and a
  leaf driver deep, and that depth is what remains.
- The rules report's trunk count, open through release 1.2 (14 there, 139 in release 1.1),
  reads 0 on closure pass 8's database, with drc and lvs clean (run `whole-10`). It took five
  attempts: trunks routed again at global routing with M2 to M5 closed (139 left), the trunks
  detail-routed alone inside windows round their cells (14 in a trial), the chain's trunk stage
  with repair sessions and the trunk wires held fixed (0, but the held wires hid 99 spacing
  markers and a short from the router), the reroute stage with no net held (14), and the mend
  stage after it (0). The mend stage relies on the router's own check to find the nets beside a
  copied trunk; its first version missed one, and only the sign-off command's lvs found it (run
  `whole-9`). The check also reports markers that each name one signal net, or two, in the
  windows it reads (for example an end-of-line keep-out between the ends of one net's own 87 nm
  M3 jog); the sign-off command's drc passes on its 141 windows, and the rest of those markers
  were not looked into.
- The sustained rate is 62.5 walker-cycles per query against 48 at four walkers, and 71.2 at
  five (`make rate-w5`, the bench's workload run on a copy of the top built with five walkers; it
  passes its own checks there). Three attempts were tried in
  trial builds (run record "Sustained query rate: three attempts"): the shared leaf scan reaches
  about 51.9 but adds 20,000 to 28,000 cells that do not fit the frozen outline, a context that
  leaves its scan at the grant reaches about 56, and deferring a refused leaf gains nothing. The
  attempts are not in the RTL. Each bank's distance unit serves one context at a time, and the queries of
  a sweep ask for the same leaves, so a fifth walker only adds two contexts that queue for the same
  four units (14.2 cycles per query against 15.6 at four). Both runs sit well above the distance
  units' floor (8.23 points per query on the busiest bank), so another limit acts as well, and it
  has not been measured.
- The bench runs only the frozen top with four walkers, and the workload run alone at five. In
  a six-walker trial the latency run failed its check for two queries in one walker (46 cycles
  against 33 alone), so the other runs at five walkers and every run at other values of `WALKERS`
  are untested (Verification plan, What the bench leaves out).
- The resets run's check that a result ends during a slave reset now holds one result across
  the reset, so it shows the result stream moving but not the walkers working (Verification
  plan, Runs).
- The block is about three times the first estimate of its size. The locked planned size is now
  the first synthesis at four walkers (142,000 cells), and the outline is frozen at 67,213 um2.
- Five mutants survive (run `fn-1` on the present RTL, the same five as runs `whole-10`, `whole-8`, `release-1.1`, `release-1` and the CI rehearsal of `ed37c28`), each
  argued in the verification plan (Surviving mutants); none of the arguments is proved by a
  tool.
- The CI's placement stage skips the timing-driven passes; it judges constraints, legality and
  the floorplan, not slack.
