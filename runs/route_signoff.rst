Detailed routing and the first whole sign-off
==============================================

Run ``route-4`` took the global route of run ``grt-3`` through one pass of detailed routing, and
run ``signoff-1`` is ``make signoff SIGNOFF_ARGS=--record`` on the result, in a clean clone of
commit ``2d5f340``. The clone's ``build/`` pointed at the same build cache as the earlier runs, so
synthesis, floorplan, placement, scan, tree and global routing were kept by their input stamps
(``synth: inputs unchanged, keeping build/flow/synth/synth.v`` and so on); the route, final and
GDS stages ran in the clone. Figures below are the tools' own lines from the logs named with them.

.. image:: route4_final.png

The picture is ``build/flow/6_final.png`` of run ``route-4`` (``make picture`` on the final DEF):
the macro row along the north edge, the logic band below it, the insert queue macro at the west
end and the AHB pins on the south edge.

Detailed routing (run ``route-4``)
----------------------------------

The route stage now stops after the router's 0th pass (``-droute_end_iter 0``). Run ``route-3``
had ``-droute_end_iter 1``, which gave a second pass, and that run ended with the machine before
the second pass finished. The first pass repeats exactly at eight threads: ``route-4`` left the
same count as ``route-3`` (``build/flow/route.log``)::

    [INFO DRT-0199]   Number of violations = 62667.
    [INFO DRT-0267] cpu time = 14:07:32, elapsed time = 01:51:52, memory = 47543.07 (MB), peak = 47776.39 (MB)
    Total wire length = 1164742 um.
    Total number of vias = 1854747.
    [INFO ANT-0002] Found 0 net violations.

The router's report lists at most 10,000 markers of a kind, so it holds 44,039 of the 62,667. Of
those, 27,106 lie on M2, 11,088 on M3 and 4,318 on M4; by kind, end-of-line keep-out 10,000 (the
cap), recheck 10,000 (the cap), metal spacing 9,001, shorts 8,809, end-of-line spacing 5,016 and
cut spacing 919. They spread over the whole logic band, 40 to 120 um from the south edge, with no
hot spot; the macro row and the rows beside the queue macro are nearly free of them. The counts
come from a reading of ``build/flow/route/5_route_drc.rpt`` for this record, not from a check of
the project. The final stage placed 955,703 fill cells and connected every supply pin.

The whole sign-off (run ``signoff-1``)
--------------------------------------

The sign-off command's verdict lines, with the failing items shortened (``runs/signoff-1.txt`` is
the excerpt that ``checks/report_excerpt.py`` wrote from the report)::

    PASS  lock, design, size, bench (15 of 15), coverage, mutants
    PASS  mutants      27 of 30 caught in the general draw, 17 of 20 in the control draw
    OPEN  rtl          4 of 6 items passed, 1193 s
    OPEN  routing      4 of 33 items passed, 9883 s
            fail rules/Lef58EolKeepOut/M2: 20298 in .../routing/violations.txt ...; fail shorts: 7244 ...
            pass opens: 0 of 167961 signal nets open
    OPEN  lvs          6 of 7 items passed, 3481 s
            fail shorts: 3495 shorts: VDD to VSS to _000045_ to _000049_, net23405 to net23407, ...
    OPEN  electrical   7 of 13 items passed, 4117 s
            fail slew/func/SS: 3182 pins over; worst u_walker[0].u_walker.g_stack[1].g_level[5].minimum[9]$_DFF_P_/SE 0.6547 ns (at most 0.32)
    OPEN  slack        26 of 36 items passed, 4125 s
            fail setup/func/SS: -0.23354 ns (at least 0), ...; 5375 of 38427 endpoints miss, by 216.1 ns in all
            fail hold/func/SS: -0.099037 ns (at least 0), u_bank[2].u_bank.held_word[90]$_DFF_P_/QN to u_bank[2].u_bank.u_distance.remaining[0]$_SDFF_PP0_/SI; 1028 of 38419 endpoints miss
            fail hold/shift/SS: -0.36277 ns (at least 0), register_request$_SDFFE_PP0P_/QN to u_regs.u_sync.first$_DFF_P_/D; 1376 of 38425 endpoints miss
            fail output_hold/shift/SS: -0.15644 ns (at least 0), register_address[2]$_DFFE_PP_/QN to scan_out[7]
    OPEN  drc          3 of 15 items passed, 4231 s
            fail rule/M4.AUX.3: 442 of 'M4 may not bend' ...; fail rule/M4.S.1: 464 ...; fail rule/M4.S.2: 344 ...
            note: the deck ran on 141 of the die's 704 windows; --seed draws others
    OPEN  clocks       14 of 16 items passed, 6480 s
            fail slew/func/TT: 106.37 ps (at most 60), u_walker[0].u_walker.g_query[1].tag[0]$_DFF_P_/CLK; 41 of 18412 pins over
    OPEN  ir           0 of 2 items passed, 7526 s
            fail drop/VDD: 3.3864 % (at most 3), 23.7 mV at u_insert.u_queue.u_macro (6.34, 35.424)
            fail drop/VSS: 3.1109 % (at most 3), 21.8 mV at u_insert.u_queue.u_macro (6.34, 35.424)

