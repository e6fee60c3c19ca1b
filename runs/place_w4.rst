Timed placement at four walkers
===============================

These runs took the four-walker RTL through ``make place``: timing-driven global placement,
design repair, timing repair of the worst fifth of the failing endpoints, and detailed
placement, all at the slow corner (SS, 0.63 V, 100 C) with the functional constraints and
estimated wire parasitics. Synthesis gave 142,367 cells and 19,483 um2 of standard cells, and
the floorplan a 317.52 x 211.68 um die at 51.9%.

First run
---------

The first attempt kept the mapping buffers and the default two timing-driven passes. After two
hours it was still in the second pass: each pass's rebuffering handled about 16,000 pins every
ten minutes. Three changes cut the stage to 49 minutes: ``remove_buffers`` before placement
(13,102 mapping buffers), one timing-driven pass at 64% overflow, and only the slow corner
loaded, since placement repairs setup alone. A trial on the six-walker netlist also showed that
``repair_tie_fanout`` gave each of the 22,753 scan inputs a tie cell of its own::

   [INFO RSZ-0042] Inserted 22895 tie TIELOx1_ASAP7_75t_L instances.

so each unstitched SI now takes its own flop's QN until the chains are stitched.

The first timed run came within 15 ps of closing setup::

   wns_slow_ps -14.9
   tns_slow_ps -417.3

but ``report_check_types`` listed 18,628 slew violations, every one on an SE pin: under case
analysis ``repair_design`` leaves the scan enable net, with 18,411 loads, unbuffered
(158 ns of slew). The test mode net, with about 200 loads, is left alone the same way.

Second run
----------

The flow then freed both test pins from case analysis and timed them as stream inputs (560 ps
of input delay), so that repair buffered their nets. The electrical report came out empty, but
the paths from ``test_mode`` through the reset bypass into the reset logic took the repair's
effort::

   Startpoint: test_mode (input port clocked by core_clk)  Endpoint: register_address[1]  -56.3
   final |  ... | -61.314 | -23269.5 | -50239.9 | 2875 | u_result.entry[386]

Under the sign-off functional constraints (both pins held at 0) the database reads -58.1 ps of
worst slack and -29.2 ns of total. Both test pins settle long before any capture edge, so the
flow now times them with no input delay.

Third run
---------

With both test pins buffered and timed from 0 ps the repair went back to functional paths, and
the electrical report stayed empty. The worst path left is a leaf bank's read data into its
distance unit (``u_bank[1].u_leaf.u_macro`` to ``u_distance.stage1_magnitude``), whose macro
clock-to-output is 240 ps of the period on the typical-only model with its 10% derate, so this
figure is an estimate. Under the sign-off functional constraints the database reads the same
-42.9 ps and -13.4 ns, and the floorplan check passes on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - WNS at SS (ps)
     - -14.9
     - -58.1
     - -42.9
   * - TNS at SS (ps)
     - -417
     - -29,210
     - -13,381
   * - Hold WNS at SS (ps)
     - 12.7
     - 12.6
     - 12.7
   * - Placed instances (taps included)
     - 155,813
     - 155,946
     - 155,864
   * - Taps
     - 6,171
     - 6,171
     - 6,171
   * - Buffers
     - 18,734
     - 18,869
     - 18,784
   * - SLVT share of logic cells
     - 12.9%
     - 12.4%
     - 12.4%
   * - Standard cell area (um2)
     - 20,499
     - 20,554
     - 20,538
   * - Utilization (cells, taps and macros over the core)
     - 53.5%
     - 53.5%
     - 53.5%
   * - Channel density, west leaf / node / east leaf
     - 18.8% / 20.3% / 25.7%
     - 19.3% / 19.9% / 25.4%
     - 19.5% / 19.9% / 25.2%
   * - Slew, capacitance and fanout violations
     - 18,628
     - 0
     - 0

The worst functional paths are bank returns into the walkers and walker results into the result
queue, both across the die: the first run's worst is ``u_bank[1].u_distance.read_pointer``
(fanout 63) to ``u_walker[1].beat_window_point``, through a 16 fF wire. The channels are far
below the 60% bound, so they can narrow or take the hold buffers easily.

What was not run
----------------

No clock tree, hold repair at the fast corner, routing or scan stitching yet. Timing uses
ideal clocks and placement parasitics. The fast corner is not loaded at placement, so hold is
given at SS only. The repair covers 20% of the failing endpoints, so TNS is not a floor.
