# Argentino-OCE

Argentino-OCE is the octree map and five-nearest-neighbour engine of a lidar mapping SoC.
It keeps map-frame points in an eight-level octree held in nine SRAM macros and answers
five-nearest-neighbour queries against it while new points are inserted, at 800 MHz on
ASAP7. The top level is `oce`, implemented flat, with query and insert streams on the west
edge, results on the east and an AHB-Lite slave for configuration on the south.

![final layout](runs/closure8_final.png)

The picture is the hand-off database, the final database of closure pass 8 (run `eco4-4`,
drawn by `make picture` from its DEF): the macro row along the north edge, the logic band below
it, the insert queue macro at the west end.

**Status: not signed off, and the hand-off has two known faults.** The hand-off is the final
database of closure pass 8, built at commit `7d94ae7`. Its whole sign-off (run `whole-10`) gives
SIGNOFF OPEN with only the rate goal open, and of the project's own checks only the clock tree's
insertion at SS fails. Its netlist and GDS hold an older RTL, which has two faults at the ports:

- A transfer whose address phase falls at the first three `fabric_clk` edges after
  `fabric_rst_n` falls gets OKAY, reads return 0, and a write there may be lost or may land. The
  interface asks for ERROR with no effect.
- After a dropped insert leaves the insert port in the same cycle as a held insert moves into
  the queue, `insert_ready` stays throttled until a core reset (60 inserts take 178 cycles
  instead of 60, also after a map clear).