Fifteen checks failed only on ``fail pending/*: nothing fails under the pending row``: structure,
antenna, equiv, gatesim (22 runs), grid, crossings, parasitics, placement, corners, exceptions,
constrained, sdc, power and macros pass on the final views, and the pending list still held rows
written before there were final views. Those rows are removed now; the verdict of this run is
therefore FAIL, and the next whole run is the one to show the pending list and the failures
agreeing.

What the misses say:

- rtl: the same 12,162 registers and 72 macro inputs as on the tree stage's netlist (run
  ``logic-probe-1``), from synthesis naming widened register arrays (run record "First full
  pass").
- routing: the command's own run of the router's checker counts 45,292 markers
  (``router_violations``) in 29 rule and layer pairs, against the router's 62,667 with its tile
  edges, and its trace finds 7,244 shorts and no open.
- lvs and drc: the shorts (one of them between VDD and VSS) and the deck's markers are the
  router's violations left by its single pass. Opens, ports, wells and the GDS's agreement with
  the database pass.
- slack: the worst setup path runs from a walker's score context flop to a list entry's clock
  gate enable, as at global route (-162.3 ps there). The worst functional holds are scan inputs of
  the distance units' shift registers. In shift mode the tester drives both clocks from one
  source, and the ``fabric_clk`` tree's insertion is about 430 ps below ``core_clk``'s (72 ps
  against 505 ps to ``u_regs.u_sync.first`` at SS in ``timing/shift/SS/hold.rpt``), so every
  path from a fabric flop into the core domain misses hold in shift. The fix is a
  ``fabric_clk`` tree balanced against the core tree, and a core tree well below its present
  575 ps.
- electrical: the scan enable net's loads in the walker stacks see 655 ps of slew: repair does
  not buffer the scan enable, which the flow leaves free.
- clocks: 41 clock pins over 60 ps of slew at TT.
- power: 69.65 mW at TT on the workload run, 60.71 mW of it in the nine macros by their Liberty
  views, 3.17 mW in the clock network and 1.54 mW leakage (power check, passed).
- ir: 3.39% and 3.11% against 3%, worst at the insert queue macro, which lies below the macro
  row at the west end, far from the straps that feed the row.

The own checks of ``make signoff``
----------------------------------

After the sign-off command, ``make signoff`` ran the project's own checks on the final views:

- ``check-slvt-share``: pass, 12.51% of 167,565 logic cells (limit 35%, a ceiling).
- ``check-utilization``: pass, 51.89% on the floorplan.
- ``check-reset-x``: pass on the final netlist (``RESET_X PASS``).
- ``rules-report``: fails. The script stops on the routed database with
  ``Error: rules_report.tcl, 4 Wrong # args.:odb::dbWire_getShape self shape_id  argument 3``
  in its walk over routed wires, which had never run on a routed database. Its fix is in the
  rules script that the floorplan, placement and global routing stages read, so it waits for the
  next pass; until then routed trunks and reserved tracks are not counted.
- ``scan-shift``: pass on the final netlist, all eight chains (2,302 or 2,301 flops) in 4,861
  cycles.
- ``clock-tree``: fails, with wires extracted from the routed database. Insertion 585.1, 397.6
  and 465.2 ps and skew 139.1, 100.0 and 113.2 ps at the slow, fast and typical corners, against
  350 ps and 80 ps (after the tree, with estimated wires, 575, 377 and 449 ps and 173, 116 and
  137 ps).

``make signoff`` ended with ``signoff: failed: signoff rules-report clock-tree``.

What was not run
----------------

No ECO has run on the routed database, and the router ran one pass only. No second whole run
has checked the pending list as it now stands; a partial run on the same views
(``signoff run --only structure,antenna,placement``, run ``pendcheck-1``) passed structure and
placement and found antenna not applicable, with the rows removed.
