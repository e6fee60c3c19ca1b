Release 1.0: the whole sign-off and the release run
====================================================

Two runs judged the final database of closure pass 3 at commit ``c2994db``, each in a fresh clone
of the repository on the 15-core, 48 GB machine:

- Run ``release-1`` is ``make signoff SIGNOFF_ARGS=--record`` on cores 0 to 7. It ran from 21:30
  to 23:31 UTC on 24 December 2026, 2 h 1 min in all. It covers the sign-off command at eight jobs
  and then the project's own checks and the hand-off views.
- Run ``release-1-bars`` is ``signoff run signoff/oce.toml --release -j 6 --out
  build/signoff/release`` on cores 8 to 13. It started at 22:21 UTC beside ``release-1``.

Both clones had ``build/`` pointing at the build cache of closure pass 3. That pass built every
stage from synthesis to the GDS with an empty build folder at commit ``11857c4`` (run record
"Closure pass 3"). No flow input has changed since. Each stage therefore kept its database by its
input stamp, as the first lines of ``make signoff`` show::

    synth: inputs unchanged, keeping build/flow/synth/synth.v
    floorplan: inputs unchanged, keeping build/flow/2_floorplan.odb
    ...
    eco: inputs unchanged, keeping build/flow/5_eco.odb
    final: inputs unchanged, keeping build/flow/6_final.odb
    gds: inputs unchanged, keeping build/flow/6_final.gds

A ``make signoff`` with ``build/`` empty at the released commit did not run. It would take about
3.6 hours for the flow (closure pass 3: 15:16 to 18:52 UTC) plus about 2 hours for the sign-off,
and that does not fit in one working session beside the release run. The stamps hash the content
of every input, not file dates (``Makefile``, ``run_stage``), so the databases judged here are
those that the empty-folder build of closure pass 3 made from the same inputs.

The whole sign-off (run ``release-1``)
--------------------------------------

The sign-off command's verdict is SIGNOFF OPEN. Every failing item stands under a row of
``signoff/pending``, and 25 checks pass (excerpt ``runs/release1_signoff.txt``, written by
``checks/report_excerpt.py``)::

    SIGNOFF OPEN oce (not signed off): 25 passed; open: slack, electrical, goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

This is the first whole run since ``signoff-1``. Against that run, rtl, routing, DRC, LVS, IR and
clocks now pass. The checks that ``closure3-checks`` left out also pass on this database: lock,
design, size, bench (15 of 15), coverage, mutants, gatesim (22 runs), equiv, structure, crossings,
placement, macros, grid, corners, sdc, constrained and exceptions. What stays open:

- slack: setup -30.0 ps at SS on 123 of 40,667 endpoints, and shift hold -0.4 ps at FF on one
  endpoint (``register_write_data[2]`` to ``u_regs.g_origin[1].value[2]``). These are the same
  figures as ``closure3-checks``.
- electrical: slew over 320 ps on 110 pins at SS, 108 at TT and 142 at FF, in both modes. Every
  one is a test input (SE) of a walker clock gate copy on the ``test_mode`` tree, and the worst
  is 376.9 ps at SS.
- goals: 62.48 walker-cycles per query against 48.

``record`` is not applicable, because ``--record`` wrote the run's 18 main figures into
``runs/signoff.csv``. That file is committed with this record, and it replaces the figures of
``signoff-1``.

``make signoff`` then ran the project's own checks (``runs/release1_checks.txt``). Make ended
with ``signoff: failed: rules-report clock-tree`` and exit status 1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - pass, 16.86% against 35%
   * - Utilization at the floorplan
     - pass, 50.99% against 52%
   * - Reset X simulation
     - pass
   * - Rules report
     - fail: 139 trunk segments below M6, 0 reserved-track shapes, 0 unpadded cells
   * - Scan shift on the final netlist
     - pass: 0 of 8 chains fail, 4,865 cycles
   * - Clock tree, insertion and skew
     - fail at SS (378.5 ps insertion against 350 ps, 65.1 ps skew); pass at TT (304.3, 54.7 ps)
       and FF (267.8, 52.3 ps)

Hand-off views
--------------

``make views`` ran last and built every view from the final database
(``runs/release1_views.txt``):

- The netlists are ``oce_lvs.v`` with all 1,131,367 instances, and ``oce.v`` without the 974,848
  fill, tap and decap cells.
- The abstract has 1,241 M7 obstructions between the reserved tracks, and the reserved-track
  check passes on it.
- There are Liberty models and SPEF at SS, TT and FF. Each model was written in a session with
  only its corner loaded.
