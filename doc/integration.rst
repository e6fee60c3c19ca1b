Argentino-OCE integration notes
===============================

The SoC places the block ``oce`` twice, once for each sensor group. Each instance is a hard
block on ASAP7 with an outline of 317.52 x 211.68 um, frozen at RTL freeze. The nine SRAM macros
form a row along the north edge, and the logic fills the band below it. Signals use M1 to M7
inside the block, and M8 and M9 carry only its supply. The core runs at 800 MHz on ``core_clk``
and the AHB-Lite slave at 400 MHz on ``fabric_clk``. These notes give what the SoC needs in order
to place, connect, time and test the block. The behaviour at the ports and registers is in the
Argentino-OCE interface document, and the sizes and margins behind the figures here are derived
in the Physical plan.

Measured figures come from the hand-off database, the final database of closure pass 8 (run
``eco4-4``, commit ``7d94ae7``), judged by its whole sign-off (run ``whole-10``), which is not
signed off. Its netlist and GDS hold an RTL with two faults at the ports, which the present RTL
mends. A transfer whose address phase falls at the first three ``fabric_clk`` edges after
``fabric_rst_n`` falls gets OKAY, with read data 0, and a write there may be lost or may land.
After a dropped insert leaves the insert port in the same cycle as a held insert moves into the
queue, ``insert_ready`` stays throttled until a core reset restores the full rate. Until the
present RTL's layout replaces this database, software should not access the slave around a slave
reset. Every timing figure at the slow and fast corners that involves an SRAM macro is an
estimate, because the kit has typical views only for the macros and every corner reads those.

Pins
----

Every pin sits on the outline. The north edge carries no pin, since the macro row fills it. The
table gives the span of the outline that the floorplan reserves for each group, measured from
the southwest corner. The exact position of every pin is in the LEF abstract, and
``build/views/oce_pins.txt`` lists the pins by edge and layer.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - M4
     - ``query_valid``, ``query_ready``, ``query_data[71:0]`` (74)
     - y = 68.82 to 121.36
   * - West
     - M4
     - ``core_rst_n``
     - y = 56.70 to 68.82
   * - West
     - M4
     - ``insert_valid``, ``insert_ready``, ``insert_data[63:0]`` (66)
     - y = 14.28 to 56.70
   * - East
     - M4
     - ``result_valid``, ``result_ready``, ``result_data[127:0]`` (130)
     - y = 7.16 to 121.36
   * - South
     - M5
     - ``core_clk``
     - x = 2.988
   * - South
     - M5
     - ``ahb_*`` (86), ``fabric_clk``, ``fabric_rst_n``
     - x = 47.63 to 142.88
   * - South
     - M5
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x = 174.64 to 222.26

The query and insert pins face the SoC's sensor front end on the west, and the results leave on
the east. Pins keep at least two tracks between them. Every port has a buffer of its own inside
the block, so the SoC sees one input pin or one driver per port.

``core_clk`` enters at the southwest corner, where the SoC's clock spine ends. Its pin is an M5
shape 0.024 um wide and 0.5 um long, on an M5 track, whose centre line is at x = 2.988 um on the
south edge.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns (100 MHz)
     - 38 ps
     - 8 ps
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns (100 MHz)
     - 75 ps
     - 8 ps

The block is closed with these uncertainties, so the SoC's jitter and its skew to the block's
pin must fit inside them. ``core_clk`` is the clock of the SoC's LPDDR5-6400 controller, and
``fabric_clk`` is the SoC's AHB-Lite fabric clock. In functional use the two are asynchronous.
The SoC need not relate their frequency or phase, because every path between them passes a
synchronizer and the block bounds those paths to one core period itself. ``fabric_clk`` may
stop while no AHB-Lite transfer is in progress and neither reset is applied.

In scan shift both pins must be driven at 100 MHz from one tester source, in phase. Chain 7 runs
from core flops into fabric flops, and that step is timed as a synchronous transfer between the
two trees.

The insertion delay of ``core_clk``, from the pin to the block's registers, is 380.0 ps at the slow
corner, 305.7 ps at the typical and 269.2 ps at the fast corner on the final database of run
``eco4-4`` (run ``whole-10``), with 65.9, 55.3 and 51.7 ps of skew. The tree drives the SRAM clock
pins, whose load comes from the typical views, and the earliest sink is one of them, so the
insertion and skew at the slow and fast corners are estimates. The specification's limits are
350 ps of insertion and 80 ps of skew. The slow insertion misses its limit, and the block is not
signed off. The timing models carry the insertion of each corner as the ``max_clock_tree_path`` and
``min_clock_tree_path`` arcs of the clock pins, so the SoC's clock tree can balance its own flops
against the block's registers.

Resets
------

Both resets are active low and may fall and rise at any time, with no timing relation to
either clock, so the SoC may drive them from any source. Inside the block each pin passes through
two-flop synchronizers and the logic behind them acts synchronously. What each reset does at the
ports, counted in clock edges after its pin changes, is given in the Argentino-OCE interface
document (Resets, and AHB-Lite transfers).

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - What it clears
   * - ``core_rst_n``
     - ``core_clk``
     - 32 ``core_clk`` and 16 ``fabric_clk`` cycles, with both clocks running (40 ns at the
       rated clocks)
     - The map, the queues, the walkers, the result stream, every register and counter
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - as for ``core_rst_n``
     - The AHB-Lite slave and its half of the register crossing

