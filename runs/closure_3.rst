Closure pass 3: SLVT clock tree, slew repair after routing and reset hold in shift
=================================================================================

This pass rebuilt every stage from synthesis with an empty build folder, at commit ``11857c4``.
It carries the changes that closure pass 2 left for its next rebuild: synthesis with ABC's
``unbuffer`` after sizing, SRAM clock buffers driven one tree level above their leaf driver, a
clock tree of SLVT cells with smaller leaf clusters, slew repair on the global routes and in the
ECO, hold repair that also sees the reset pins, and the ``core_clk`` pin on an M5 track. Figures
are the tools' own lines from the logs named with them, at eight threads on the 15-core, 48 GB
machine.

Synthesis and floorplan (run ``synth-4``)
-----------------------------------------

Synthesis took 8 minutes and gave 133,298 cells with 18,428 flops and 142 mapping buffers, against
145,030 cells and 11,754 buffers in ``synth-3``. The floorplan is now under the 52% of the
specification's floorplan plan (``build/flow/floorplan.log``)::

    outline 317.520 x 211.680 um, core 313.200 x 207.360 um, cells 18897.3 um2, macros 14215.0 um2, utilization 51.0%

Placement (run ``place-4``) ended at -30.0 ps setup (TNS -0.8 ns) with estimated wires, against
-5.8 ps in ``place-3``, with 156,856 cells.

Clock tree trials
-----------------

Before the tree stage ran, seven variants of it ran on the scanned database of closure pass 2
(``3_scan.odb`` of run ``scan-2``), each stopped before repair and measured by the clock tree
check at the slow corner with wires estimated from the placement. Trial ``c0`` is that pass's
own tree (run ``cts-3``), measured the same way. Every other trial has the SRAM clock buffers one
level up. The cluster columns are the builder's sink clustering (sinks per cluster and diameter).

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock cells
     - Tree buffers, root
     - Clusters
     - Insertion (ps)
     - Skew (ps)
     - Earliest sink (ps)
   * - ``c0`` (``cts-3``)
     - LVT
     - BUFx4 to BUFx12, BUFx12
     - 20 in 80 um
     - 493.5
     - 76.0
     - 417.5
   * - ``c1``
     - SLVT
     - BUFx4 to BUFx12, BUFx12
     - 20 in 80 um
     - 426.7
     - 101.9
     - 324.8 (an SRAM)
   * - ``c2``
     - SLVT
     - BUFx4 to BUFx12, BUFx12
     - 40 in 110 um
     - 461.9
     - 142.1
     - 319.7 (an SRAM)
   * - ``c3``
     - SLVT
     - BUFx8 to BUFx16f, BUFx16f
     - 40 in 110 um
     - 402.8
     - 92.3
     - 310.5 (an SRAM)
   * - ``c4``
     - SLVT
     - BUFx8 to BUFx16f, BUFx16f
     - 20 in 80 um
     - 385.7
     - 75.8
     - 310.0 (an SRAM)
   * - ``c5``
     - SLVT
     - BUFx12 and BUFx16f, BUFx16f
     - 30 in 100 um
     - 406.7
     - 96.6
     -
   * - ``c6``
     - SLVT
     - BUFx8 to BUFx16f, BUFx16f
     - 20 in 50 um
     - 374.0
     - 61.4
     -
   * - ``c7``
     - SLVT
     - BUFx8 to BUFx16f, BUFx16f
     - 12 in 40 um
     - 375.2
     - 60.0
     -