- The mode SDC files are copied from the flow.
- Read back by OpenSTA, the models stay within 38.1, 28.0 and 22.3 ps of the block at the
  compared ports at SS, TT and FF. Closure pass 2 gave 40.4, 28.5 and 22.2 ps.

``make views-selftest`` ran afterwards on the same abstract. The check passes the abstract and
fails each planted fault: the uncut abstract, an obstruction over a reserved track, an unparsed
OBS line and a missing file.

The release run (run ``release-1-bars``)
----------------------------------------

The release run took from 22:21 to 23:55 UTC, 1 h 35 min. Its verdict is SIGNOFF FAIL (excerpt
``runs/release1_bars.txt``)::

    SIGNOFF FAIL oce (not signed off): 25 passed; failed: slack, electrical, goals, record;
      not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow nothing open, so the three checks that ``release-1`` left open under
their pending rows fail here with the same items and figures: slack, electrical and the
sustained rate goal.

The fourth failure, ``record``, came from the order of the two runs. The release run compared
the run's figures with ``runs/signoff.csv`` as committed at ``c2994db``, which still held the
figures of ``signoff-1``. ``release-1`` was rewriting that file in its own clone beside it. Seven
of the 18 figures differ by more than 2%:

- setup slack: -30.0 against -233.5 ps
- hold slack: -0.4 against -362.8 ps
- power: 74.6 against 69.7 mW
- synthesized cells: 133,289 against 142,358
- timed endpoints: 81,650 against 77,170
- excepted endpoints: 834 against 780
- wire length: 1,221,166 against 1,164,742 um

The eleven others agree. The record file that ``release-1`` wrote is committed with this record.
A release run on the commit that carries it would compare against this database's own figures.
That run has not been made.

ECO trials on the databases of closure pass 3
---------------------------------------------

Two trials ran in OpenROAD sessions of their own, at four threads beside the runs above. Neither
was routed, and neither is part of the flow at this commit.

The ``test_mode`` tree (run ``eco-try-b``) was traced from the port through its buffers on the
final database, with the extracted parasitics of ``release-1``'s slow corner. It has 62 nets.
The tree stage sized those nets on placement estimates. The routed loads of the large nets read
far slower than that:

.. list-table::
   :header-rows: 1

   * - Net
     - Loads
     - Spread (um)
     - Estimated (ps)
     - Extracted (ps)
   * - ``net24548`` (BUFx16f)
     - 51
     - 65.1 x 22.9
     - 208.1
     - 376.9
   * - ``net24566`` (BUFx16f)
     - 85
     - 52.1 x 25.4
     - 136.2
     - 346.6
   * - ``net24543`` (BUFx24)
     - 101
     - 40.9 x 28.6
     - 158.1
     - 326.1
   * - ``net24588`` (BUFx16f)
     - 19
     - 11.6 x 23.8
     - 38.2
     - 45.4

On ``net24548`` the driver's output slew is 28.9 ps and the wire to the worst test input takes
123.4 ps, so the wire, not the driver, gives the slew. The trial then split every tree net whose
extracted load slew passed 240 ps, on the ECO's database with its extracted wires. It recursively
halved each net's loads along the longer side of their box until each group held at most 16
loads within 20 um, and put a BUFx4f at each group's centre. That took 119 buffers. With the new nets estimated from the placement, the worst
test input then read 235.2 ps, where 384.5 ps and 142 pins over 320 ps had read before. The same
session found the one shift hold endpoint that repair leaves (-0.4 ps at FF). Putting a BUFx2 in
front of its data pin, and of the next endpoint that this uncovered, gave +0.7 ps hold and no
failing endpoint.

The setup paths (run ``eco-try-c``) were read on the ECO's database with its extracted wires.
The worst path runs through ``place17817``, a BUFx3 of 171.1 ps. Sized to BUFx4f or larger, it
leaves -20.0 ps as the worst path, which goes from ``score_context`` to a list entry. Setup repair
by sizing, pin swaps and threshold flavours, as the ECO runs it, then took every endpoint to
+5.4 ps with 70 cells resized (19 up, 51 threshold swaps) and 6 pin swaps. The wires stayed
extracted, since sizing changes no net. The first ECO had timed the nets that it rerouted on
placement estimates, and that estimate was the 35 ps by which it missed. The trial's figure
leaves out the moves of the resized cells in legalization and their rerouted pins.

Both fixes need a routed run of the ECO stage and a sign-off run on the result.

Not run
-------

- A flow from an empty ``build/`` at the released commit. See above.
- The rules report's planted trunk fault, because the report fails on every routed database, so
  the fault has no passing baseline.
