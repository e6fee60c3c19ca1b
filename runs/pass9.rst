Closure pass 9: the slave's power-up state and a new layout
===========================================================

The RTL of commit ``2ec8c42`` mended two faults of the AHB-Lite slave and the insert port, but
its slave failed the four-state reset check on every netlist built from it (runs
``reset-x-synth-1``, ``own-mended-2``). This pass mends that in the RTL, adds a four-state test
of the slave's RTL that CI runs, and lays the present RTL out again from synthesis.

The slave's power-up state
--------------------------

``pending`` in ``oce_ahb`` marks a data phase that waits for the core. It has only the
synchronous reset, which acts at the third ``fabric_clk`` edge after ``fabric_rst_n`` falls,
since the pin passes through a two-flop synchronizer. Until then its power-up value reached
``cut_short``, and through it ``start_error`` and ``waiting``, so the response flops, which have
no reset, were unknown up to the fourth edge and ``ahb_hresp`` up to the fifth. In hardware, a
power-up value of 1 gave two wait states and a two-cycle ERROR inside the reset with no
transfer. The reset check of the netlist reads the outputs from the fifth edge on and failed on
``ahb_hresp``.

An AHB-Lite data phase of this slave lasts while its own ``ahb_hreadyout`` is low, and the
interconnect then drives ``ahb_hready`` from it. So the slave now holds a data phase only while
``ahb_hready`` is low (``held = pending & !ahb_hready``), and ``finish``, ``cut_short``,
``waiting``, ``raise`` and the next ``pending`` all take ``held``. A pending state seen with
``ahb_hready`` high can only come from power-up and is dropped at the next edge, with no request
and no response. The reset scheme, the synchronizers and the crossings are unchanged, and every
flop is still a scan flop with a synchronous reset.

A reset synchronizer that asserts at the pin and releases through the flops was considered and
not taken. Its output reaches the slave's flops asynchronously, so at the first edge after the
fall some of them could take the reset and others not, and the ERROR of a transfer cut short
could be lost. The crossings check also requires the raw reset pin to reach only synchronizer
chains.

Tests
-----

``checks/ahb_reset_x.sh`` simulates ``oce_ahb`` behind the fabric reset synchronizer, wired as
the top wires it, in Icarus from a power-up state with every flop unknown, with the stimulus and
the window of the netlist check (``make check-ahb-reset-x``, run by ``make ci``). Icarus cannot
compile the walker's RTL, so the test covers the slave alone. The slave of ``2ec8c42`` is kept as
the test input ``tests/cases/oce_ahb_unknown_pending.sv``, and ``make checks-selftest`` requires
the test to fail on it (run ``ahb-reset-x-1``):

.. code-block:: text

   slave of 2ec8c42:   UNKNOWN ahb_hresp at 1 edges, first at edge 5 after the fall (21.620 ns)
                       AHB_RESET_X FAIL
   present slave:      known   ahb_hresp at every checked edge
                       AHB_RESET_X PASS

The netlist check passes on the synthesis netlist of the present RTL, where it failed on that of
``2ec8c42`` (run ``reset-x-synth-2``, 39 s):

.. code-block:: text

   known   ahb_hreadyout at every edge
   known   ahb_hresp at every edge
   RESET_X PASS

The bench, coverage and mutants pass on the present RTL (run ``fn-2``, ``signoff run --only
lock,design,bench,coverage,mutants``): 16 of 16 bench runs, among them ``reset_edges`` and the
capacity run's insert rate, which cover the two faults that ``2ec8c42`` mended; 100% of lines
and 98.5% of branches; 28 of 30 and 17 of 20 mutants caught, with the same five survivors as
before.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of ``2ec8c42``
     - Present RTL
   * - Four-state test of the slave's RTL
     - fail (``ahb_hresp``, edge 5)
     - pass
   * - Netlist reset check, synthesis netlist
     - fail (``ahb_hresp``, 1 edge; run ``reset-x-synth-1``)
     - pass (run ``reset-x-synth-2``)
   * - Bench runs
     - 16 of 16 (run ``fn-1``)
     - 16 of 16 (run ``fn-2``)

Layout
------

The present RTL is laid out again from synthesis in a clone at commit ``018460c``, with an empty
build folder, one stage at a time on eight threads (runs ``pass9-*``). Later commits change only
comments in the flow scripts. The new netlist starts better than that of ``2ec8c42`` at every
stage that has run so far. After placement the stack registers of ``u_walker[0]`` lie at x 75 to
96 um, beside the walker's third stage at x 30 to 78 um, where the layout of ``2ec8c42``'s RTL had
put them 120 to 160 um away from it.

