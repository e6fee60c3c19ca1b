Rules report: clock trunks routed first inside cell windows (trial)
===================================================================

This record is the second attempt at the rules report's trunk count. The first attempt is in the
global routing stage: it routes the trunk nets a second time with M2 to M5 closed, so that no
trunk guide below M6 is longer than one routing tile. On the final databases of closure passes
3, 4 and 5 the report still counted 139 trunk segments below M6 beyond the 1 um pin-access box.

The trial runs outside the build chain. It starts from the global routing database of closure
pass 3, which is the one that the released database was routed from, and it leaves the chain's
databases as they are. At commit ``48651b8``, ``make trunk-trial`` repeated its two steps and the
rules report in ``build/trial``, and ``make trunk-trial-global`` stopped after the first step and
its rules report. Both targets have since given way to the chain's trunk stage (run record
"Closure pass 6: clock trunks routed first and held fixed"), whose first session is this
record's run ``trunk-3``. The runs below were the same commands, run by hand at eight threads on the
15-core, 48 GB machine. The flow inputs were those of commit ``f2165a7``, plus
``flow/trunk_route.tcl`` as committed with this record.
Figures are the tools' own lines from the logs named with them.

Cause
-----

The global routes keep the trunks on M6 and M7, but the detailed router takes a guide as a
preference, not a bound. Where a short run on M3 to M5 is cheaper than a via stack up to M6 and
back, it takes the short run. An example is ``clknet_leaf_43_core_clk`` on the released database.
Two of its clock gates sit 3.2 um apart in one column. The global route joins them on M7, but the
router joined them with 3.26 um of M3. The other listed cases are short runs on M3 to M5 near a
pin: 40 are listed, and the longest is 5.9 um. The detailed router's command takes one layer
range for every net, so no setting of the route stage keeps one class of nets off a layer.

Method
------

``flow/trunk_route.tcl`` detail-routes the 184 trunk nets alone, on the global routing database,
before any other net has a wire.

1. Every other net is held back for the session. It is marked special, with no wiring, so the
   router does not route it, and its global routes are set aside and put back afterwards.
2. M2 to M5 are blocked over the whole die except a window round each trunk cell: the cell's box
   plus 0.9 um, inside the report's 1 um.
3. Where two windows overlap, a wall is blocked across the overlap, midway between the two cell
   boxes. There are two exceptions. Boxes less than 0.3 um apart get no wall, because a wall and
   its spacing do not fit between them. A wall that would cross a third cell's box is left out.
4. The blockages are removed, and the route stage's own script (``flow/route.tcl``) routes every
   other net round the trunk wires.

Runs
----

Two set-up faults of the script came first, and neither routed anything that was kept:

- A separate pin-access command read the design into the router before the other nets were held
  back. The router then routed every net, and the run was stopped.
- The guides of the held-back nets stopped the router with "Guide is not connected to design"
  (DRT-0218). That is why the script sets them aside.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Router passes (violations after each)
     - Time, peak memory
     - Rules report on its database
   * - ``trunk-1``
     - windows of 0.9 um round each trunk pin's cell, no walls
     - 522, 22, 1, 0
     - 18 min 51 s, 37.4 GB
     - 74 trunk segments
   * - ``trunk-2``
     - windows of 0.35 um, so that two windows meet only where the boxes are less than 0.7 um
       apart
     - 690, 114, 94, 92, 92, then stopped
     - stopped at 47 GB with 21 GB of swap
     - not run
   * - ``trunk-3``
     - windows of 0.9 um round each trunk cell, 2,350 walls (1,297 left out as they cross a
       third cell)
     - 538, 29, 6, 2, 2, 0
     - 22 min 1 s, 37.6 GB
     - 8 trunk segments
   * - ``route-trunk-1``
     - ``flow/route.tcl`` on the database of ``trunk-3``
     - 41,754, 4,662, 2,789, 73, 4, 4, 0
     - 1 h 30 min 49 s (routing 1 h 26 min 55 s), 47.8 GB
     - **14, 0, 0**

Notes on the runs:

- **trunk-1.** All 74 segments ran from one cell's window into an overlapping neighbour's. Such a
  wire is within 1 um of neither box.
