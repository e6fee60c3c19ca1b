Physical plan
=============

The block is implemented flat as one level, ``oce``, on ASAP7 with the team's own Yosys and
OpenROAD scripts in ``flow/``. Its sizes and margins follow from the specification's budgets, as
derived below. Figures measured on a layout are in the run records, and figures that rest on the
typical-only SRAM models are estimates.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers, so the budget inside the
block is what is left of the period after the outside delay, the setup uncertainty and the
capturing flop's setup time. The specification's delays leave these internal budgets at the slow
corner:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay (ps)
     - Inside budget (ps)
     - What must fit
   * - Stream inputs
     - ``core_clk``
     - 560
     - 1250 - 560 - 38 = 652
     - Port buffer and wire to the port register; ``result_ready`` into the result register's
       load enable (about 650 ps, the tightest port path)
   * - Stream outputs
     - ``core_clk``
     - 625
     - 1250 - 625 - 38 = 587
     - Clock-to-output of the port register, wire and port buffer
   * - AHB-Lite inputs
     - ``fabric_clk``
     - 1250
     - 2500 - 1250 - 75 = 1175
     - Address-phase decode into the next state of ``ahb_hreadyout`` and ``ahb_hresp``
       (about 1.15 ns)
   * - AHB-Lite outputs
     - ``fabric_clk``
     - 1000
     - 2500 - 1000 - 75 = 1425
     - Clock-to-output and wire
   * - Scan ends (shift)
     - ``core_clk``
     - 2500
     - 10000 - 2500 - 38 = 7462
     - First and last flop of each chain

The ``result_ready`` path has almost no slack by construction, so we place the result unit at
the east end of the band, next to its pins, and keep its load enable a single gate deep.

Each port is driven in the SDC by a ``BUFx4_ASAP7_75t_R``, which stands for the SoC's driver of
drive strength 4 (the specification allows at most 8), and loaded with 10 fF. The load is about
50 um of M4 or M5 wire to the neighbouring block at 0.17 to 0.19 fF/um, plus a receiving buffer
pin. The minimum delays are 0, so every port path keeps its hold check against an ideal
neighbour. The reset pins have no budget. Each is bounded by ``set_max_delay`` to one period of
its own clock into its synchronizer, with no hold check.

Outline and utilization
-----------------------

The outline is a 3:2 rectangle whose core held the netlist frozen at RTL freeze (four walkers) and
the nine macros at 52%. It is frozen at 317.52 x 211.68 um (67,213 um2, the specification's die
area), so the floorplan script types it and later netlists are placed in the same outline. With a
core margin of 2.16 um on each side (eight rows, and a multiple of the M4 track pitch), the die
height ``H`` solved

.. math::

   (1.5 H - 2m)(H - 2m) = (A_\mathrm{cells} + A_\mathrm{macros}) / 0.52

and the core height was then rounded to a multiple of 2.16 um. That rounding puts the north core
edge, and so the top edge of the macro row, on both the row grid (0.27 um) and the M4 track grid
(0.048 um) on which the macro pins lie.

The nine macros cover 14,215 um2 (four leaf banks of 33.25 x 84 um, four node banks of
16.72 x 42 um and the 8.36 x 28 um queue). The first synthesis at four walkers gave 19,483 um2 of
standard cells, hence the die of 317.52 x 211.68 um, with a core of 313.20 x 207.36 um at 51.9%.
The synthesis with the register arrays mapped word by word gives 19,525 um2 in 143,129 cells, at
52.0% of the same core.

Macro row and channels
----------------------

The macros form one row flush with the north core edge, 84 um tall, with each macro's pin edge
facing a channel. The kit's macros have every signal pin on their west edge (M4), so a mirrored
macro (MY) faces east:

``LB0 (MY) | leaf channel | LB1 (R0) | NB0 over NB1 (MY) | node channel | NB2 over NB3 (R0) |
LB2 (MY) | leaf channel | LB3 (R0)``

