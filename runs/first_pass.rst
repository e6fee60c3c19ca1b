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
30 rip-up passes to clear the overflow, and then read setup -2.2 ns at the slow corner, because
the passes had detoured signal nets: one net of a distance unit, 100 um from driver to load, had
716 um of route guides spread over the whole die width. Run ``grt-try-a`` repeated it with no
rip-up passes to show where the first pass overflowed::

   M4             1419872        536390           37.78%             8 /  0 / 2585
   M6             1243260        264065           21.24%             9 /  2 / 2259
   Total          7842199       2018582           25.74%            22 / 34 / 5949

The report named 1,865 gcells, and 98.5% of their overflow (230,580 of 234,156 tracks) lay in
gcells crossed by a clock net, mostly the output of a clock gate climbing to its trunk on M6 and
M7 beside the gate, with usages of about 200 against capacities of 17 or 18. The picture shows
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
