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
their wires at the router's turn.

Faults met on the way
---------------------

Each of these was met in a run by hand on the trial's database of ``trunk-3``, before the stage
ran. None of these runs gave a database that was kept.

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

The route of the hand-built database was stopped after seven minutes, so that the route would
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
started after the change. The stage's input stamp was then written by hand for the committed
inputs, as ``make`` writes it.