The macros take 4 x 33.25 + 2 x 16.72 = 166.4 um of the core width. The script shares the rest
between the two leaf channels and the node channel in the plan's 22 : 50 : 22 proportion. At the
core width of 313.2 um that gives two leaf channels of 34.3 um and a node channel of 78.0 um.
The west half of the row is stacked from the west core edge and the east half from the east core
edge, each macro origin on the site grid, so the row is flush with both side edges.
In each node stack the lower macro sits 0.576 um (12 M4 tracks) below the upper one, since the
upper macro's lowest pin lies on its bottom edge and its access wire breaks M4 spacing to an
abutting macro. The row is therefore 84.576 um tall at the node stacks.

The channels carry the hold buffers at the macro inputs, about five per input at the fast
corner. A leaf bank has 8 + 256 + 3 = 267 inputs, so one leaf channel holds about 2 x 267 x 5 =
2,670 buffers of 0.09 um2 (about 240 um2) beside the leaf ports and one distance unit. Over its
84 um height and 2 x 2.16 um of keep-out, a 34.3 um channel has about 2,500 um2 of rows. We judge
the channel widths at the first placement by their cell density, which the placement report
gives for each channel, and widen a channel that passes 60% before the hold buffers. At the first
timed placement the two leaf channels were at 19% and 25% and the node channel at 20%, so the
hold buffers fit with room to spare.

The insert queue macro sits flush with the west core edge beside the insert pins, mirrored so that
its pins face east into the insert unit. Every macro has a keep-out of 2.16 um in which no row is
left, so that the router reaches its pins.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - West
     - ``query_*`` (74), ``insert_*`` (66), ``core_rst_n``
     - Below the macro row: queries in the upper part, inserts beside the queue macro, the reset
       between them
   * - East
     - ``result_*`` (130)
     - Below the macro row
   * - South
     - ``ahb_*`` (86), ``fabric_clk``, ``fabric_rst_n``
     - 15% to 45% of the width, west of centre
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 55% to 70% of the width
   * - South
     - ``core_clk``
     - 3 um from the southwest corner, where the SoC's clock spine ends

Pins on the west and east edges are on M4, those on the south edge on M5. No pin is on the north
edge, which the macro row fills. Each port has a buffer of its own, so the outside sees one
known input pin and one known driver.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Role
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - Cell rails
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Straps over the rows, and 2.7 um straps over each macro to its M4 supply bars
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - Straps
   * - M7
     - vertical
     - 0.032
     - 5.12 (VDD and VSS 0.256 apart)
     - Straps between reserved tracks
   * - M8
     - horizontal
     - 1.6
     - 20
     - Straps, block supply pins
   * - M9
     - vertical
     - 1.6
     - 20
     - Straps, block supply pins

M7 is the constrained layer. Its reserved tracks lie every 0.256 um, and a wire wider than the
minimum needs 0.072 um of spacing, which no gap between reserved tracks leaves. So M7 takes
minimum-width straps on the middle track between two reserved tracks, VDD and VSS in neighbouring
gaps. M7 then carries current only from the M8 straps down to M6 at each crossing. The vias
between M6 and M7 and between M8 and M9 use the cut pitches that the deck's via spacing needs
(0.078 and 0.114 um).

The static drop limit is 3% of the supply, 21 mV at the typical corner. The macros draw
4 x 6 + 4 x 3 + 2 = 38 mW, which with an estimated 40 mW of logic gives about 110 mA at 0.7 V.
The M8 and M9 straps are the supply pins, so the SoC feeds them along their length and the drop
builds up in M7 and below. A 5.4 x 5.4 um cell of the M5 and M6 mesh serves about 1.1 um2 of
macro-free core per mW, and the M1 and M2 rails carry no more than 2.7 um of cells' current
before they reach a strap. Only the minimum-width M7 straps and their vias lead from the M8
supply pins down to the M6 mesh, so most of the block's drop builds up there. The M7 straps are
therefore placed at 5.12 um rather than 10.24 um, which doubles them and their vias at the cost of
about 4% of M7's tracks (at 10.24 um the drop reached 3.39% on VDD, worst at the insert queue
macro, in run ``signoff-1``). The sign-off drop check measures the drop on the routed database,
and what it leaves to the SoC's grid above M9 is in the Argentino-OCE integration notes (Power).

