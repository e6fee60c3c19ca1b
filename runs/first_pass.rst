First full pass: scan, clock tree, routing and sign-off
=======================================================

These runs took the frozen RTL (see the RTL freeze record) from the timed placement of run
``place-w4-3`` through the stages after placement: ``make scan``, ``make cts``, ``make grt``,
``make route``, ``make final`` and ``make gds``, then ``make signoff``. The aim was to reach every
check however dirty the layout, so that each remaining miss is known. All figures below are the
tools' own lines, copied from the logs and reports named with them.

Scan stitching (run ``scan-1``)
-------------------------------

``flow/scan.tcl`` stitched the 18,411 scan flops into eight chains by location, in 70 seconds::

   scan: 18411 flops, 5 synchronizer pairs
   scan: chain 0, 2302 flops
   ...
   scan: chain 7, 2301 flops

Chain 7 holds the fabric-domain flops at its tail behind the lockup latch. The script also
removes any buffer that a repair put on a clock pin's net before the tree; it found none in this
run, so that step is without effect (``scan: clock pin buffers removed:`` with an empty list). The
two long-wire buffers in front of the tree root (``wire24011`` and ``wire24010``, about 50 ps at
the slow corner) come from the tree builder's own clock net repair, after the tree. The scan shift check passed on the stitched
netlist (``make scan-shift``, 4 minutes 52 seconds)::

   chain 0 length 2302 ok
   ...
   chain 7 length 2301 ok
   scan shift: 0 of 8 chains fail, 4861 cycles

Clock tree and repair (run ``cts-1``)
-------------------------------------

The first two attempts stopped on script errors after the tree: a dummy load of the tree
builder drives no net, and an SRAM hung on a balancing delay net ahead of the clock gates
instead of a flop leaf. A third attempt reached hold repair and showed 27,348 endpoints failing
hold by up to 347 ps. Nearly all were the shift enable's SE pins, which the flow leaves free
with no input delay so that repair buffers its net; the worst setup path came from the reset
pin through the test-mode reset bypass. Both are false in every sign-off mode, which holds the
shift enable and the test mode constant, so the tree stage now keeps the test mode at 0 and
drops the hold check from the shift enable as data. The fourth run is the one recorded here::

   cts: 10 SRAM clock pins held off the tree
   [INFO CTS-0037] Total number of delay buffers: 67
   cts: before repair, setup -264.9 ps, hold -126.3 ps
   [INFO RSZ-0046] Found 12112 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 14454 hold buffers.
   final |       7 |    2281 |       81 |     13 |    98 |    +0.0% |  -92.185 |   -23441.9 |   -54521.8 |   2568 | radius_square\[28\]$_DFF_P_/D

After legalization the tree stage's database reads (``build/flow/cts/4_cts_report.txt``, slow
and fast corners loaded, estimated wires)::

   wns_ps -105.0
   tns_ps -90831.4
   hold_wns_ps -92.5
   hold_tns_ps -63348.0
   instances 173745.0

The clock check (``checks/clock_tree.tcl``) on this database, with estimated wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Sinks
   * - slow
     - 574.5
     - 173.4
     - 18,353
   * - fast
     - 377.3
     - 115.9
     - 18,353
   * - typical
     - 448.6
     - 136.9
     - 18,353

Both limits (350 ps and 80 ps) are missed at every corner. The tree builder balances the free
flops against the clock gates' subtrees with six delay buffers in a row at the root of the
register tree, and the SRAM clock pins, which hang beside the flop leaves, are the latest sinks
(520 to 575 ps at the slow corner). The hold repair left 2,568 setup endpoints failing and could
not repair every hold check within the margin (RSZ-0064); the worst holds left are the leaf
macros' write data, whose SRAM clock arrives about 100 ps after the clock of the gated flops
that launch the data.

Global routing (runs ``grt-try-a``, ``grt-try-b``, ``grt-1``)
-------------------------------------------------------------