.. list-table::
   :header-rows: 1

   * - Stage
     - RTL of ``2ec8c42`` (runs ``mended-*``)
     - Present RTL (runs ``pass9-*``)
   * - Synthesis
     - 131,094 cells
     - 129,900 cells
   * - Placement, setup at SS
     - -83.2 ps, TNS -124.6 ns
     - -25.7 ps, TNS -4.09 ns
   * - Clock tree, setup before repair
     - -209.8 ps, 1,541 hold buffers
     - -158.0 ps, 1,914 hold buffers
   * - Global routing, after repair
     - -38.2 ps, TNS -955 ps, hold -10.6 ps
     - -13.3 ps, TNS -84 ps, hold -1.1 ps
   * - Trunk stage
     - 11 segments below M6, then 0
     - 9 segments below M6, then 0
   * - Detailed routing
     - 22 passes, 1 violation left
     - 5 passes, 0 violations
   * - Routed, extracted, at SS
     - -41.8 ps, TNS -5.1 ns on 430 endpoints, hold -15.4 ps
     - -46.7 ps, TNS -1.44 ns on 178 endpoints, hold -9.0 ps
   * - First ECO round, routed, extracted, at SS
     - -23.5 ps, hold +8.8 ps
     - -67.1 ps, TNS -1.20 ns on 83 endpoints, hold +4.4 ps

The placement picture is ``runs/pass9_place.png`` (run ``pass9-place``, drawn by the placement
stage from its DEF).

The worst paths on the routed database run from the walkers' ``state`` registers to
``result_data`` (-46.7 ps at SS), where the layout of ``2ec8c42``'s RTL had them on walker 0's
stack registers. The first ECO round repairs them on estimated wires to +0.5 ps with 43 cells
resized and 21 pin swaps, and adds 370 hold buffers and 28 ``test_mode`` tree buffers.

The round then removes the wiring of every signal net but the held trunk nets and routes them
again from their global routes, in six passes to 0 violations (41,189, 6,171, 4,554, 149, 1 and
0). The router's session peaked at 47.8 GB with up to 12 GB in swap, and its second pass took
29 minutes against about 9 in the route stage. On its own extracted wires the round ends at
-67.1 ps with TNS -1.20 ns on 83 endpoints, and hold at +4.4 ps:

.. code-block:: text

   eco: 5_route, setup WNS -46.7 ps, TNS -1444.6 ps, 178 failing; hold WNS -9.0 ps, TNS -37.5 ps, 19 failing
   eco: detailed routing done, 0 router violations (5988 s)
   eco: 5_eco, setup WNS -67.1 ps, TNS -1202.0 ps, 83 failing; hold WNS 4.4 ps, TNS 0.0 ps, 0 failing

The worst path after the round runs from ``u_walker[3].u_walker.state[0][0]`` to
``result_data[19]``. Its wire after ``place20838`` costs 139 ps (129 ps before the round, whose
routing laid it again), and seven of its cells are RVT. Repair reached +0.5 ps on estimated
wires, and the routed result is 67.6 ps short of that, where earlier rounds lost 16 to 43 ps
between their repaired and routed figures. On the layout of ``2ec8c42``'s RTL the same round
ended at -23.5 ps (run ``mended-eco-3``), so the better start of this pass does not hold through
its first round. The second round and the threshold swap, which swaps such cells to SLVT on the
extracted wires, come next in the chain.

A trial of the threshold swap stage's script on this database, outside the chain (run
``vt-pass9-1``), shows how far the swap alone reaches before the later stages: against the margin
constraints (10 ps more setup uncertainty than the functional ones) setup goes from -77.1 ps on
250 endpoints to -33.3 ps on 7, with 697 cells to SLVT and six clock gates slowed, and hold stays
at +4.4 ps. So the swap alone does not close this database, and the second round comes first.

Not run
-------

- The stages after the first ECO round (``eco2``, ``reroute``, ``mend``, ``eco4``, ``eco5``,
  ``final``, ``gds``), the sign-off command on this layout and the project's own checks of the
  final database. The present RTL therefore has no final netlist, and the netlist reset check has
  run only on its synthesis netlist.
- ``make checks-selftest`` as a whole, which needs a placed database and a final netlist; its new
  pair ran alone (run ``ahb-reset-x-1``).
- The bench ties ``ahb_hready`` to ``ahb_hreadyout``, as a single-slave interconnect does, so no
  run has another slave's wait states on ``ahb_hready``, and no run starts a data phase of this
  slave while they last.
