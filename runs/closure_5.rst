Closure pass 5: a third ECO round with a setup margin
=====================================================

This pass adds a third ECO round, stage ``eco3``, on the database of the second round of closure
pass 4 (run ``eco2-1``). The flow inputs are those of commit ``02a212e``. Every stage up to
``eco2`` kept its database by its input stamp, and ``make eco3`` ran only the new stage. ``make
gds`` then ran ``final`` and ``gds``. The run used the build folder of closure pass 4, at eight
threads on the 15-core, 48 GB machine. Figures are the tools' own lines from the logs named with
them.

Why a margin
------------

Each round repairs on the extracted wires of its input, but it times the nets that it changes on
placement estimates. The routed result then falls short of the repaired slack:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS after repair (the repair's own line)
     - Setup WNS routed and extracted
     - Lost
   * - First (``eco-8``)
     - +5.2 ps
     - -25.1 ps
     - 30.3 ps
   * - Second (``eco2-1``)
     - +5.9 ps
     - -10.6 ps
     - 16.5 ps

Both rounds repaired against the functional constraints with the script's 5 ps setup margin.
``flow/oce_func_margin.sdc`` reads those constraints and raises the setup uncertainty of
``core_clk`` from 38 to 48 ps. The third round repairs against it (``OCE_ECO_SDC``), so it aims
at 10 ps more slack on ``core_clk`` than the first two. Every path that missed in the second
round is in ``core_clk``. The sign-off command keeps the functional constraints unchanged. The
round's own report is against the tighter constraints, so its ``core_clk`` figures read exactly
10 ps worse than they would against the functional ones: its "routed" column gives -20.6 ps for
the database that read -10.6 ps in ``eco2-1``.

ECO, third round (run ``eco3-1``)
---------------------------------

From ``build/flow/eco3.log`` and ``build/flow/eco3/5_eco3_summary.txt``:

- **test_mode tree.** No net was over 240 ps, so no buffer was inserted.
- **Repair.** Hold repair inserted 7 buffers. Setup repair found 159 endpoints under the margin
  and resized 71 cells (22 up and 49 to a faster flavour), with 20 pin swaps. Its own line ended
  at +5.1 ps against the tighter constraints. 7 cells were added and 65 resized once legalized.
- **Routing.** 261 nets were routed again. The router took six passes: 1,563, then 65, 32, 5, 5
  and 0 violations. It ran 36 min 58 s and peaked at 47.8 GB. The stage took 52 min 16 s.

Against the tighter constraints::

                                 routed    after ECO
    setup WNS (ps)                    -20.6         -4.4
    setup TNS (ps)                   -235.1        -26.5
    hold WNS (ps)                       7.1          7.0
    hold TNS (ps)                       0.0          0.0
    failing setup endpoints              58           12
    failing hold endpoints                0            0
    router violations                     0            0

All 12 failing endpoints are in ``core_clk``; the worst path runs from
``u_walker[0].u_walker.stage3_context`` to a stack minimum register of the same walker. Against the
functional constraints the stage's figures are therefore +5.6 ps on ``core_clk`` and no failing
endpoint. The other groups have over 500 ps of slack. This round lost 9.5 ps between repair (+15.1 ps
against the functional constraints) and the routed result. The electrical report is empty.

The final stage placed the fill and wrote ``6_final.odb`` in 52 s, and the GDS stage streamed it.

.. image:: closure5_final.png

The picture is ``make picture`` on the final DEF of this pass.

The sign-off command's figures for this database are in the run record "Release 1.1: the whole
sign-off and the release run".