The present RTL mends both, and its AHB-Lite slave holds a data phase only while `ahb_hready`
is low, so that no power-up state reaches its outputs (run record "Closure pass 9: the slave's
power-up state and a new layout"). On the present RTL the bench passes 16 of 16 runs, coverage
and mutants pass (run `fn-2`), and the four-state reset checks pass on the RTL and on its
synthesis netlist. Its layout, closure pass 9, is being built from synthesis and has not
finished (see "Closure pass 9"), so the present RTL has no signed-off or handed-off layout.

The last layout that reached a GDS after closure pass 8 is of the RTL of commit `2ec8c42`,
built by the stages of commit `b3dda55` (see "The layout of commit 2ec8c42's RTL"). It is not a
hand-off, because that RTL fails the four-state reset check and the layout misses the clock skew
limit and the trunk rule.

Each miss is listed below with its figure and cause, and in `signoff/pending`.

## Closure pass 9

The present RTL, laid out in a clone at commit `018460c` from an empty build folder, one stage
at a time on eight threads (runs `pass9-*`). Later commits change only comments in the flow
scripts.

| Stage | Result | Run |
|---|---|---|
| Synthesis | 129,900 cells (10 min) | `pass9-synth` |
| Placement | setup -25.7 ps, TNS -4.09 ns at SS on estimated wires; the stack registers of `u_walker[0]` beside its third stage (27 min); picture `runs/pass9_place.png` | `pass9-place` |
| Clock tree | mean arrival 322.9 ps (core) and 320.3 ps (fabric) at SS, estimated; 1,914 hold buffers (30 min) | `pass9-cts` |
| Global routing | overflow 0; setup -13.3 ps, TNS -84 ps, hold -1.1 ps at SS on the global routes (18 min) | `pass9-grt` |
| Trunk stage | 9 trunk segments below M6 after the first session, 0 after one repair round (32 min) | `pass9-trunk` |
| Detailed routing | 0 violations after 5 passes (1 h 16 min); extracted, setup -46.7 ps with TNS -1.44 ns on 178 endpoints and hold -9.0 ps at SS | `pass9-route`, timed by the first ECO round |
| First ECO round | repaired on estimated wires to +0.5 ps (43 cells resized, 21 pin swaps, 370 hold buffers, 28 `test_mode` tree buffers); every signal net routed again, 0 violations after 6 passes; on its own extracted wires setup -67.1 ps with TNS -1.20 ns on 83 endpoints and hold +4.4 ps at SS (1 h 44 min) | `pass9-eco` |
| Threshold swap, trial on the first round's database | against the margin constraints (10 ps more setup uncertainty) -77.1 ps to -33.3 ps on 7 endpoints, 697 cells to SLVT; not in the chain | `vt-pass9-1` |
| Later stages (`eco2`, `reroute`, `mend`, `eco4`, `eco5`, `final`, `gds`) and the sign-off | not run | |

The RTL of `2ec8c42` reached -83.2 ps after placement, -38.2 ps after global routing, -41.8 ps
with TNS -5.1 ns after detailed routing and -23.5 ps after the first ECO round by the same
stages (runs `mended-place`, `mended-grt`, `mended-eco-3`), so the better start of this pass
does not hold through its first ECO round.

## The hand-off: closure pass 8

Figures of the final database of closure pass 8 (run `eco4-4`), judged by run `whole-10`
(`make signoff SIGNOFF_ARGS="--record -j 6"` in a fresh clone of commit `7d94ae7`; excerpt
`runs/whole10_signoff.txt`). Figures at SS and FF that involve an SRAM macro are estimates,
because the kit has typical views only for the macros.

| Target | Limit | Measured | From |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, only the rate goal is open | run `whole-10` |
| Setup WNS at SS (func) | 0 | +10.3 ps (+248.3 ps at TT, +350.2 ps at FF) | run `whole-10` |
| Hold WNS (func and shift, SS, TT, FF) | 0 | +7.2 ps, at FF in both modes | run `whole-10` |
| Slew | 320 ps data, 60 ps clock | data within the limit in both modes at every corner; clock 57.1 ps at worst | run `whole-10` |
| Insertion delay at SS, FF, TT | 350 ps | 380.0, 269.2, 305.7 ps (SS missed) | `make clock-tree` in run `whole-10` |
| Skew at SS, FF, TT | 80 ps | 65.9, 51.7, 55.3 ps | `make clock-tree` in run `whole-10` |
| Detailed routing, DRC, LVS | clean | 0 router violations (runs `reroute-1`, `mend-2`); drc passes on the 141 windows drawn; lvs passes (metal and vias traced to the cells' pins; the kit has no device deck); the kit has no antenna rules | run `whole-10` |
| Logic and constraint checks | pass | equiv, rtl, structure, crossings, gatesim (22 runs), placement, macros, grid, corners, parasitics, sdc, constrained and exceptions pass | run `whole-10` |
| Rules report (trunks, reserved tracks, padding) | 0, 0, 0 | 0, 0, 0 | `make rules-report` in run `whole-10` |
| Reset X simulation of the final netlist | no unknown control output | pass | `make check-reset-x` in run `whole-10` |
| Scan chains | eight, lengths within one flop | 2,304 or 2,303 flops; all eight shift correctly (4,865 cycles) | `make scan-shift` in run `whole-10` |
| SLVT share | 35% | 17.01% of logic cells | `make check-slvt-share` in run `whole-10` |
| Utilization at floorplan | 52% | 51.0% | `make check-utilization` in run `whole-10` |
| Die area | 67,213 um2 | 67,212.6 um2 (317.52 x 211.68 um) | floorplan of run `synth-4` |
| Static IR drop | 3% per rail | 2.67% VDD, 2.36% VSS (estimate) | run `whole-10` |
| Power at TT | (estimate for the SoC) | 74.5 mW, 60.7 mW of it in the macros | run `whole-10` |
| Hand-off views | built, abstract check 0 | every view built; 0 M7 obstructions or pin shapes on the 1,241 reserved tracks; Liberty models within 38.0, 27.7 and 22.5 ps of the block at SS, TT and FF | `make views` in run `whole-10` (`runs/whole10_views.txt`) |

## The present RTL

| Target | Limit | Measured | From |
|---|---|---|---|
| Bench runs | all pass | 16 of 16 | run `fn-2` |
| Coverage | 90% lines and branches | 100% lines, 98.5% branches | run `fn-2` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20; the five survivors are argued in the verification plan | run `fn-2` |
| Four-state reset simulation of the slave's RTL | no unknown response output | pass (fails on the slave of `2ec8c42`) | `make check-ahb-reset-x`, run `ahb-reset-x-1` |
| Four-state reset simulation of the synthesis netlist | no unknown control output | pass | `checks/reset_x.sh` in run `reset-x-synth-2` |
| Query latency, uncontended | 44 cycles | 44 | bench `test=latency` |
| Query latency beside a second query in its walker | 12 cycles over alone | 9 cycles over alone | bench `test=latency` |
| Walker-cycles per query, sustained | 48 | 62.48 at four walkers (missed), 71.20 at five (`make rate-w5`, run `rate-w5-1` on the RTL of `2ec8c42`) | run `fn-2` |
| Insert interval, sustained | 32 cycles | 32 | bench `test=workload` |
| Synthesized cells | 1.5 times the planned 142,000 (213,000) | 129,900 | run `pass9-synth` |
| CI | passes with an empty HOME, aim 20 min | pass in 25 min 5 s on five cores at `170b350` with the machine otherwise idle (run `ci-26`, aim missed; the commit after it changes only records), 22 min 37 s at `ece1ca0` (run `ci-25`) and 24 min 54 s at `47789bb` (run `ci-24`) | `.ci/run` on a fresh clone, HOME empty |

## The layout of commit 2ec8c42's RTL

The stages of commit `b3dda55`, which add the skew stage `eco5` after the threshold swap, built
this layout from synthesis (runs `mended-*`). Its whole sign-off (run `whole-13`,
`signoff run signoff/oce.toml -j 10 --record` at commit `2038b0c`; excerpt
`runs/whole13_signoff.txt`) gives SIGNOFF OPEN with only the rate goal open: setup at SS +11.2
ps, hold +0.96 ps at FF, drc and lvs clean. The project's own checks (run `own-mended-2`) fail
on three items:

- The skew stage clocks the 50 stack clock gates of `u_walker[0]` later by one to three buffers
  to meet setup, so the tree's skew is 135.1 ps at SS and 98.1 ps at TT against 80 ps, and its
  insertion at SS 441.8 ps.
- The rules report counts 20 trunk segments below M6, 18 of them on the nets that the skew
  stage routed again.
- The four-state reset check finds `ahb_hresp` unknown at the first edge that it reads, on the
  final and the synthesis netlist, from the slave's pending state at power-up.

The picture of that layout is `runs/mended_eco5_final.png`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `oce.sv` is the top |
| `sram/` | The project's own models of the three macro kinds |
| `tb/` | The self-checking top-level testbench, and the four-state reset test of the AHB-Lite slave |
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
| `make ci` | The test command: the model's self-tests, the four-state reset test of the slave's RTL (`check-ahb-reset-x`), `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, and `signoff run --early` on that database |
| `make bench` | The testbench on the RTL through the sign-off command |
| `make place` | Synthesis, floorplan with power grid and rules, and placement with timing repair |
| `make gds` | The stages after placement: `scan` (stitching), `cts` (leaf-level clock gates, scan order by leaf driver, tree, hold and setup repair), `grt` (global routing), `trunk` (the clock trunk nets detail-routed alone, and repaired net by net), `route` (detailed routing of the rest, with the trunk wires held fixed), `eco` (the `test_mode` tree split, slew, hold and setup repair on the routed database, then every signal net but the held trunk routed again), `eco2` (a second such round on the ECO's own database), `reroute` (the detailed router once more with no net held, to repair what it could not see beside held trunk wires, routing every signal net but the trunk nets from its global route in one session), `mend` (trunk nets that the reroute laid below M6 put back as before it, and the nets beside them routed again), `eco4` (cells on the failing setup paths swapped to their SLVT twin, then the clock gates in front of failing endpoints slowed to an LVT or RVT twin where their registers' other paths allow, with no wire changed), `eco5` (skew buffers in front of the clock gates of failing endpoints, a threshold swap, far loads split off slow nets and hold repair, then the changed nets routed in incremental sessions), `final` (fill and final views) and `gds` |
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


## Releases

Tags `v1.2`, `v1.1` and `v1.0` hold the final databases of closure passes 7, 5 and 3, each
with the RTL frozen at four walkers, the bench, the flow, the sign-off configuration and the
records of its runs. Each was judged by a whole sign-off (SIGNOFF OPEN) and a release run
(SIGNOFF FAIL at the release bars), whose records are "Release 1.2: the whole sign-off and the
release run", "Release 1.1: the whole sign-off and the release run" and "Release 1.0: the whole
sign-off and the release run". Every release holds the two faults of the hand-off's RTL. No
release carries closure pass 8 or a later RTL.

## What is open

- **Layout of the present RTL.** Closure pass 9 has reached the first ECO round, not a GDS
  (see "Closure pass 9"). Its worst setup path after that round, -67.1 ps at SS, runs from a
  `state` register of `u_walker[3]` to `result_data` through a 139 ps wire and seven RVT cells.
  The second ECO round and the threshold swap come next. The stages after the first round took
  about six hours on the layout of `2ec8c42`'s RTL and the whole sign-off one hour and 48
  minutes, so the pass spans more than one working session, and a build folder that does not
  survive between sessions costs the stages built so far. Until it finishes, the hand-off keeps
  the two faults named under Status.
- **Clock tree insertion at SS.** 380.0 ps against 350 ps on the hand-off (305.7 ps at TT and
  269.2 ps at FF pass). Three attempts are recorded: leaf-level clock gates, a buffered trunk
  from the pin with the chains reordered by leaf driver, and SLVT clock cells with stronger tree
  buffers and 50 um leaf clusters. The tree from the southwest pin is four trunk buffers, six
  tree buffers and a leaf driver deep, and that depth is what remains.
- **Sustained query rate.** 62.5 walker-cycles per query against 48 at four walkers, and 71.2 at
  five. Three attempts in trial builds (run record "Sustained query rate: three attempts"): the
  shared leaf scan reaches about 51.9 but adds 20,000 to 28,000 cells that do not fit the
  frozen outline, a context that leaves its scan at the grant reaches about 56, and deferring a
  refused leaf gains nothing. None is in the RTL. Each bank's distance unit serves one context
  at a time, and the queries of a sweep ask for the same leaves. Both figures sit well above the
  distance units' floor (8.23 points per query on the busiest bank), so another limit acts as
  well, and it has not been measured.
- **Thin margins.** On the hand-off, setup meets at SS by 10.3 ps and hold by 7.2 ps at FF. The
  SoC's flat timing, with its own wires at the block's pins, can read the block's own paths a
  few picoseconds differently; the integration notes give the margins.
- **Walker count.** The bench runs the top with four walkers, and the workload run alone at five.
  In a six-walker trial the latency run failed its check for two queries in one walker (46
  cycles against 33 alone), so other runs at five walkers and every run at other values of
  `WALKERS` are untested (Verification plan, What the bench leaves out).
- **Resets run.** Its check that a result ends during a slave reset holds one result across the
  reset, so it shows the result stream moving but not the walkers working (Verification plan,
  Runs).
- **Surviving mutants.** Five survive (run `fn-2`), each argued in the verification plan
  (Surviving mutants); none of the arguments is proved by a tool.
- **Four-state reset check of the slave.** It simulates `oce_ahb` behind its synchronizer, as
  the top wires it, because Icarus cannot compile the walker's RTL; the netlist check covers the
  whole top.
- **Shared `ahb_hready`.** The bench ties `ahb_hready` to `ahb_hreadyout`, as a single-slave
  interconnect does, so no run shows the slave beside another slave's wait states.
- **Size.** The block is about three times the first estimate of its size. The locked planned
  size is the first synthesis at four walkers (142,000 cells), and the outline is frozen at
  67,213 um2.
- **CI placement.** The CI's placement stage skips the timing-driven passes; it judges
  constraints, legality and the floorplan, not slack.
- **Shared ECO code.** `flow/eco_skew.tcl` repeats the timing set-up of `flow/eco_vt.tcl` and the
  net comparison, fill removal and legalization of `flow/eco.tcl`.