The minimum length covers the synchronizers of both domains, the clock gates and the round trip
of the register crossing, so both clocks must run for the whole of a reset. The two resets need no
order between them. Either may be applied alone, and both may be applied together. After
``core_rst_n`` rises, the block initialises the map in about 140 core cycles and only then raises
``query_ready`` and ``insert_ready``. AHB-Lite transfers get ERROR until at most 4 ``core_clk``
cycles plus 4 ``fabric_clk`` cycles after ``core_rst_n`` rises, and up to the third ``fabric_clk``
edge after ``fabric_rst_n`` rises.

Port budgets
------------

Each input is timed with a ``BUFx4_ASAP7_75t_R`` driving it and each output with a 10 fF load,
about 50 um of wire and the pin of a receiving buffer. A weaker driver or a larger load takes the
port outside the conditions the block is closed against. The delays outside the block are:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
   * - ``query_*``, ``insert_*``, ``result_*``
     - ``core_clk``
     - 560
     - 625
   * - ``ahb_*``
     - ``fabric_clk``
     - 1250
     - 1000
   * - ``scan_in[7:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 560
     - 625
   * - ``scan_out[7]``
     - ``fabric_clk``
     -
     - 625
   * - Every port in scan shift
     - both, 10 ns
     - 2500
     - 2500

The minimum delays are 0, so every port keeps a hold check against an ideal neighbour. The
reset pins have no budget. Inside the block each is bounded to one period of its own clock on
its way to the synchronizer.

Every budget counts from the mean clock arrival at the block's registers, not from the clock pin.
The SoC therefore times its side against the insertion delay of the block. For example, a
``query_data`` bit launched by a SoC flop whose clock is balanced with the block's registers
may take 560 ps from that flop's clock edge to the pin. The timing models already hold their
arcs from the clock pin with the insertion included, so a SoC timing run with a model does this
by itself.

Inside the block, the worst setup path at the slow corner meets by 10.3 ps and the worst hold path,
at the fast corner in both modes, by 7.2 ps (run ``whole-10``, with the block's own extracted
wires and the clock uncertainties of the mode constraints). Both margins are thin. A
flat SoC timing run, with the SoC's wires at the block's pins and its own derates, can read the
block's internal paths a few picoseconds differently, so the SoC's flat sign-off should time the
block's internal paths too, not only the models.

Power
-----

The supply pins are the M8 and M9 straps of the block's grid, 1.6 um wide at a pitch of 20 um
(horizontal on M8, vertical on M9), with VDD and VSS 4 um apart centre to centre. The SoC feeds
them along their length from its own grid above M9. Below them the block has M7 straps between
the reserved tracks, M5 and M6 straps every 5.4 um, and the M1 and M2 cell rails. The positions
of every strap are in the LEF abstract.

The specification's static drop limit is 3% of the supply per rail, shared between the block
and the SoC, since their drops add. The block's own static drop is 2.67% on VDD and 2.36% on VSS
with ideal supplies at its M9 pins (run ``whole-10``, an estimate, since the SRAMs' power comes
from their typical views), which leaves 0.33% and 0.64% of the 3% to the SoC's grid. The
specification takes 6 mW for each of the four leaf banks, 3 mW for each of the four node banks
and 2 mW for the queue macro, 38 mW in all (estimate). The power of the whole block at 800 MHz is
74.5 mW at the typical corner with the activity of the sign-off command's own simulation (run
``whole-10``), 60.7 mW of it in the macros, taken from the specification's figures above and the
macros' Liberty, so the total is an estimate.

Routing over the block
----------------------

The abstract obstructs M1 to M7 over the whole outline, apart from the reserved M7 tracks.
Every fourth M7 track, counted from the first track of the die at x = 0.016 um, is left to the
SoC, so the reserved tracks lie at x = 0.016 + 0.256 k um. The block's router treats each of
them as an obstruction one wire wide, so the block's M7 shapes keep the minimum spacing from it
and stay 0.048 um from its centre line (half the 0.032 um wire and the 0.032 um spacing). The
SoC can therefore run a minimum-width M7 wire straight across the block, from the south edge to the
north edge, on each reserved track. A wider wire needs 0.072 um of spacing and does not fit. The
abstract shows this: its M7 obstruction is cut into one rectangle between each pair of
reserved tracks. On M8 and M9 the abstract holds the supply pins and nothing else.

The block's cells and wires stay inside its outline, and its rows start 2.16 um inside each edge.
The pins on the west, east and south edges are reached from outside on M4 and M5, so the SoC
must leave its own blockages off the approach to them. The north edge has no pins.

Scan
----