Clock tree
----------

``core_clk`` enters at the southwest corner and must reach the far end of the macro row, about
310 um east and 205 um north on the four-walker outline, within 350 ps of insertion and 80 ps of
skew at the slow corner. Its trunk runs on M6 and M7 (about 12 ohm and 0.16 fF per um) in segments
of about 100 um, each driven by a BUFx12. Such a segment costs about 11 ps of wire and 25 ps of
buffer at the slow corner, so the 515 um of trunk to the farthest tap takes about 190 ps. The taps
sit at the centres of the walkers, the three channels, the ingress and insert region and the result
region. Below each tap two levels of leaf drivers and the clock gates add about 120 ps on M2 to M5.
That totals about 310 ps, leaving only 40 ps of the insertion budget, so the outline cannot grow
much further without a faster trunk (wider wire or an H-tree from the core centre fed by one long
M7 run). The skew budget of 80 ps is shared between the taps (40 ps, set by balancing the trunk)
and the leaf levels (40 ps). The clock buffers and gates are SLVT, since on the tree database of
run ``cts-3`` the LVT tree reached 493.5 ps of insertion at the slow corner and the SLVT one, with
stronger buffers and 50 um clusters, 374.0 ps. About 2,800 clock cells count in the 35% SLVT limit.

The SRAM clock pins hang on the register tree. The leaf banks' clock pins sit at the north end
of the row, the farthest sinks from the clock pin, so their taps take the longest trunk branch.

``fabric_clk`` enters on the south edge among the AHB-Lite pins and clocks only the AHB slave and
its half of the crossing, a few hundred flops near the pins.

Manufacturability rules
-----------------------

``flow/rules.tcl`` applies the rules at set-up, and ``checks/rules_report.tcl`` reports on them on
the routed database.

.. list-table::
   :header-rows: 1

   * - Rule
     - Set-up
     - Report line
   * - One site of padding on each side of every cell with five or more signal pins
     - ``set_placement_padding`` on every such master of the three flavours (273 masters, the
       SDFH scan flops among them), before every placement step
     - ``unpadded_cells``: listed cells whose neighbour in the row lies closer than one site
   * - One M7 track in four free for the SoC
     - A routing obstruction, one track wide, on every fourth M7 track across the die (the
       first at x = 0.016 um); the power grid avoids them by construction
     - ``reserved_track_shapes``: M7 wires, vias, supply shapes and pins of the block that
       touch a reserved track
   * - Clock trunks on M6 and M7 apart from pin access
     - The clock layer range is M6 to M7, and the global routing stage routes every trunk net
       again on its own with M2 to M5 closed (see Clock tree as built and Routing)
     - ``trunk_wire_off_m6_m7``: trunk segments below M6 that leave the 1 um pin-access box of
       every pin on their net

The report prints the three counts as ``name count`` lines and exits non-zero unless all three are
zero. The padding costs about 8% of row length for a scan flop (two sites on a 25-site cell) and
more for the small five-pin gates. The reserved tracks take a quarter of M7's signal capacity,
which matters only for the clock trunks and the long nets between the walkers and the banks.

Scan chains
-----------

Synthesis maps every flop to an SDFH scan flop, and the layout stitches them into eight chains
after placement, so that each flop's scan input comes from a neighbour. ``flow/scan.tcl`` orders
the flops along a serpentine of 10 um columns from the east edge to the west, alternately upward
and downward, and cuts that order into eight chains whose lengths differ by at most one flop. Each
chain starts at ``scan_in[i]`` and ends at ``scan_out[i]``, both through a BUFx4 of their own
beside the pin. The kit's scan flops have only an inverting output, so a chain inverts when its
length is odd.

The fabric-domain flops form the tail of chain 7, behind a lockup latch (DLLx1, open while
``core_clk`` is low) after the last core flop. The latch holds the core flop's bit through the
high phase, so the first fabric flop takes it on the same tester edge without a hold race
between the two trees. Each synchronizer's first stage shifts straight into its own second
stage, so no chain ends on a first stage and a first stage drives nothing but its second stage.
The stitching writes the chain list beside the netlist, and the scan shift check reads it.

