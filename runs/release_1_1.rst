Release 1.1: the whole sign-off and the release run
====================================================

Two runs judged the final database of closure pass 5 (run record "Closure pass 5"), each in a
fresh clone of the repository on the 15-core, 48 GB machine:

- Run ``release-1.1`` is ``make signoff SIGNOFF_ARGS=--record`` at commit ``02a212e`` on cores 0
  to 7. It ran from 04:12 to 06:05 UTC on 25 December 2026, 1 h 53 min in all. It covers the
  sign-off command at eight jobs and then the project's own checks and the hand-off views.
- Run ``release-1.1-bars`` is ``signoff run signoff/oce.toml --release -j 6 --out
  build/signoff/release11`` at commit ``d426022`` on cores 8 to 14. That commit adds to
  ``02a212e`` the ``runs/signoff.csv`` that ``release-1.1`` wrote, the pending rows that name it
  and records, so the release run compares against this database's own figures. It started at
  05:57 UTC, when ``release-1.1`` had finished the sign-off command and was building the views.

Both clones had ``build/`` pointing at the build cache of closure passes 4 and 5. Each stage kept
its database by its input stamp, as the first lines of ``make signoff`` show::

    synth: inputs unchanged, keeping build/flow/synth/synth.v
    ...
    route: inputs unchanged, keeping build/flow/5_route.odb
    eco: inputs unchanged, keeping build/flow/5_eco.odb
    eco2: inputs unchanged, keeping build/flow/5_eco2.odb
    eco3: inputs unchanged, keeping build/flow/5_eco3.odb
    final: inputs unchanged, keeping build/flow/6_final.odb
    gds: inputs unchanged, keeping build/flow/6_final.gds

The stages from synthesis to the route are those that closure pass 3 built with an empty build
folder at commit ``11857c4``, and no input of theirs has changed since. ``eco`` and ``eco2`` ran in
closure pass 4 and ``eco3`` in closure pass 5, each from the database before it. A ``make signoff``
with ``build/`` empty at this commit did not run: the flow takes about 3.6 hours (closure pass 3)
and the three ECO rounds about 2.7 more, which with the sign-off does not fit in one working
session. The stamps hash the content of every input, not file dates (``Makefile``,
``run_stage``).

The whole sign-off (run ``release-1.1``)
----------------------------------------

The sign-off command's verdict is SIGNOFF OPEN. The one failing item stands under its row of
``signoff/pending``, and 27 checks pass (excerpt ``runs/release11_signoff.txt``, written by
``checks/report_excerpt.py``)::

    SIGNOFF OPEN oce (not signed off): 27 passed; open: goals; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

Against ``release-1``, slack and electrical now pass:

- slack: setup +5.65 ps at SS in the functional mode (+245.6 ps at TT, +349.9 ps at FF), hold
  +7.0 ps at FF in shift (+7.3 ps at FF in the functional mode), 36 of 36 items. The third ECO
  round's own figure against the functional constraints was +5.6 ps.
- electrical: 13 of 13 items; no data pin over 320 ps at any corner or mode.
- clocks: 16 of 16 items; clock slew 57.95 ps at worst (60 ps limit), port skew 13.7 ps on
  ``core_clk`` at SS in the functional mode.

What stays open is goals: 62.48 walker-cycles per query against 48.

The other figures agree with ``release-1`` within a few tenths: power 74.6 mW at TT (60.7 mW in
the macros), static drop 2.67% on VDD and 2.36% on VSS at the insert queue macro, 0 DRC markers in
the judged rules (54,456 in 16 rules that stock blocks break too), LVS and routing clean. The RTL
comparison passes with 912 of 57,085 compare points resting on 64 random runs of 20,000 cycles,
against 423 in ``release-1``. The random runs found no difference. Why more points are left to
them on this netlist was not looked into.

``record`` is not applicable, because ``--record`` wrote the run's 18 main figures into
``runs/signoff.csv``. Five changed against ``release-1``: setup slack (-30.0 to +5.65 ps), hold
slack (-0.37 to +7.03 ps), cell area (21,642.8 to 21,660.0 um2), power (74.57 to 74.58 mW) and wire
length (1,221,170 to 1,222,670 um).

``make signoff`` then ran the project's own checks (``runs/release11_checks.txt``). Make ended
with ``signoff: failed: rules-report clock-tree`` and exit status 2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - pass, 16.89% against 35%
   * - Utilization at the floorplan
     - pass, 50.99% against 52%
   * - Reset X simulation
     - pass
   * - Rules report
     - fail: 139 trunk segments below M6, 0 reserved-track shapes, 0 unpadded cells
   * - Scan shift on the final netlist
     - pass: 0 of 8 chains fail, 4,865 cycles
   * - Clock tree, insertion and skew
     - fail at SS (378.7 ps insertion against 350 ps, 65.2 ps skew); pass at TT (304.5, 54.8 ps)
       and FF (267.9, 52.5 ps)

Hand-off views
--------------

``make views`` ran last and built every view from the final database
(``runs/release11_views.txt``):

- The netlists are ``oce_lvs.v`` with all 1,130,943 instances, and ``oce.v`` without the 974,277
  fill, tap and decap cells.
- The abstract has 1,241 M7 obstructions between the reserved tracks, and the reserved-track
  check passes on it.
- There are Liberty models and SPEF at SS, TT and FF, each model written in a session with only
  its corner loaded, and the mode SDC files copied from the flow.
- Read back by OpenSTA, the models stay within 37.6, 27.8 and 21.8 ps of the block at the compared
  ports at SS, TT and FF (38.1, 28.0 and 22.3 ps in ``release-1``).

``make views-selftest`` ran afterwards on the same abstract. The check passes the abstract and
fails each planted fault.

The release run (run ``release-1.1-bars``)
------------------------------------------

The release run took from 05:57 to 07:20 UTC, 1 h 23 min. Its verdict is SIGNOFF FAIL (excerpt
``runs/release11_bars.txt``)::

    SIGNOFF FAIL oce (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna,
      rebuilt, levels, faults

The release bars allow nothing open, so the one check that ``release-1.1`` left open under its
pending row fails here with the same item: 62.48 walker-cycles per query against 48. Every other
check passes with the same figures as ``release-1.1``, and ``record`` passes 20 of 20 items: the
run's figures agree with the ``runs/signoff.csv`` that ``release-1.1`` wrote. Against
``release-1-bars``, slack, electrical and record no longer fail.

Not run
-------

- A flow from an empty ``build/`` at the released commit. See above.
- The rules report's planted trunk fault, because the report fails on every routed database, so
  the fault has no passing baseline.