The first global route kept 40% of M2, 30% of M3 and 20% of the layers above free. It needed
30 rip-up passes to clear the overflow, and then read setup -2201 ps and hold -701 ps (run ``grt-0``), because
the passes had detoured signal nets: one net of a distance unit, 100 um from driver to load, had
716 um of route guides spread over the whole die width. Run ``grt-try-a`` repeated it with no
rip-up passes to show where the first pass overflowed::

   M4             1419872        536390           37.78%             8 /  0 / 2585
   M6             1243260        264065           21.24%             9 /  2 / 2259
   Total          7842199       2018582           25.74%            22 / 34 / 5949

The report named 1,865 gcells, and 98.5% of their overflow (230,580 of 234,156 tracks) lay in
gcells crossed by a clock net, mostly nets into and out of clock gates climbing to M6 and M7
beside the gates, with usages of about 200 against capacities of 17 or 18 (see below). The picture shows
them as the dark red runs in the logic band, with the macro row at the top:

.. image:: grt_first_congestion.png

Run ``grt-try-b`` kept 10% of every layer free instead and cleared the overflow in 16 passes with
no detours, at setup -403 ps. The global routing stage (run ``grt-1``) uses that setting::

   M2             1586411        622439           39.24%             0 /  0 /  0
   M3             2154081        693079           32.18%             0 /  0 /  0
   M4             1582437        455385           28.78%             0 /  0 /  0
   M5             1689295         55954            3.31%             0 /  0 /  0
   M6             1416876        172902           12.20%             0 /  0 /  0
   M7             1122795         25689            2.29%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:08:09
   grt: wns_ps -403.1
   grt: hold_wns_ps -259.8

A hold repair under incremental global routing had not finished its first pass after 16 minutes,
so the stage now ends after the route, and repair waits for the routed database.

Clock nets on the signal range (runs ``grt-try-c``, ``grt-2``)
--------------------------------------------------------------

The worst paths of run ``grt-1`` (below) led to the router's treatment of clock nets. Run
``grt-try-c`` gave clock nets the signal range M2 to M7 and otherwise repeated ``grt-1``; the
global routing stage now does the same, and its run ``grt-2`` reads::

   [INFO GRT-0102] Start extra iteration 2/30
   [INFO GRT-0303] Global routing runtime = 00:00:56
   M6             1416876        160329           11.32%             0 /  0 /  0
   M7             1122795          1066            0.09%             0 /  0 /  0
   grt: wns_ps -171.8
   grt: tns_ps -206854.1
   grt: hold_wns_ps -117.1
   grt: hold_tns_ps -81045.1

Two rip-up passes against sixteen, and the estimated setup and hold slacks improve by 231 and
143 ps. The worst setup path is now inside a walker (``stage1_context`` into
``stage2_near_square``), and the worst hold path is a leaf bank's held write word into its
distance unit. M7 now carries almost nothing, so the trunks are not on M6 and M7 and the rules
report will count them until they get a rule of their own.

Detailed routing (run ``route-1``)
----------------------------------

The first start stopped at once on a deprecated option (``DRT-0509``, the layer range now comes
from ``set_routing_layers``). The second, at twelve threads with the timing libraries loaded,
was stopped 37 minutes into its first pass, at 55%, because it held 44 GB and was still
growing::

    Completing 50% with 31400 violations.
    elapsed time = 00:22:37, memory = 41165.82 (MB).

The third ran with two malloc arenas to cut the growth, but its pin access ran at about 40% of
the former speed, and it was stopped too. The fourth, recorded here, runs without Liberty at
eight threads and eight arenas, with a 24 GB swap file added to the machine as a guard. Its
memory still grows with the routed share of the first pass, so the growth is the design's
wiring and not the threads::

    Completing 20% with 0 violations.
    elapsed time = 00:09:34, memory = 30746.70 (MB).
    Completing 70% with 31409 violations.
    elapsed time = 00:56:42, memory = 41850.46 (MB).

This run was stopped at 80% of its first pass (42,649 violations so far), when run
``grt-try-c`` showed that the global routing it started from was the cause of the worst paths.