Clock tree as built
-------------------

OpenROAD's tree builder, left to handle the clock gates, gives each gate a subtree of its own and
balances the free flops against them with delay buffers, ten to thirteen buffers deep (575 ps of
insertion at the slow corner in run ``cts-1``). The tree stage (``flow/cts.tcl``) therefore builds
the planned structure itself, in three steps.

First, every flop gets a leaf driver beside it. Each clock gate's flops are split into groups of
at most 16 within 24 um (half perimeter), by halving the longer side of their box, and each group
gets its own copy of the gate (ICGx2) at its centre, with the gate's enable and test inputs.
The flops without a gate get a BUFx4 leaf buffer per group in the same way (2,146 copies of the
206 gates and 212 leaf buffers in run ``cts-2``). The copies multiply the fanout of each enable,
so the enables are buffered right away. A copy's clock arrives one leaf driver ahead of its
flops' clocks, which shortens the clock gating check by about 60 ps at the slow corner.

Second, each scan chain is reordered so that the flops of one leaf driver follow each other, with
the synchronizer pairs kept whole and chain 7's fabric tail kept behind its lockup latch. Most
shift paths then run between flops of one driver and need no hold buffers (the reordering
removed 6,498 of the 7,705 hold buffers on scan inputs in a trial on the database of run
``cts-2``).

Third, the tree builder runs on the two root nets only, so it drives the leaf drivers' inputs in
clusters of up to 20 within 50 um and builds nothing below them. Its buffers are BUFx8 to BUFx16f
with a BUFx16f root. A cluster spans at most 50 um, since clusters of 80 um put up to 65 ps of
wire behind their buffers. A BUFx16f at the ``core_clk`` pin and repeaters every 80 um carry the
clock to the builder's root at the centre of the sinks, a wire that the port's driver would
otherwise drive (112 ps at the slow corner). The SRAM clock pins are taken off the net before the
tree and each gets a BUFx12 beside the pin, driven from the tree one level above its nearest leaf
driver. The ``fabric_clk`` tree gets a chain of BUFx4 at its pin that brings its mean arrival to
the core tree's at the slow corner, since the tester drives both pins from one source in shift.

Hold repair after the tree also times the crossing paths between the two clocks, which have no
hold check in functional use but need one in shift, and the stage repairs the scan enable and
test mode trees for slew once the tree is built.

The nets from the root to the leaf drivers' inputs are the trunks, and the leaf nets take the
signal range. The global router gives the clock layer range (M6 to M7) only to clock nets without
a register clock pin. The clock pin of a clock gate counts as one, so the nets into the leaf clock
gates would take the signal range (353 trunk segments below M6 on 135 trunk nets in run
``route-5``). The global routing stage therefore routes the trunk nets a second time, alone, with
the capacity of M2 to M5 set to zero, so that below M6 they keep only the stacked vias to their
pins, while every other net keeps its guides from the first route.

Routing
-------

After the tree, the stages run in the order ``grt``, ``trunk``, ``route``, ``eco``, ``eco2``,
``reroute``, ``mend``, ``eco4`` and ``eco5``, and ``final`` and ``gds`` then add the fill and
write the layout.

Global routing keeps half of M2, 35% of M3 and 10% of every layer above free, because pin access
takes much of M2 and M3 before any net is routed. Together with placement at a target density of
0.52, routability-driven, these settings took the detailed router's first pass from 62,667
violations, most of them on M2 (end-of-line keep-out, shorts and spacing) while M5 carried 3% of
its capacity, to 40,236 (runs ``route-3`` and ``route-5``). The stage then repairs setup on the
global routes' parasitics, first by sizing, pin swaps and threshold swaps, then by buffering, and
legalizes the changed cells under an incremental route. Its figures and paths are reported at
that point. Last, the trunk nets are routed again as described in Clock tree as built, and the
stage fails if any trunk guide below M6 is longer than one routing tile.

