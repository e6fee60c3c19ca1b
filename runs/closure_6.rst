Closure pass 6: clock trunks routed first and held fixed
========================================================

This pass is the third attempt at the rules report's trunk count, and the first that puts its
step into the build chain. The record "Rules report: clock trunks routed first inside cell
windows (trial)" holds the second attempt, whose routed database kept 14 trunk segments below M6.
The first attempt, routing the trunks a second time at global routing with M2 to M5 closed, is
part of the global routing stage and left 139 on the final database of release 1.1.

The chain gains a stage ``trunk`` between ``grt`` and ``route``, and the route stage and the ECO
rounds hold the trunk wires fixed. Every stage up to ``grt`` kept its database by its input stamp,
so they are those that closure pass 3 built from an empty build folder at commit ``11857c4``. The
runs used the build folder of closure pass 5, at eight threads on the 15-core, 48 GB machine.
Figures are the tools' own lines from the logs named with them.

What the trial left
-------------------

The trial's 14 segments were of two kinds:

- **8 from the trunk routing itself.** Six were short M5 runs through a window that was opened
  for another net's cell, since one set of blockages served every trunk net. Two were M3 runs
  between neighbouring clock gates of one net, where the wall between their windows was left out
  because it would have crossed a third cell.
- **6 from the route stage.** The route stage ripped up and routed six trunk nets again where
  they met other nets, and laid parts of them below M6.

Method
------

**Repair sessions (``flow/trunk_route.tcl`` with ``OCE_TRUNK_NETS``).** After the first session,
which is the trial's run ``trunk-3`` unchanged, the rules report lists the segments left. Their
nets are routed again:

- Each repair session opens only the windows of its own nets' cells, and holds every other trunk
  net fixed.
- Two nets with different cells less than 6.8 um apart (two window margins and 5 um) go to
  different sessions. The strays of the first session lay 1.1 to 3.8 um from their own cells.
- A wall that would cross a third cell of the routed nets is cut short of that cell's box by
  0.3 um, rather than left out. Cells of the nets held fixed keep their wires, and walls may cross
  them.
- The report is read again after each round, for up to three rounds.

``flow/trunk.sh`` runs the first session, the report and the repair sessions, each router session
in a process of its own, since the router reads the design once per process.

**Holding nets fixed (``flow/trunk_hold.tcl``).** The router routes no special net and reads a
special net's special wires as fixed shapes. A trunk net is held fixed by copying each segment
and via of its wiring into a special wire and marking the net special. Its global routes are set
aside, and they and the net's regular state are put back after the router has run. The route
stage holds all 184 trunk nets so, and so does each ECO round, for the trunk nets that still have
their wires at the router's turn. The ECO's rule that routes a net anew where its block pin lies
off its layer's tracks now leaves the trunk nets out, since the router does not read a held
net's wire.

Faults met on the way
---------------------

Each of these was met in a run outside ``make`` on the trial's database of ``trunk-3``, before
the stage ran. None of these runs gave a database that was kept.

- **A segmentation fault.** In the first repair session, the router routed the four nets to 0
  violations in 1 min 38 s, then stopped with a segmentation fault in
  ``dbITerm::setAccessPoint`` while it wrote its pin access points to the database. A standalone
  ``pin_access`` with every trunk net held fixed stopped the same way. With the held nets' stored
  access points cleared first (``clearPrefAccessPoints``), ``pin_access`` completed.
- **Lost wiring.** With ``-no_pin_access``, the session finished. The script's own check that
  every held net comes back with as many shapes as it went in with then stopped it: "core_clk
  came back with 0 shapes, not 15". The router had removed the held nets' regular wiring when it
  wrote its result. The wiring is now detached from the net while it is held and attached again
  afterwards. That check has passed for every held net in every later session.
- **A wall cut too far.** In the first version of the repair, walls were cut round every trunk
  cell. One of ``clknet_leaf_2``'s walls was then cut round a cell of ``clknet_leaf_1``, and the
  router ran 1.46 um of M4 through the gap. With the cuts only round the routed nets' own cells,
  the net routed with 0 segments left.

The route of that database was stopped after seven minutes, so that the route would
be the chain's own stage.

Trunk stage (run ``trunk-4``)
-----------------------------

``make trunk``, from ``build/flow/trunk.log`` and the session logs in ``build/flow/trunk``:

.. list-table::
   :header-rows: 1

   * - Session
     - Nets
     - Router passes (violations after each)
     - Routing time, peak
   * - First, every trunk net
     - 184
     - 538, 29, 6, 2, 2, 0
     - 20 min 26 s, 37.2 GB
   * - Repair 1.1
     - ``clknet_1_1_0``, ``clknet_4_0_0``, ``clknet_leaf_109``, ``clknet_leaf_34``
     - 3, 0
     - 1 min 44 s, 8.9 GB
   * - Repair 1.2
     - ``clknet_4_12_0``, ``clknet_4_1_0``, ``clknet_4_9_0``
     - 8, 0
     - 2 min 17 s, 10.1 GB
   * - Repair 1.3
     - ``clknet_leaf_2``
     - 3, 0
     - 25 s, 7.2 GB