Run ``route-2`` started again from the global route of run ``grt-2``, with the same settings and
at most eight passes. Its first pass took nearly two hours and left 77,128 violations
(``build/flow/route.log``)::

    [INFO DRT-0199]   Number of violations = 77128.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    EOL                  0      0   4829      0   1188      0    556      0     16      0      0
    Metal Spacing      120      0   4380      0   5310      0   1075      0     26      0      0
    Short                0      1   9261    371   2791     75   1121     17      4      0      0
    eolKeepOut           0      0  23580      0   4475      0   2618      0     60      0      0
    [INFO DRT-0267] cpu time = 14:42:28, elapsed time = 01:56:21, memory = 47477.03 (MB), peak = 47803.83 (MB)
    Total wire length on LAYER M2 = 281653 um.
    Total wire length on LAYER M5 = 42646 um.

The second pass reached 10% in 11 minutes, as fast as the first, so eight passes would not have
ended within the session, and the run was stopped. Two faults show in these lines: 64% of the
violations lie on M2, and M5 carries a seventh of M2's wire. The global routing stage now keeps
30% of M2 and 20% of M3 free (run ``grt-3``)::

    M2             1261130        527865           41.86%             0 /  0 /  0
    M3             1875964        637754           34.00%             0 /  0 /  0
    M4             1582437        519227           32.81%             0 /  0 /  0
    M5             1689295        111357            6.59%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1432702 um
    grt: wns_ps -162.3
    grt: hold_wns_ps -119.8

M2 demand falls from 622,439 to 527,865 tracks and M5's doubles, with two rip-up passes, 0.2%
more wire and 9.5 ps more setup slack than run ``grt-2``.

Run ``route-3`` routes from ``grt-3`` with ``-droute_end_iter 1``. Its first pass left 19% fewer
violations than that of ``route-2``, in about the same time::

    [INFO DRT-0199]   Number of violations = 62667.
    [INFO DRT-0267] cpu time = 13:35:05, elapsed time = 01:47:15, memory = 47472.43 (MB), peak = 47818.00 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.

The setting was meant to stop the router after its first pass, but it counts from the 0th, so a
second pass followed, which ended with the machine before it finished. The stage now gives
``-droute_end_iter 0``; run ``route-4`` (record "Detailed routing and the first whole sign-off")
is its single pass.

Logic checks on the tree stage's netlist (run ``logic-probe-1``)
----------------------------------------------------------------

While the router ran, the sign-off command's logic and placement checks ran on the netlist of
the tree stage's database (``4_cts.odb``, which differs from the final netlist by fill alone),
from a configuration that named that database, to find their misses before the final views. The
command's own lines::

    FAIL  structure    5 of 7 items passed, 76 s
            fail constant_output: 14 constant outputs not listed under [[allow]] what = "constant_output": result_data[100], ...
            fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0], ahb_hwdata[20], ...
    PASS  equiv        6 of 6 items passed, 149 s
    FAIL  crossings    4 of 6 items passed, 159 s
            fail other/core_rst_n: fabric_rst_n: matches no crossing that an earlier entry has not taken; ...
            fail qualified/register_address*: scan_out[7] takes register_address with no select, enable or clock gate ...
    FAIL  rtl          4 of 6 items passed, 978 s
            fail registers: 12162 of 16101 registers' next states differ from the RTL: result_beat[201], ...
            fail macros: 72 of 1512 macro inputs differ from the RTL: u_bank[3].u_bank.u_node.u_macro/addr_in[0], ...
            note: 2555 registers of the RTL have no partner: u_walker[2].u_walker.stage2_near_square[1][30], ...
    PASS  placement    4 of 4 items passed, 92 s
    FAIL  grid         6 of 7 items passed, 175 s
            fail pins: 29080 supply pins are on no net of their kind (global_connect ties cells that were added late): rebuffer38467/VDD, ...
    PASS  macros       15 of 15 items passed, 348 s
    PASS  gatesim      22 of 22 items passed, 1420 s

- structure: the constant outputs are ``result_data[103:92]``, reserved and 0, and
  ``result_data[115:114]``, the top bits of a status that takes only the values 0 to 3; the
  unread inputs are ``ahb_htrans[0]`` and ``ahb_hwdata[31:20]``, which the interface leaves
  unread. Both lists now stand under ``[[allow]]`` with the interface's sections as reasons, and
  a repeat on the same netlist passed (``structure 7 of 7``).
