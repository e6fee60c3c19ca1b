Closure pass 2: repair at global routing and trunks on the clock layers
=======================================================================

This pass rebuilt every stage from synthesis with everything that closure pass 1 left committed
but untried at full size: synthesis that keeps equal registers apart, the buffered trunk from the
``core_clk`` pin, SRAM clock buffers of BUFx12 and scan chains reordered by leaf driver. Stages up
to the tree ran from commit ``2a76399`` (the gap between the stacked node macros and the
floorplan check that expects it), global routing and everything after from ``fdf3a61``. Figures
are the tools' own lines from the logs named with them, at eight threads on the 15-core, 48 GB
machine.

Synthesis and placement (runs ``synth-3``, ``place-3``)
-------------------------------------------------------

Synthesis gave 145,030 cells with 18,428 flops, as in the trial of closure pass 1, and the
floorplan reads 52.3% utilization against the 52% of the specification's floorplan plan
(``build/flow/floorplan.log``)::

    outline 317.520 x 211.680 um, core 313.200 x 207.360 um, cells 19754.7 um2, macros 14215.0 um2, utilization 52.3%

Placement removed the 11,754 mapping buffers first (``RSZ-0026``) and ended at -5.8 ps setup
(TNS -38.8 ps) with estimated wires, against -30.0 ps in ``place-2``. The three channels stayed
between 24% and 29% density.

Clock tree (run ``cts-3``)
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure (SS, estimated wires)
     - ``cts-2``
     - ``cts-3``
   * - Leaf drivers
     - 2,146 gate copies and 212 leaf buffers
     - 2,089 gate copies and 199 leaf buffers
   * - Trunk from the ``core_clk`` pin
     - none (the port drove 250 um of wire, 112 ps)
     - four BUFx16f over 250 um
   * - Mean clock arrival, core / fabric
     - 441.3 / 451.1 ps (13 chain buffers)
     - 419.8 / 409.3 ps (12 chain buffers)
   * - Hold buffers
     - 10,881 (7,705 on scan inputs)
     - 3,680
   * - Setup after the stage's repair
     - -95.1 ps
     - -17.4 ps (19 endpoints, TNS -0.1 ns)
   * - Instances at the end of the stage
     - 172,458
     - 164,593

Reordering each chain by leaf driver removed most of the hold buffers, which had sat on scan
inputs between flops of different leaf drivers. The SRAM clock pins are still the latest sinks
(465 to 494 ps against a mean of 419.8 ps), because each SRAM buffer hangs on the net into its
nearest leaf driver, which can be 50 um from the macro pin. In a trial on this database, the same
buffers driven one tree level higher reached the SRAMs at 379 to 426 ps. That change is for the
next tree run.

Global routing (run ``grt-5``)
------------------------------

The stage now repairs setup on its own parasitics and routes the trunks again on the clock
layers (Routing, in the physical plan). No overflow after one extra iteration::

    grt: after global route, setup -76.8 ps (TNS -29.1 ns), hold -14.5 ps
    grt: after sizing, setup -15.0 ps (TNS -0.1 ns), hold -14.5 ps
    grt: after setup repair, setup -7.4 ps (TNS -0.1 ns), hold -14.5 ps
    grt: 177 trunk nets, trunk guides below M6 longer than one tile 237, then 0

Sizing resized 846 cells (589 of them to a faster flavour), and buffering then added 16 buffers.
Setup at -7.4 ps is within 1% of the period, so detailed routing started from here, the first
time that the flow's own rule for starting it was met.

Detailed routing (run ``route-6``)
----------------------------------

The router reached zero violations in five passes, 1 hour 21 minutes of routing at the same
47.6 GB peak (``build/flow/route.log``). The gap between the stacked node macros removed the two
M4 spacing violations that 26 passes had left in ``route-5``:

.. list-table::
   :header-rows: 1

   * - Pass
     - ``route-5``: violations after it, time
     - ``route-6``: violations after it, time
   * - 0
     - 40,236, 25 min
     - 42,159, 25 min
   * - 1
     - 6,018, about 29 min
     - 6,156, 32 min
   * - 2
     - 4,073, 14 min
     - 4,105, 16 min
   * - 3
     - 112, 7 min
     - 105, 7 min
   * - 4
     - 6, 40 s
     - 0, 27 s
   * - 5 to 30
     - 2, about 13 min
     - (not needed)

Checks on the routed database
-----------------------------

These are the project's own checks run by hand on ``5_route.odb``, before the ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - ``route-5``
     - ``route-6``
   * - Timing on extracted wires (``flow/eco.tcl``'s first report)
     - setup -196.2 ps (5,798 endpoints), hold -22.2 ps (30)
     - setup -61.9 ps (254 endpoints, TNS -3.6 ns), hold -15.4 ps (17)
   * - Clock tree at SS (``make clock-tree CLOCK_DB=build/flow/5_route.odb``)
     - insertion 466.7 ps, skew 95.4 ps
     - insertion 487.3 ps, skew 80.4 ps
   * - Clock tree at FF
     - 278.4 ps, 56.7 ps
     - 307.5 ps, 57.9 ps
   * - Rules report: trunk wire below M6 beyond pin access
     - 353 segments on 135 nets
     - 123 segments on 80 nets, 204 um in all
   * - Rules report: reserved-track shapes, unpadded cells
     - 0, 0
     - 0, 0

Setup on the routed database is within 5% of the period for the first time. The trunk segments
that remain are short: the longest is 7.8 um of M4 and 99 of the 123 are under 5 um, each where
the router's via stack from a clock buffer or gate pin up to M6 jogs on M3, M4 or M5 just outside
the 1 um pin-access box. The global route gave these nets no guide below M6 beyond single-tile
pin stacks, so the detailed router left its guides there. Insertion at SS is still over its
limit (TT reads 371.8 ps and also misses, FF passes). The latest sink is an SRAM clock pin
(487.3 ps), but flops reach 482.8 ps and the earliest flop is at 406.9 ps, so moving the SRAM
buffers up a level would not bring the insertion under 350 ps. The path from the pin is a trunk
of four BUFx16f (about 133 ps over 250 um), five levels of BUFx12 (about 190 ps), a BUFx8 leaf
buffer (about 74 ps) and the leaf driver (about 55 ps). A flatter tree of fewer, stronger levels
is the change that the limit needs, and it has not been tried.
