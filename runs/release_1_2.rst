Release 1.2: the whole sign-off and the release run
====================================================

Two runs judged the final database of closure pass 7 (run record "Closure pass 7: threshold swap
on the routed database"), each in a fresh clone of the repository on the 15-core, 48 GB machine:

- Run ``whole-8`` is ``make signoff SIGNOFF_ARGS=--record`` at commit ``6bcbc8a`` on cores 0 to
  7, from 22:00 to 23:39 UTC on 25 December 2026 (5,979 s). The closure pass 7 record gives its
  verdict, its own checks and its views.
- Run ``release-1.2-bars`` is ``signoff run signoff/oce.toml --release -j 6 --out
  build/signoff/release12`` at commit ``6c01eb2`` on cores 8 to 14. That commit adds to
  ``6bcbc8a`` the ``runs/signoff.csv`` that ``whole-8`` wrote, its excerpt and records, and the
  rules row of ``signoff/pending``, so the release run compares against this database's own
  figures. It started at 23:15 UTC, when ``whole-8`` had finished the sign-off command and was
  running the own checks and views.

Both clones had ``build/`` pointing at the build cache of closure passes 6 and 7, and each stage
kept its database by its input stamp. A ``make signoff`` with ``build/`` empty did not run at
this commit: the flow takes about 3.6 hours (closure pass 3), the trunk stage, three ECO rounds
and the reroute about 3.3 more, and the sign-off about 1.7, which does not fit in one working
session.

The whole sign-off (run ``whole-8``)
------------------------------------

SIGNOFF OPEN: 27 checks pass, and only the rate goal is open, under its row of
``signoff/pending`` (excerpt ``runs/whole8_signoff.txt``). ``make signoff`` ended with
``signoff: failed: rules-report clock-tree`` (14 trunk segments below M6; insertion 380.3 ps at
SS), and exit status 2.

The release run (run ``release-1.2-bars``)
------------------------------------------

It ran from 23:15 to 00:37 UTC (4,923 s). Its verdict is SIGNOFF FAIL, on the rate goal alone,
since the release bars allow nothing open (excerpt ``runs/release12_bars_signoff.txt``)::

    SIGNOFF FAIL oce (not signed off): 28 passed; failed: goals; not applicable: frozen,
      antenna, rebuilt, levels, faults

``record`` passes, 20 of 20 items, against the figures that ``whole-8`` wrote. Every other check
passes as in ``whole-8``: slack, drc, lvs, electrical, clocks, ir and routing among them.

The tag
-------

Tag ``v1.2`` is the commit that records these runs. Against ``6bcbc8a`` it adds only records,
documents, the renewed ``runs/signoff.csv`` and the wording of ``signoff/pending``; no flow input
differs, so the stamps of every stage stay those that ``whole-8`` kept.