The rules report counted 8 trunk segments after the first session, the same as in ``trunk-3``,
and 0 after the first round of repairs. The stage took 28 min.

``flow/trunk_hold.tcl`` gained the clearing of access points while the first session ran. That
session holds no net fixed, so it does not reach the changed lines, and the repair sessions
started after the change. The stage's input stamp was then written for the committed inputs,
as ``make`` writes it, without running the stage again.

Route (run ``route-8``)
-----------------------

``make route`` on the trunk stage's database, with the 184 trunk nets held fixed, from
``build/flow/route.log``:

.. list-table::
   :header-rows: 1

   * - Run
     - Router passes (violations after each)
     - Routing time, stage time, peak
     - Wire, vias
   * - ``route-8`` (this pass)
     - 40,953, 6,051, 4,060, 125, 4, 0
     - 1 h 12 min 59 s, 1 h 17 min 7 s, 47.8 GB (49.0 GB resident for the stage)
     - 1,221,475 um, 1,733,511 (the route's 1,210,491 um and 1,718,649, and the trunk
       stage's 10,984 um and 14,862)
   * - ``route-7`` (closure pass 3, no trunk stage)
     - 40,823, 6,056, 3,941, 87, 0
     - 1 h 19 min
     - 1,220,781 um, 1,725,006
   * - ``route-trunk-1`` (trial, trunks routed first, not held)
     - 41,754, 4,662, 2,789, 73, 4, 4, 0
     - 1 h 26 min 55 s
     - 1,218,103 um, 1,699,175

The antenna check found 0 net and 0 pin violations. Every held net came back with its wiring, by
the script's shape count.

**Rules report on the routed database:** ``trunk_wire_off_m6_m7 0``, ``reserved_track_shapes 0``,
``unpadded_cells 0``, ``rules: pass`` (``checks/rules_report.tcl`` on ``build/flow/5_route.odb``).
It is the first routed database of the project on which the report passes.

First ECO round (run ``eco-9``)
-------------------------------

``make eco`` on the routed database, from ``build/flow/eco.log`` and
``build/flow/eco/5_eco_summary.txt``. The round held the 184 trunk nets fixed while it routed.

- **Repair.** The ``test_mode`` tree got 118 buffers, slew repair 4 and hold repair 273. Setup
  repair found 540 endpoints under the margin and resized 61 cells, with 10 pin swaps. Its own
  line ended at +5.2 ps. Once legalized, 395 cells were added and 57 resized.
- **Routing.** 861 nets were routed again. The router took six passes: 1,648, then 90, 70, 1, 1
  and 0 violations, in 32 min 20 s at a 47.8 GB peak. The stage took 47 min 58 s.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, TNS, failing
     - Hold WNS, TNS, failing
   * - ``route-8``, routed
     - -77.5 ps, -3,855.0 ps, 375
     - -8.0 ps, -43.1 ps, 13
   * - after ``eco-9``
     - -38.0 ps, -1,472.8 ps, 163
     - +0.8 ps, 0.0 ps, 0
   * - ``route-7``, routed (closure pass 3)
     - -68.7 ps, -3,649 ps
     - -7.0 ps
   * - after ``eco-8`` (closure pass 4)
     - -25.1 ps, -978 ps
     - -0.5 ps

The routed result fell 43.2 ps short of the repair's own line, against 30.3 ps in ``eco-8``.
The worst path after the round runs from a walker's state register, clocked through
``clkbuf_leaf_64_core_clk`` (69.8 ps for that stage, against 35.1 ps for the capture side's
``clkbuf_leaf_14_core_clk``), to ``prepare_keep[4]`` of the same walker. The trunk nets' wiring
is 11,322.7 um long on ``route-8`` and 11,233.2 um on ``route-7``; why that leaf driver's stage
is slower was not examined.

**Rules report after the round:** 0, 0 and 0, ``rules: pass``.

Second ECO round (run ``eco2-2``)
---------------------------------

``make eco2`` on the first round's database, from ``build/flow/eco2.log`` and
``build/flow/eco2/5_eco2_summary.txt``:

- **Repair.** No ``test_mode`` net was over 240 ps. Hold repair inserted 22 buffers. Setup repair
  found 221 endpoints under the margin and resized 79 cells (17 up and 62 to a faster flavour),
  with 6 pin swaps, and its own line ended at +5.1 ps. 22 cells were added and 72 resized once
  legalized.
- **Routing.** 239 nets were routed again. The router took four passes: 1,011, then 20, 7 and 0
  violations, in 30 min 17 s at a 47.8 GB peak. The stage took 44 min 21 s.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, TNS, failing
     - Hold WNS, TNS, failing
   * - after ``eco-9``
     - -38.0 ps, -1,472.8 ps, 163
     - +0.8 ps, 0.0 ps, 0
   * - after ``eco2-2``
     - -13.9 ps, -55.7 ps, 10
     - +5.8 ps, 0.0 ps, 0
   * - after ``eco2-1`` (closure pass 4)
     - -10.6 ps, -44.5 ps, 8
     - +7.1 ps, 0

**Rules report after the round:** 0, 0 and 0, ``rules: pass``.

Third ECO round (run ``eco3-2``)
--------------------------------

``make eco3`` on the second round's database, repairing against ``flow/oce_func_margin.sdc``
(10 ps more setup uncertainty on ``core_clk``), from ``build/flow/eco3.log`` and
``build/flow/eco3/5_eco3_summary.txt``. Its figures are against those tighter constraints, so its
``core_clk`` figures read 10 ps worse than against the functional ones: -23.9 ps here is the
second round's -13.9 ps.

- **Repair.** No ``test_mode`` net was over 240 ps. Hold repair inserted 6 buffers. Setup repair
  found 183 endpoints under the margin and resized 68 cells (26 up and 42 to a faster flavour),
  with 21 pin swaps, and its own line ended at +5.0 ps. 6 cells were added and 64 resized once
  legalized.
- **Routing.** 240 nets were routed again. The router took four passes: 1,443, then 45, 10 and 0
  violations, in 29 min 39 s at a 47.8 GB peak. The stage took 43 min 15 s.

Against the tighter constraints::

                                 routed    after ECO
    setup WNS (ps)                    -23.9        -21.3
    setup TNS (ps)                   -322.3       -608.2
    hold WNS (ps)                       5.8          9.1
    failing setup endpoints              71          115
    failing hold endpoints                0            0
    router violations                     0            0

The routed result fell 26.3 ps short of the repair's own line, against 9.5 ps in ``eco3-1``
(closure pass 5), and failing endpoints rose from 71 to 115. The round gained 2.6 ps of WNS.
Against the functional constraints that is about -11.3 ps, where closure pass 5 reached +5.7 ps
at sign-off.

Final database and checks on it
-------------------------------

``make gds`` ran ``final`` (fill, views) and ``gds``. On the final database
(``build/flow/6_final.odb``):

- **Rules report:** ``trunk_wire_off_m6_m7 0``, ``reserved_track_shapes 0``,
  ``unpadded_cells 0``, ``rules: pass``. It had counted 139 trunk segments on the final databases
  of closure passes 3, 4 and 5.
- **Planted trunk fault.** ``checks/bad_database.tcl`` with ``OCE_FAULT=trunk_layer`` moved the
  trunk net ``clknet_core_clk_trunk_0`` to M4 on a copy of this database. The rules report on the
  copy listed ``trunk_segment clknet_core_clk_trunk_0 M4 (9.146 2.553) (29.170 2.577)``, counted 1
  and exited with 1. This is the first time that the planted trunk fault has failed beside a
  passing baseline.
- **Clock tree:** ``make clock-tree CLOCK_CORNERS=slow`` gave an insertion of 382.1 ps and a
  skew of 67.5 ps at SS on 18,370 sinks, with extracted wires. That is a miss (350 ps limit);
  closure pass 5 had 378.7 ps and 65.2 ps.
- **Sign-off slack (run ``slack-6``).** ``signoff run signoff/oce.toml --only slack -j 8`` on
  the final database (1,416 s, excerpt ``runs/closure6_signoff.txt``): setup at SS in func
  -11.3 ps, on 15 of 40,667 endpoints that miss by 33.2 ps in all, from
  ``u_walker[0].u_walker.stage3_context`` to ``minimum[22]`` of that walker's first stack level.
  Setup passes at TT (+248.3 ps) and FF (+350.5 ps), and in shift. Hold passes in both modes at
  every corner, by +8.3 ps at worst (FF). The check fails on that setup miss.
- **Layout picture:** ``runs/closure6_final.png`` (``make picture``).
- **Excerpts:** ``runs/closure6_checks.txt`` holds the trunk stage's lines, the three rounds'
  summaries and the rules and clock tree lines above.

What was not run
----------------

- The whole sign-off (``make signoff``) was not run on this final database. The sign-off command
  has judged only its slack (run ``slack-6``). The other figures above are the flow's and the
  project's own checks'.
- The README's targets, the release and the integration notes stay those of release 1.1.
- The route stage's setup at the start of the ECO rounds was 8.8 ps worse than in closure pass
  3, and the three rounds ended about 17 ps short of closure pass 5. A fourth round, or a repair
  that times the changed nets on their routes, is the next step for setup. The rules miss is
  closed on this database if the whole sign-off confirms it.