Every flop is a scan flop, stitched in the layout into eight chains from ``scan_in[i]`` to
``scan_out[i]``. The flow balances the chains to within one flop and writes the chain list beside
the netlist (``build/flow/scan/chains.txt``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flops)
   * - 0 to 3
     - ``core_clk``
     - 2,304 each
   * - 4 to 6
     - ``core_clk``
     - 2,303 each
   * - 7
     - ``core_clk``, then ``fabric_clk`` behind the lockup latch
     - 2,303

The kit's scan flops have an inverting output only, so a chain of odd length inverts its data.
Chain 7 holds the core flops first, then a lockup latch (``scan_lockup``, a DLLx1 open while
``core_clk`` is low), then every fabric flop. The latch holds the last core bit through the high
phase of ``core_clk``, so the first fabric flop takes it on the same tester edge without a hold
race between the two trees. ``scan_out[7]`` is therefore launched by ``fabric_clk``.

``scan_en`` selects the scan inputs of every flop, and ``test_mode`` holds every clock gate open
and makes both internal resets follow the reset pins directly. In functional use the SoC must
hold both at 0. For shift, the tester sets both to 1 and drives ``core_clk`` and ``fabric_clk``
at 100 MHz from one source. Capture with ``scan_en`` at 0 and ``test_mode`` at 1 clocks the
functional paths with the clock gates open. The project's own scan check covers shift only.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the final routed database,
after ``make gds`` has made it. The folder is emptied first, so every file in it comes from the
same database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``oce.gds``
     - Routed layout with fill cells, the macros as empty cells
     - ``make gds`` (``flow/gds.py``), copied
   * - ``oce_lvs.v``
     - Netlist with fill and tap cells and the supply connections, for LVS
     - ``flow/views.tcl``
   * - ``oce.v``
     - Netlist without fill, tap and decap cells, for simulation and timing
     - ``flow/views.tcl``
   * - ``oce.lef``
     - Abstract: size, pins, M8 and M9 supply pins, obstructions on M1 to M7 open at the
       reserved tracks
     - ``flow/views.tcl``
   * - ``oce_ss.lib``, ``oce_tt.lib``, ``oce_ff.lib``
     - Timing models in functional mode at SS, TT and FF
     - ``flow/views_timing.tcl``
   * - ``oce_ss.spef``, ``oce_tt.spef``, ``oce_ff.spef``
     - Parasitics of the routed wires
     - ``flow/views_timing.tcl``
   * - ``oce_func.sdc``, ``oce_shift.sdc``
     - Constraints of the functional and scan shift modes
     - copied from ``flow/``
   * - ``oce_ss_compare.txt`` and likewise
     - Each model against the block at a few ports
     - ``flow/views_model.tcl``, ``flow/views_compare.py``
   * - ``oce_pins.txt``
     - Pins by edge and layer
     - ``flow/views.tcl``

The abstract starts from OpenROAD's ``write_abstract_lef -bloat_occupied_layers``, which covers
every layer the block uses with one rectangle the size of the die, M7 to M9 included. The views
script keeps the obstructions of M1 to M7 only and cuts the M7 one at every reserved track.
``checks/lef_reserved.py`` then reads the abstract back, counts the M7 obstructions and pin
shapes that come within the clearance of a reserved track, and fails unless the count is 0.
``make views`` runs it, and ``make views-selftest`` shows it failing on the uncut abstract and on
planted faults.

Each timing model is written by ``write_timing_model`` in a session of its own with only its
corner loaded, from the routed database with the parasitics of that session's extraction. Such
a session uses the functional SDC without its ``set_driving_cell`` and ``set_load`` commands,
because the model writer would otherwise count the clock pin's driver into every arc and the
output loads twice. Each model is then read back by OpenSTA and timed at a few ports under the
same constraints, and the comparison report gives the model's figure beside the block's. In run
``whole-10`` the models came within 38.0, 27.7 and 22.5 ps of the block at SS, TT and FF. Note
these limits of the models:

- They hold no on-chip variation. The SoC applies its own derates, and the block's setup and
  hold figures in the comparison, which carry the block's 5%, lie above the model's by that much.
- Each output has one clock-to-output table, the latest. The earliest arrival of the block is
  earlier than the model says, so a hold check of the SoC on a block output is optimistic by
  the difference that the comparison report lists.
- They cover the functional mode only.
- ``VDD`` and ``VSS`` appear as plain input pins without a function.

The kit has one set of RC rules for OpenRCX, so the three SPEF files come from the same rules and
differ only in their date line. The copied SDC files source a Tcl file of the sign-off tools
(``/opt/signoff/sdc.tcl``) that places each port delay at the mean clock arrival of the
block's registers. Read with a timing model, which has no registers, that file takes the clock
pin instead, so the budgets then count from the pin.

To rebuild every view, run ``make gds`` and then ``make views``. Each input can be pointed
elsewhere with a make variable (``VIEWS_DB``, ``VIEWS_DEF``, ``VIEWS_GDS``, ``VIEWS_FUNC_SDC``,
``VIEWS_SHIFT_SDC``, ``VIEWS_DESIGN``, ``VIEWS_DIR``), and ``VIEWS_INPUTS`` and
``VIEWS_OUTPUTS`` name the ports of the comparison.