The detailed router takes a trunk's guides as a preference, not a bound. Where a short run on M3
to M5 is cheaper than the via stack to M6, it joins nearby trunk pins below M6 (139 such segments
remained on the final database of release 1.1). So the trunk stage (``flow/trunk.sh``)
detail-routes the 184 trunk nets alone, between global and detailed routing, before any other net
has a wire:

1. One session routes every trunk net with M2 to M5 blocked outside a window round each trunk
   cell (its box plus 0.9 um, inside the rules report's 1 um) and walls between overlapping
   windows (``flow/trunk_route.tcl``). Every other net is held back as a special net for the
   session.
2. The rules report lists the trunk segments below M6 that are left. They are short M5 runs
   through a window opened for another net's cell, and M3 runs between neighbouring gates where
   a wall is left out. Their nets are routed again in repair sessions. Each session opens only
   the windows of its own nets' cells and holds every other trunk net fixed. Nets whose cells
   lie within 6.8 um of each other go to different sessions. The report is then read again, for
   up to three rounds.

The route stage and the ECO rounds hold the trunk wires fixed while they route the rest
(``flow/trunk_hold.tcl``). For the session, each trunk net's wiring is copied into special
wires, which the router reads as fixed shapes, and the net is marked special. Without that, the
router rips up and routes again some trunk nets where they meet other nets, partly below M6
(run ``route-trunk-1``). Run record "Closure pass 6: clock trunks routed first and held fixed"
gives the figures of the trunk stage and of the holding. Detailed routing runs on M2 to M7 with
the reserved M7 tracks obstructed, and M8 and M9 carry only the supply straps and pins. The route
stage runs in one session, since the held trunk nets have no regular wiring in the router's
per-pass snapshots, so a later session cannot resume from one.

The last setup and hold misses are repaired on the routed database by a scripted ECO in two rounds
(stages ``eco`` and ``eco2``, ``flow/eco.tcl``), the second on the database of the first. A round
extracts its input, splits the ``test_mode`` tree's nets whose extracted slew passes 240 ps into
groups of at most 16 loads within 20 um, repairs slew and hold, then setup by sizing, pin swaps and
threshold flavours only, and puts a buffer in front of any hold endpoint that repair leaves.
Rebuffering is left out, because on incremental global routes it stops the resizer. Only added and
resized cells are legalized, and only the nets whose pins changed get new global routes. The
detailed router then routes every signal net again from its global route, with the trunk wires held
fixed, as the route stage does, since routing only the changed nets leaves thousands of violations
after the router's first pass. A round times the nets that it changes on placement estimates, and
the router then lays them otherwise, so its routed result falls short of its repaired slack (by
43.2 and 19 ps in runs ``eco-9`` and ``eco2-2``). The second round sees the first round's changes
extracted, and the misses that remain are left to the threshold swap, which changes no wire.

Holding the trunk wires fixed hides faults from the router. It does not judge the wires that it
lays against a held net's shapes by every rule, so it reports no violation where the sign-off
command's layout check finds spacing markers beside trunk wires and shorts to trunk nets (run
record "Closure pass 7: threshold swap on the routed database"). The reroute stage
(``flow/reroute.sh``) therefore runs the router once more on the second ECO round's database with
every net regular, so that it sees and repairs those violations. Where it keeps the wires of nets
without a violation, the router can stop in its first pass on a pin without an access point
(DRT-1231), even on a net that no ECO round has touched, so the stage routes every signal net but
the trunk nets from its global route, as the ECO rounds do.

In repairing, and where it moves a trunk net's pin connections or a neighbour, the reroute
re-lays parts of some trunk nets below M6. The mend stage (``flow/mend.sh``) puts each trunk net
that the rules report names on the reroute's database back as it was on the reroute's input,
where the report must name none of them, and it stops if the report counts more segments than
the 40 that it lists. ``flow/mend_restore.tcl`` copies each net's wiring opcode by opcode and
stops if the copy's segments and vias differ from the source (run ``mend-fault-1`` shows it
stopping on a copy made one database unit off). The router's own check builds its view of the
design at its first call in a session, so it reads a window round each copied net only once every
net is copied. Any other net that it names beside a copied net loses its wiring, and a trunk net
so named whose wiring differs is copied in turn, in a new session, for up to three sessions. The
detailed router then routes the nets without wiring around the trunk, with every net regular. It
also re-lays the pin connections of some copied nets inside their pin-access boxes, where its
access points lie elsewhere than the copied wiring's, so the stage holds no net fixed and the
rules report on its result is the check. A count above zero is left to the sign-off's rules
check. Run record "Closure pass 8: trunk nets put back after the reroute" gives the figures.