- crossings: the shift-mode reset entry matched nothing, since the command does not search a mode
  that only shifts, and was removed. ``scan_out[7]`` is launched by the last fabric flop of chain 7
  and timed against ``core_clk`` in functional mode; it now has an entry of the scheme other,
  which the command prints as not verified. A repeat passed (``crossings 6 of 6``). The proper fix
  is to time ``scan_out[7]`` against ``fabric_clk`` in the functional constraints, which reruns
  every stage after synthesis.
- rtl: synthesis names about 2,500 flops after the wrong RTL bit. Synthesis reads the unpacked
  register arrays as memories, and its memory pass widens ten of them in the walker and the
  distance unit (``Widening base width of memory stage3_total in module oce_walker by factor 4``)
  before mapping each widened word to flops, so ``stage3_total[1][117]`` holds the RTL's
  ``stage3_total[7][21]``; four more flops are copies of an address register with generated names.
  The other unmatched registers are expected to follow from these, which lie in their input cones;
  that was not shown register by register. Mapping the arrays word by word ahead of generic
  synthesis gave every flop its RTL name on the six modules where it was tried, for 0.1 to 2.3%
  more cells before gate mapping; it changes synthesis and so reruns every stage, and waits for the
  next pass. ``equiv`` (final netlist against the synthesized one) passes.
- grid: the cells added by repair after the tree stage's last supply connection are not yet on
  the supply nets; the final stage connects every cell, fill included, before it writes the final
  views.

What was not run
----------------

Everything after detailed routing stands in the record "Detailed routing and the first whole
sign-off" (runs ``route-4`` and ``signoff-1``).

Worst paths at global route
---------------------------

The global routing stage's own reports (``build/flow/route/5_global_setup.txt`` and
``5_global_hold.txt``, functional mode, slow and fast corners loaded, wires estimated from the
global routes) give the worst paths below. The worst setup path starts at a leaf bank's read data,
whose SRAM clock buffer sits at the end of an 80 um wire from its driver, and loses 438 ps in the
first gate behind the macro pin, which drives a long net::

   110.0  525.8 ^ clkbuf_sram_6/Y (BUFx8_ASAP7_75t_L)
   239.8  769.5 v u_bank[3].u_bank.u_leaf.u_macro/rd_out[3] (fakeram7_256x256)
   438.0 1207.5 v _168290_/Y (AO22x1_ASAP7_75t_R)
   ...
    11.2 1773.8 v u_insert.u_request_gate.u_cell/ENA (ICGx1_ASAP7_75t_R)
         -403.1   slack (VIOLATED)

The worst hold path is a shift path between two stages of a distance unit. The capturing
flops' clock gate, an ICGx1, takes 243 ps where the launching gate takes 36, and its subtree's
root buffer 167 ps::

    36.3  252.2 ^ u_bank[2].u_bank.u_distance.u_stage1_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   243.4  489.4 ^ u_bank[2].u_bank.u_distance.u_stage2_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
   166.8  656.2 ^ clkbuf_0_u_bank[2].u_bank.u_distance.stage2_clock/Y (BUFx12_ASAP7_75t_L)
          -259.8   slack (VIOLATED)

Both point at the same fault as the first global route's congestion. The rules script marks
only the trunk nets as clock nets, but the global router takes every net of the clock network
that the timer traces (``[INFO GRT-0019] Found 2352 clock nets.``) as a clock net and gives it
the clock layer range, M6 to M7. The leaf net ``clknet_leaf_11_core_clk``, whose loads include a
clock gate, has 75 um of its guides on M6 and M7 and 4 um on each layer below. So the nets into
and out of the clock gates climb to M6 and M7 beside the gates, where the weak ICGx1 outputs
drive them. The next pass gives the clock range M2 to M7 and puts only the trunk nets on M6 and
M7 by a rule of their own. The SRAM clock buffers should also sit where the
flops that feed the SRAM are clocked, not at the end of a long wire.