- **trunk-2.** The 92 violations left were on M5, and one on V6: end-of-line and spacing against
  the blockage edges and the supply straps, which the smaller windows leave too close. It was not
  converging, and it was stopped.
- **route-trunk-1, for comparison.** The route stage's run on the chain's global routing
  database (``route-7``) went 40,823, 6,056, 3,941, 87, 0 in 1 h 19 min. It ended with
  1,220,781 um of wire and 1,725,006 vias. ``route-trunk-1`` has 1,218,103 um and 1,699,175 vias.

Which segments are left
-----------------------

On the database of ``trunk-3``, the 8 segments are of two kinds:

- Six are short M5 runs of 0.15 to 0.28 um. Five of them are on the upper trunk nets
  (``clknet_1_1_0``, ``clknet_4_0_0``, ``clknet_4_1_0``, ``clknet_4_9_0`` and ``clknet_4_12_0``),
  and one is on ``clknet_leaf_109``. Four were measured, and they lie 1.1 to 3.8 um from the
  nearest cell of their own net. M5 is blocked outside the windows, so they pass through a window
  opened for another net's cell. The blockages are shared by every trunk net, so one net's window
  is open to the others. Why the router dropped to M5 there was not examined.
- Two are M3 runs of 1.4 um between neighbouring gates (``clknet_leaf_2`` and
  ``clknet_leaf_34``), where the wall was left out or did not fit.

The route stage keeps these 8 and adds 6. It routes some trunk nets again where they meet other
nets:

- ``core_clk`` from its port on M3;
- ``clknet_0_fabric_clk`` on M4;
- ``clknet_leaf_59`` on M4;
- ``clknet_leaf_75`` and ``clknet_leaf_76`` on M5, 2.2 and 3.3 um;
- a second M5 run of ``clknet_1_1_0``.

Its report lists all 14. Reserved-track shapes
and unpadded cells stay at 0.

First ECO round (run ``eco-trunk-1``)
-------------------------------------

The first ECO round's script (``flow/eco.tcl``, as the chain's stage ``eco`` runs it) ran on the
routed database of ``route-trunk-1`` in the trial's tree. From its log:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, TNS, failing
     - Hold WNS, TNS, failing
   * - ``route-trunk-1``, routed
     - -56.9 ps, -1,414.6 ps, 165
     - -6.3 ps, -29.2 ps, 10
   * - after ``eco-trunk-1``
     - -20.6 ps, -795.7 ps, 107
     - -0.9 ps, -0.9 ps, 1
   * - ``route-7``, routed (chain)
     - -68.7 ps, -3,649 ps
     - -7.0 ps
   * - after ``eco-8`` (chain)
     - -25.1 ps, -978 ps
     - -0.5 ps

- **The round itself.** It added 386 cells and resized 39, and routed 827 nets again. The router
  took six passes: 1,085, then 92, 67, 1, 1 and 0 violations. The stage took 1 h 0 min 54 s and
  peaked at 48.9 GB resident.
- **Rules report.** On its database the report counts the same 14 trunk segments, and 0 and 0.
  Only one M5 run of ``clknet_1_1_0`` ends 0.11 um shorter. Both reports are excerpted in
  ``runs/trunk_trial_rules.txt``.
- **Timing.** The trial's route starts 11.8 ps better in setup than the chain's. After the first
  round it is 4.5 ps better. It is not a closed result, since the chain needs two more rounds
  to pass.

Clock tree
----------

``make clock-tree CLOCK_CORNERS=slow`` was run on both routed databases with extracted wires:

- ``route-trunk-1``: insertion 378.9 ps, skew 66.6 ps;
- ``route-7``: insertion 378.4 ps, skew 64.9 ps.

Routing the trunks first leaves the tree as it was. The corner pin's depth still misses the
350 ps limit.

What was not run
----------------

The trial stops after the first ECO round. The second and third ECO rounds, the final and GDS
stages and the whole sign-off were not run on it. The chain still routes without the trunk step,
and the released database and every figure of the README come from it.

Putting the step into the chain means the trunk step and the route again, and then the three
ECO rounds, about five hours, followed by a new whole sign-off of about 2 hours. That is more
than what was left of the session.

The 14 left would need two more changes:

- routing the upper trunk nets in a session of their own, with only their own cells' windows
  open;
- keeping the trunk wires out of the route stage's rip-up.
