Closure pass 4: the test_mode tree split and a second ECO round
===============================================================

This pass reran the ECO stage of closure pass 3 with two additions from the trials in the run
record "Release 1.0: the whole sign-off and the release run". It then added a second ECO round,
stage ``eco2``, on the ECO's own database. The flow inputs are those of commit ``2c01889``. Every
stage up to the route kept its database from closure pass 3 by its input stamp: ``make eco2``
reran ``eco`` and ran ``eco2``, and ``make gds`` ran ``final`` and ``gds``. The runs used a copy
of that pass's build folder, at eight threads on cores 0 to 7 of the 15-core, 48 GB machine.
Figures are the tools' own lines from the logs named with them. The release 1.0 databases are
left as they were.

The ECO stage now does two things more:

- **test_mode tree.** Before the repairs, it frees ``test_mode`` and reads the extracted slew at
  the loads of every net in the port's buffer tree. Each net whose slowest load reads over 240 ps
  has its loads halved along the longer side of their box until each group holds at most 16
  loads within 20 um, and it gets a BUFx4f at each group's centre (``flow/eco_mend.tcl``).
- **Hold mend.** After the repairs, it puts a BUFx2 in front of the data pin of each hold
  endpoint that repair leaves, if that pin has 30 ps of setup slack. It does this for at most
  20 endpoints and three rounds.

``eco2`` runs the same script on ``5_eco.odb``. It extracts the first round's rerouted nets and
times them as routed, where the first round could only estimate them from the placement.

ECO, first round (run ``eco-8``)
--------------------------------

From ``build/flow/eco.log`` and ``build/flow/eco/5_eco_summary.txt``:

- **test_mode tree.** 119 buffers, the same count as the trial ``eco-try-b``. Groups of one load
  drew OpenROAD's warning RSZ-0069 (``-net argument is ignored if there is only one load pin``).
  Those groups got a buffer of their own.
- **Repair.** Slew repair inserted 8 buffers and hold repair 288. The repairs added 415 cells in
  all and resized 48. Hold mend found no endpoint left on the estimated wires.
- **Routing.** 897 nets were routed again. The router took four passes: 1,588, then 92, then 69,
  then 0 violations. It ran 36 min 33 s and peaked at 47.7 GB, with up to 12.9 GB in swap.

The stage's own timing on the extracted result::

                                 routed    after ECO
    setup WNS (ps)                    -68.7        -25.1
    setup TNS (ps)                  -3649.1       -977.8
    hold WNS (ps)                      -7.0         -0.5
    failing setup endpoints             355          128
    failing hold endpoints               13            4
    router violations                     0            0

Its slew, capacitance and fanout report (``5_eco_electrical.txt``) is empty. The eco-7 report
had listed the walker clock gates' test inputs up to 384.5 ps.

ECO, second round (run ``eco2-1``)
----------------------------------

From ``build/flow/eco2.log`` and ``build/flow/eco2/5_eco2_summary.txt``:

- **test_mode tree.** No net was left over 240 ps, so no buffer was inserted.
- **Repair.** The repairs added 21 cells and resized 57.
- **Routing.** 210 nets were routed again. The router took four passes: 1,025, then 36, then 11,
  then 0 violations. It ran 39 min 13 s and peaked at 47.8 GB.

::

                                 routed    after ECO
    setup WNS (ps)                    -25.1        -10.6
    setup TNS (ps)                   -977.8        -44.5
    hold WNS (ps)                      -0.5          7.1
    failing setup endpoints             128            8
    failing hold endpoints                4            0
    router violations                     0            0

The electrical report is empty again. The second round closed hold and took setup from -25.1 to
-10.6 ps on 8 endpoints. The router's first pass costs about 18 minutes on this design however
few nets change, so each round takes about 55 minutes.

The final stage placed the fill and wrote ``6_final.odb``, and the GDS stage streamed it.

Checks on the new final database
--------------------------------

The sign-off command ran ``--only slack,electrical,clocks -j 8`` on the final database (run
``eco2-checks``, excerpt ``runs/closure4_signoff.txt``). The project's clock tree and rules
checks ran beside it (``runs/closure4_checks.txt``).

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (``release-1``)
     - Closure pass 4 (``eco2-checks``)
   * - Setup at SS (func)
     - -30.0 ps, 123 endpoints
     - -10.6 ps, 8 endpoints
   * - Hold, both modes, SS, TT and FF
     - -0.4 ps at FF in shift, 1 endpoint
     - pass
   * - Data slew and capacitance
     - 110 pins over 320 ps at SS (142 at FF)
     - pass
   * - Clocks
     - pass
     - pass (clock slew 58.0 ps at TT, within 60 ps)
   * - Insertion at SS, TT, FF (own check)
     - 378.5, 304.3, 267.8 ps
     - 378.7, 304.5, 267.9 ps
   * - Skew at SS, TT, FF (own check)
     - 65.1, 54.7, 52.3 ps
     - 65.2, 54.7, 52.4 ps
   * - Rules report (trunk, reserved, unpadded)
     - 139, 0, 0
     - 139, 0, 0

The electrical check failed only on its pending row, which had nothing left to cover on this
database. The row stays, with the figures of the last whole run (``release-1``), until a whole
run on this database shows the check passing. The worst setup path now runs from one walker state flop to another
(``u_walker[0].u_walker.state[0][0]`` to ``state[1][1]``).

.. image:: closure4_final.png

The picture is ``make picture`` on the final DEF of this pass.

Not run on this database
------------------------

- A whole ``make signoff``, the release run and the hand-off views. Release 1.0 stays the
  database of closure pass 3.
- The sign-off checks other than those named above: rtl, DRC, LVS, routing, IR, power, the logic
  checks and the rest.