The mend stage and ``eco5`` route incrementally, in sessions of ``flow/reroute.sh`` in which the
router keeps the wires of nets without a violation. The first session also removes the wiring of
the nets on the pins where the router has stopped so before (``flow/reroute_pins.txt``), so that
they are routed from their global routes. After a stop, a new session starts from the stage's
input with the nets on the newly named pins added, and after three such sessions a last one
routes as the reroute stage does.

The threshold swap (stage ``eco4``, ``flow/eco_vt.tcl``) changes no wire. It reads the failing
setup paths against the functional constraints with 10 ps more setup uncertainty on ``core_clk``
(the margin constraints), on the extracted wires, and swaps their logic cells to the SLVT twin,
whose outline and pin shapes it compares with the cell's own. Clock network and sequential cells
are left alone. A cell is swapped only where its output keeps at least 15 ps of hold slack, and
any swap on a path that then drops under 8 ps of hold is undone. Since the wires stay, the
extracted parasitics stay valid, and the stage times the written database again in a fresh
session and stops if its figures differ by more than 0.05 ps. Run record "Closure pass 7:
threshold swap on the routed database" gives its figures.

Paths whose logic cells are all SLVT already are left to a second step of the same stage, useful
skew by threshold flavour. The clock gate in front of such an endpoint (a leaf ICG in SLVT that
clocks up to 16 registers) has twins of the same outline and pins in slower flavours, which clock
its registers later, by more at SS than at FF. So the gate in front of a failing endpoint takes the
next slower flavour where its registers keep 30 ps of setup slack beyond the target on their
outgoing paths, and 4 ps (to LVT) or 7 ps more (to RVT) of hold beyond the 8 ps floor on their
incoming ones. Gates of registers on port paths are left alone, since the sign-off's clocks check
holds those near the mean arrival. After each round a gate is put back where hold fell under the
floor, outgoing setup under the target, or its output slew at SS over 75 ps. The stage loads no TT
view, so that cap stands in for the clock-pin limit of 60 ps at TT, which the sign-off's clocks
check reads itself. Where a gate is refused for hold only on its registers' scan inputs, which the
shift paths reach straight from the previous register of the chain, that register takes the next
slower flavour instead, where the paths that leave it keep the same setup room and its own inputs
the hold room of the step, and the gate is offered again in the next round.

The gates that this step still cannot slow are held back by the hold of their registers' scan
inputs, while the registers' data inputs keep ample hold. The stage ``eco5`` (``flow/eco5.sh`` with
``flow/eco_skew.tcl``) therefore clocks such a gate later by buffers (``BUFx2_ASAP7_75t_R``,
counted at 13 ps each at SS) in front of its clock pin, as many as the worst miss behind the gate
asks for and at most four, as long as the paths that leave its registers stay above -20 ps against
the margin constraints. The stage does not bound the registers' clock arrivals, so it trades the
tree's skew for setup, and the skew that it leaves at SS can pass the 80 ps budget. A threshold
swap of the still failing paths follows (``repair_timing`` with only its threshold move, with 5 ps
of margin), which also repairs those outgoing paths where they hold LVT or RVT cells. Nets whose
far loads pass the slew limit while their driver meets it, which slew repair leaves alone, get a
buffer for the loads above 80% of the limit, at their centre. Slew repair follows, and hold repair
then lengthens the scan and enable paths that the later clocks made too short. Only new and resized
cells are legalized, every other cell locked, and only the nets whose pins changed or moved lose
their wiring. The detailed router then routes those nets incrementally, so that every other net
keeps its wire and its extracted parasitics. The stage times the routed result on its own extracted
wires and counts the trunk segments below M6, and as in the mend stage a count above zero is left
to the sign-off's rules check.