SLVT cells take about 65 ps off every path. Larger clusters save a tree level but load each
cluster buffer with up to 40 gates and 106 fF (70.7 ps in ``c3``), and in ``c4`` the latest path
still spent 64.4 ps in a BUFx16f cluster buffer that drives 14 gates over up to 80 um of wire.
The 50 um clusters of ``c6`` cut that, and going smaller (``c7``) gave nothing more. The stage now
builds ``c6``. Its latest path at the slow corner is four trunk buffers (about 100 ps from the
pin to the builder's root), six tree buffers and a leaf driver, so the depth of the tree from
the southwest pin is still what keeps it over 350 ps.

Clock tree (run ``cts-4``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - ``cts-3``
     - ``cts-4``
   * - Leaf drivers
     - 2,089 gate copies and 199 leaf buffers
     - 2,206 gate copies and 199 leaf buffers
   * - Tree buffers (path depth)
     - 156 LVT (6)
     - 164 SLVT (6)
   * - Mean clock arrival, core / fabric
     - 419.8 / 409.3 ps (12 chain buffers)
     - 323.2 / 316.9 ps (11 chain buffers)
   * - Hold buffers
     - 3,680
     - 1,640
   * - Setup after the stage's repair
     - -17.4 ps
     - -8.1 ps (11 endpoints)
   * - Instances at the end of the stage
     - 164,593
     - 162,029

The hold repair now also sees the reset pins, so the synchronizers' first flops get their delay
before routing (-52.9 ps on ``u_core_reset_sync.first`` and -36.1 ps on
``u_fabric_reset_sync.first`` at the slow corner, measured on the tree database of ``cts-3``).

Global routing (run ``grt-6``)
------------------------------

The stage now repairs slew and load on its own parasitics before setup repair. No overflow
after the extra iterations, 1,503,459 um of global wire (``build/flow/grt.log``)::

    grt: after global route, setup -133.7 ps (TNS -30.3 ns), hold -1.0 ps
    grt: after slew repair, setup -93.9 ps (TNS -32.9 ns), hold -1.0 ps
    grt: after sizing, setup 0.0 ps (TNS 0.0 ns), hold 0.1 ps
    grt: after setup repair, setup -24.8 ps (TNS -0.2 ns), hold 0.1 ps
    grt: 184 trunk nets, trunk guides below M6 longer than one tile 508, then 0

Slew repair found 234 violations on the global routes and inserted 373 buffers on 230 nets, and
its report after repair lists no slew, load or fanout violator. Sizing resized 430 cells (274 of
them to a faster flavour). The sizing figure is timed before the changed nets are routed again,
and the stage's figure after the incremental route is -24.8 ps, 2% of the period, which is
within the flow's rule for starting detailed routing.

Detailed routing (run ``route-7``)
----------------------------------

The router reached zero violations in five passes (40,823, 6,056, 3,941, 87 and 0), 1 hour 19
minutes of routing at a 47.8 GB peak, about as ``route-6`` (``build/flow/route.log``)::

    [INFO DRT-0267] cpu time = 09:30:15, elapsed time = 01:19:08, memory = 44354.84 (MB), peak = 47801.05 (MB)

ECO (run ``eco-7``)
-------------------

The ECO now repairs slew on the extracted wires before hold and setup. It found 8 slew
violations and inserted 8 buffers, then 288 hold buffers, and resized 52 cells for setup. The
router took the 762 changed nets to zero violations in six passes (1,230, 71, 54, 1, 1 and 0) in
45 minutes (``build/flow/eco/5_eco_summary.txt``)::

                                     routed    after ECO
    setup WNS (ps)                    -68.7        -30.0
    setup TNS (ps)                  -3649.1       -936.1
    hold WNS (ps)                      -7.0         -0.4
    hold TNS (ps)                     -30.7         -0.4
    failing setup endpoints             355          123
    failing hold endpoints               13            1
    router violations                     0            0

The worst setup path runs from a walker's context state flop to a stack preparation flop
(``u_walker[1].u_walker.prepare_keep[4]``, -30.0 ps). Half of it is a chain of five placement
buffers on the state's decoded fanout, one BUFx3 of them taking 171.1 ps on its load, and the
rest a 13-stage compare. The ECO's setup repair reached +5.2 ps on its own estimate of the
changed nets, and the nets as routed again are slower, as in ``eco-6``. The next paths, from
``score_context`` to the list entries, are at -20.0 ps.

Slew repair no longer leaves data pins over the limit in the ECO's own report except the
clock gate test inputs of the walkers (up to 384.5 ps at the slow corner). ``test_mode`` is a
constant in the functional constraints, so neither repair on the routed wires looks at its net.
The tree stage buffered it on estimated wires only.

Checks on the final database (run ``closure3-checks``)
------------------------------------------------------

The sign-off command ran ``--only rtl,parasitics,slack,clocks,electrical,power,ir,drc,lvs,routing``
at six jobs on the final database, and the project's own checks ran beside it. The excerpt of
the command's report is ``runs/closure3_signoff.txt``, and the own checks' lines are in
``runs/closure3_checks.txt``.

.. list-table::
   :header-rows: 1

   * - Check
     - Closure pass 2
     - Closure pass 3
   * - rtl, DRC, LVS
     - pass
     - pass
   * - Setup at SS (func)
     - -34.6 ps, 120 endpoints
     - -30.0 ps, 123 endpoints
   * - Hold, shift
     - -66.3 ps at SS on 2 reset paths
     - -0.4 ps at FF on 1 register path
   * - Data slew over 320 ps at SS
     - 1,723 pins, worst 568.9 ps
     - 110 pins (all ``test_mode`` clock gate inputs), worst 376.9 ps
   * - Clock slew
     - 64.0 ps at TT on 64 pins
     - within 60 ps at every corner
   * - Insertion at SS, TT, FF
     - 486.7, 371.3, 307.0 ps
     - 378.5, 304.3, 267.8 ps
   * - Skew at SS, TT, FF
     - 80.4, 65.4, 57.9 ps
     - 65.1, 54.7, 52.3 ps
   * - Rules report (trunk, reserved, unpadded)
     - 126, 0, 0
     - 139, 0, 0
   * - Utilization at the floorplan
     - 52.3%
     - 50.99%
   * - SLVT share
     - 15.35%
     - 16.86%
   * - Scan shift, reset X
     - pass
     - pass
   * - Routing, parasitics, power, static IR drop
     - pass (72.6 mW; 2.67% VDD, 2.36% VSS)
     - pass (74.6 mW, 60.7 mW of it macros; 2.67% VDD, 2.36% VSS)

The clocks check failed only because its pending row had nothing left to cover, and the row is
removed. The latest clock sinks at SS are a walker's stack minimum flops at 378.5 ps, and the
earliest an SRAM clock pin at 313.4 ps, so the SRAM buffers one level up now sit with the early
flops rather than behind them.

A trial on the final database freed ``test_mode`` and ran slew repair on the extracted wires
(``repair_design`` with no margin, outside the flow, not routed). It found 5 nets over, all in
the ``test_mode`` tree, inserted 3 buffers, and left 80 of 142 violating pins in the timer's
report, with the changed nets estimated from the placement. Repair at the ECO alone therefore
does not clear them, and the tree stage's buffering of ``test_mode`` needs the routed loads of
the clock gate copies, which it does not see.

The shift hold miss runs from an AHB write data register to an origin register in the core
domain, a crossing that both trees clock from one source in shift. The reset paths of closure
pass 2 pass, since the tree stage and the ECO repair hold on them.

Not run in this pass: the whole ``make signoff`` (logic checks, crossings, scan, antennas and the
record), the hand-off views, and the rules report's planted trunk fault, which has no passing
baseline.
