RTL mend: reset windows of the AHB-Lite slave and the insert slots
==================================================================

Two faults of the frozen RTL showed at the ports of the four- and five-walker builds. Both are
mended in commit ``2ec8c42``, and the bench has a test for each that fails on the RTL before it
(commit ``9ccffd9``) and passes after. The layout has to be built again from synthesis, so every
layout figure of closure pass 8 describes the RTL before the mend.

Slave reset windows
-------------------

Both reset pins pass through two-flop synchronizers, and every use of the resets is synchronous,
so the slave saw ``fabric_rst_n`` only at the second or third ``fabric_clk`` edge after the pin
fell. Until then it took address phases and raised its request. When the synchronized reset
acted, it cleared the request and ``ahb_hrdata`` and ended the data phase with ``ahb_hreadyout``
high and ``ahb_hresp`` low, an OKAY with read data 0. A read at the first edges of a slave reset
got OKAY with 0, and a write there was lost or landed.

The slave now holds every access that its decode takes for two wait states before it raises
the request (``check_first``, ``check_second`` in ``oce_ahb``). By then the synchronized
``fabric_rst_n``, three history flops behind it, and ``core_rst_n`` through a new synchronizer
in the fabric domain show both pins as they were at the access's address phase. An access found
in a reset window, or still waiting when either reset acts, ends with the two-cycle ERROR. The
reset pins still reach only two-flop synchronizers, so the crossing scheme is unchanged, and
``core_rst_n`` now reaches two of them (the functional constraints' bound on it is one core
period).

Insert slots
------------

``insert_ready`` comes from a count of the inserts held in front of the insert queue. A dropped
insert (``op`` not 0, or outside the window) leaves the port register in the same cycle in which a
record may be popped into the queue, but the count fell by one when both left. It then stayed one
too high until a core reset, and ``insert_ready`` fell early from then on: 60 inserts into an
empty queue took 89 cycles after one such pair and 178 after two, with or without a map clear.
The count now subtracts both. The other slot and credit counters (query slots, query queue,
outstanding queries, the insert queue level, the distance units' beat queues) each take at most
one decrement per cycle.

Tests
-----

The bench's scoreboard now takes its reset windows from the interface document (AHB-Lite
transfers, Resets) rather than from the RTL. A new run ``reset_edges`` puts one read or write of
``RADIUS`` at each chosen edge of a minimum-length reset (the first five edges after the fall, the
last two low edges, the first five after the rise, and before the fall) of the slave, of the
core and of both, and reads ``RADIUS`` back after it. The capacity run ends with the insert-rate
test: two pairs of a stored insert and a dropped one (``op`` 1, or outside the window), then 60
inserts back to back into the empty queue, then a map clear and 60 more.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Bench items
     - Failures
   * - ``fn-old-1``
     - ``9ccffd9`` (before the mend), this bench
     - 13 of 16 pass
     - capacity: "60 inserts offered back to back into an empty insert queue, expected to take 60
       cycles, took 178 cycles" after each of the four kinds of pair; reset_edges: "OKAY
       (ahb_hrdata 00000000) to a read of 010 whose address phase came at fabric edge 1 of the
       slave reset; expected ERROR"; resets: "ahb_hreadyout 1 and ahb_hresp 0 at fabric edge 4 of
       the slave reset for a write of 014 offered before it; expected its ERROR response from
       edge 3"
   * - ``fn-1``
     - ``2ec8c42``, this bench
     - 16 of 16 pass
     - none; figures unchanged (62.48 walker-cycles per query, insert interval 32, latency 44)

Five walkers
------------

The workload run built at five walkers (``make rate-w5``, run ``rate-w5-1``) passes its own
checks and gives 71.20 walker-cycles per query, against 62.48 at four: 14.2 cycles per query
against 15.6, with no insert stalled. The fifth walker adds two contexts that queue for the same
four distance units. The figure joins the rate goal's pending row.

Layout of the mended RTL
------------------------

Every stage runs again from synthesis, in a clone at ``2ec8c42`` whose stage inputs are those of
the commits that record the runs, at eight threads on eight of the machine's 15 cores. The ECO
stages are generic scripts, so each of them runs on the new netlist as before.

The new netlist starts worse than the last one. ABC's sizing script upsizes gates on the
critical path and then downsizes every other gate for area, up to the delay that upsizing left.
That delay is 926 ps on the new netlist and 856 ps on the old (probe ``abc-ceiling-1``, the same
script with ABC's timing printed after each step), so every path of the new netlist may be about
8% slower before placement. A lower delay target for the downsizing (``dnsize -D 850``) left the
netlist unchanged, since ABC never sets it below the delay it has. Sizing at global routing takes
back most of the difference.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Before the mend
   * - placement
     - ``mended-place``
     - -83.2
     - -124.6
     - -30.0 and -0.8 (``place-4``)
   * - clock tree
     - ``mended-cts``
     - -99.3
     - -76.9
     - -8.1 and -0.03 (``cts-4``)
   * - global routing
     - ``mended-grt``
     - -38.2
     - -0.96
     - -24.8 and -0.18 (``grt-6``)
   * - detailed routing, extracted
     - ``mended-route``
     - -41.8
     - -5.1
     - -77.5 and -3.9 (``route-8``)

Global routing has no overflow, and the trunk stage leaves 0 trunk segments below M6 (run
``mended-trunk``). The route stage, with the trunk wires held fixed, took 22 passes in 1 h 9 min
and left one violation: an M2 short between ``net15796`` and the held
``clknet_leaf_92_core_clk`` (run ``mended-route``). The first ECO round read setup -41.8 ps
(-5.1 ns on 430 endpoints) on its input, against -77.5 ps before the mend (``route-8``).

The first ECO round did not finish (run ``mended-eco-1``). After repair the router stopped twice
on a pin without an access point (DRT-1231), and the stage removed that net's wiring and routed
again in the same session, as it is written to. The third attempt grew past the 48 GB of memory
and the 24 GB swap file, and the kernel killed it after 1 h 27 min. Each attempt keeps the memory
of the one before. The round ran again with swap files of 32 GB and then 40 GB more (run
``mended-eco-2``). It took the same two retries, and 2 h 14 min in, its third attempt had 4,029
violations after its first pass and was still routing. Routing each retry in a session of its
own would be the lasting fix. The run was stopped by hand at that point, before the end of the
working session, so the stage has no database and runs again in full.

Neither run's first attempt was clean before the stop: halfway through its first pass, the
incremental route had 1,328 violations around the 1,143 changed nets. A full route of this
layout from its global routes had taken 22 passes in 1 h 9 min. So the ECO stage now removes the
wiring of every signal net but the held trunk nets after the incremental global route, checks
that each net with pins to join has a global route, and runs the detailed router once, as the
route stage does (commit ``c602689``). The changed nets take their new global routes and the
others keep theirs. A DRT-1231 now stops the stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing setup endpoints
     - Hold WNS (ps)
     - Router violations
     - Time
   * - ``mended-route`` (input, extracted)
     - -41.8
     - -5.1
     - 430
     - -15.4
     - 1
     - 1 h 13 min
   * - ``mended-eco-3`` (first ECO round)
     - -23.5
     - -2.4
     - 237
     - +8.8
     - 1
     - 1 h 22 min

Run ``mended-eco-3`` added 265 hold buffers and 101 ``test_mode`` tree buffers, among its 372
new cells. Setup repair by sizing, pin swaps and VT swaps moved its estimate only from -41.8 ps
to -41.0 ps. The router took 23 passes (40,762 violations after the first, in 18 min 39 s, then
5,880, 4,151, 111, 5 and 1) and did not stop on any pin. The routed result reads 17.5 ps better
than the repair's own estimate; how much of that the new wiring gave and how much the sizing
was not measured. The one violation left is the route
stage's M2 short between ``net15796`` and the held ``clknet_leaf_92_core_clk``. The worst setup
paths start at ``u_walker[0].u_walker.stage3_context`` and end at the stack entries'
``minimum[11]`` registers of the same walker (-23.5 to -21.7 ps). Peak memory was 47.8 GB,
as in the route stage.

The second round (run ``mended-eco2-1``) repaired on its input's extracted wires, but its own
estimate of the changed nets read -37.4 ps after setup repair, and the routed result read
-31.1 ps with TNS down from -2.4 to -1.04 ns (134 endpoints). Its worst path runs from
``u_walker[3].u_walker.stage2_near_square`` to ``stage3_total`` and carries LVT and RVT cells, so
the threshold swap can reach it. The other worst paths are all SLVT already.

The third round (run ``mended-eco3-1``) repairs against the margin constraints, on which its
input read -41.1 ps and -2.9 ns. Its repair reached -6.6 ps on its own estimates, but the routed
result read -41.2 ps and -4.6 ns on 343 endpoints. With every net routed again, each round's
wiring differs from its input's well beyond what its repair changed, and the second and third
rounds did not improve the worst path (-31.1 ps after the second against -23.5 ps after the
first, both against the functional constraints). Whether one round would serve as well was not
tried.

Useful skew by threshold flavour
--------------------------------

Probe ``skew-1`` read the first round's database in OpenSTA: the 237 failing endpoints sit behind
76 leaf clock gates (ICGx2 in SLVT), whose registers have tens to hundreds of picoseconds of setup
slack on their outgoing paths and 11 to 19 ps of hold at FF on their incoming ones. A gate swapped
alone to LVT gave its registers 5.8 to 8.6 ps more setup and took up to 3.5 ps of hold; to RVT,
15.6 to 23.0 ps and up to 10.0 ps. The threshold swap stage (``eco4``) therefore has a second
step that slows such gates (Physical plan, Routing). Three trials on the second round's
database, outside the chain, set it up:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``vt-mended-1``
     - the logic-cell swap took setup against the margin constraints from -41.1 to -22.4 ps (399
       cells); the gate step found no gate, since it looked gates up in the database by the
       timer's names
   * - ``vt-mended-2``
     - with lookups through the timer's objects, 43 of 48 gates were refused as on port paths,
       because the stage frees ``scan_en``; the path searches with ``-from`` and ``-to`` then left
       the in-session figures wrong (-1109.6 ps against -22.4 ps), and the stage's fresh-session
       check stopped it
   * - ``vt-mended-3``
     - with port-path registers from a walk of the netlist and delays read again before each
       figure: 58 gates slowed (43 to LVT, 15 on to RVT), TNS from -1398.5 to -467.4 ps and
       failing endpoints from 134 to 72; the worst stays at -22.5 ps, on stack registers whose
       gates keep too little hold for the step; the fresh session agrees
   * - ``vt-mended-4``
     - a gate held back only by hold on its registers' scan inputs first has its scan
       predecessors slowed one flavour, and is offered again: 76 gate swaps kept, 46 predecessors
       slowed, setup -13.1 ps, TNS -217.3 ps, 49 failing endpoints, hold 8.7 ps; the fresh session
       agrees

The functional constraints have 10 ps less setup uncertainty on ``core_clk``, so the worst path
of ``vt-mended-4`` would read about -3 ps against them; the trials did not time them. The worst
endpoints left are stack registers of ``u_walker[0]`` launched from ``stage3_context``, whose
gates have no hold left for another step. The stage (``eco4``) runs with this step in the chain
on the mended database.

The reroute stop
----------------

The reroute stage runs the detailed router once more on the last round's database with no net
held, and routes incrementally: nets without a violation keep their wires. On the database of
``mended-eco3-1`` it stopped 15 min into its first pass (448 violations at 80%) on two pins without
an access point (DRT-1231), the SE pin of ``u_walker[0].u_walker.g_stack[0].g_level[1].minimum[29]``
and the D pin of ``u_walker[0].u_walker.g_stack[1].g_level[4].minimum[14]`` (run
``mended-reroute-1``). The stage failed, as it is written to, and the chain stopped there: the
mend, the threshold swap in the chain, the final stage and the GDS of the mended RTL did not run.

Probe ``pins-probe-1`` read the four registers that DRT-1231 has named so far in the databases
from the route stage to the third round: each is an SDFHx1 in LVT that no round moved, resized or
swapped, and each of its signal pins holds one stored access point in every database. So on this
layout the router's incremental mode stops on pins of untouched registers, while every full route
from global routes (the route stage and the three ECO rounds) finished. The cause inside the
router was not found. Clearing the stored access points of all 554,843 signal pins before the
reroute changed nothing: the router stopped on the same two pins (trial ``reroute-ap-1``). The
next step left is to make the reroute a full route from the global routes, as the ECO rounds now
are (about 1 h 20 min), with the mend stage then restoring any trunk net laid below M6. The mend
stage routes incrementally as well.

The threshold swap on the third round's database
------------------------------------------------

On the third round's database, before any reroute, the stage of commit ``9f508cc`` swapped 155
logic cells to SLVT, made 90 gate swaps and slowed 48 scan predecessors, and took setup against
the margin constraints from -41.2 ps to -31.0 ps and TNS from -4.6 to -1.54 ns, with hold at
8.7 ps (run ``vt-mended-5``, outside the chain). That is 18 ps worse than on the second round's
database (``vt-mended-4``), as the third round's routing left it worse. The worst endpoints are
again stack registers of ``u_walker[0]`` launched from ``stage3_context``.

The chain after the second round
--------------------------------

The third round left the chain (commit ``0dea390``): its routed result was no better than its
input, and the threshold swap ended 18 ps worse on its database than on the second round's. The
reroute stage therefore takes the second round's database, and the mend stage copies trunk wiring
from there.

The reroute stage's incremental routing stopped on DRT-1231 again on that database, on other
pins each time:

.. list-table::
   :header-rows: 1

   * - Run
     - Nets routed from their global routes first
     - Result
   * - ``mended-reroute-2``, session 1
     - none
     - stopped at 50% of the first pass on SE of ``u_walker[0].u_walker.stage2_offset[1][15]``
       (``net24601``, which the first ECO round's attempts had named too)
   * - ``mended-reroute-2``, session 2
     - ``net24601``
     - stopped at 80% of the first pass on D of
       ``u_walker[0].u_walker.g_stack[1].g_level[4].minimum[14]``, which the reroute of the third
       round's database had named too
   * - ``mended-reroute-3``, session 1
     - the nets on the three pins named on this layout so far (commit ``74634d0``)
     - first pass finished with 514 violations in 20 min, the second left 486, and the third
       stopped on D of ``u_walker[3].u_walker.g_stack[1].g_level[3].mask[7]``

Each named pin is on a register that no round had changed. A new session after each stop costs
the 20 minutes of a first pass, and the incremental passes did not converge quickly (514, then
486), so the reroute stage now routes every signal net but the trunk nets from its global route,
with the trunk nets regular and their wires kept (commit ``364270b``), as the ECO rounds do
with the trunk held. The mend stage's routing stays incremental, since it must keep the copied
trunk wiring: it clears the nets on the four pins named so far (``flow/reroute_pins.txt``) and
tries three sessions before a full route.

Two variants of the threshold swap's gate step were tried on the second round's database with
the logic-cell swap done (the input of ``vt-mended-4``), and neither was kept:

- ``vt-mended-6``: where a gate's registers lack hold on an input other than SI, the cell that
  drives that input is slowed one flavour, where the input and the cell's output keep 30 ps of
  setup room. 41 such cells were slowed, and the result equalled ``vt-mended-4`` (-13.1 ps,
  TNS -216.7 ps against -217.3 ps, 49 endpoints): the gates left in front of the worst endpoints
  are held back by the failing registers themselves.
- ``vt-mended-7``: the same, with the scan registers on failing paths also swapped to SLVT. The
  121 register swaps took TNS from -1398.5 to -880.4 ps but setup only from -22.4 to -21.8 ps,
  and the faster registers left less hold for the gate step, which refused 35 of 45 gates in its
  first round and ended at -30.1 ps (73 endpoints).

The worst path of ``vt-mended-4`` runs from ``u_walker[0].u_walker.stage3_context`` (SDFHx4,
SLVT) through 35 SLVT cells, 10 of them buffers and the last four of those (132 ps) the ones that
carry the value to the stack registers, to ``minimum[11]`` of stack entry 1, level 4 (SDFHx1,
LVT), whose clock gate is already LVT.

The full reroute (run ``mended-reroute-4``) removed the wiring of 158,724 signal nets and kept
the 179 trunk nets, regular, with their wires. The router took seven passes (28,816, 3,611,
2,001, 59, 6, 6 and 0 violations) in 1 h 35 min, at the 47.8 GB peak of every full route, and
left 0 violations. Against the third round's full route (28,294, 5,061, 3,462, 97, ...), its
later passes left fewer.

The mend stage's rules report then counted 13 trunk segments below M6 on the reroute's database,
on 9 nets, and 0 on its input. The stage copied the 9 nets' wiring from the input; the router's
check of a window round each named one other net beside each of four of them, and those 4 nets
lost their wiring (run ``mended-mend-1``). Its incremental routing, with the nets on the four
listed pins routed from their global routes as well, stopped 8 minutes into its first pass on
the SE pin of ``u_walker[3].u_walker.stage3_total[0][3]``, another register that nothing had
changed. The second session, with that net added, finished its first pass with 58 violations,
and its later passes left 10 and then 0, in 42 min 30 s of routing (1 h 8 min for the stage). That
fifth pin is not in ``flow/reroute_pins.txt``: the list is an input of the reroute and mend
stages, and adding it would have made both run again. The rules report on the stage's database
counts 3 trunk segments below M6, on ``fabric_clk`` (M4 and M5, 1.8 um) and
``clknet_0_fabric_clk`` (M5, 4.2 um), two of the copied nets whose pin connections the router
laid again (run ``mended-mend-1``); the target is 0.

The threshold swap stage read -42.4 ps and -7.89 ns on 546 endpoints
on the mend's database against the margin constraints, where the second round's database had
read -41.1 ps and -2.9 ns. It swapped 449 logic cells to SLVT, which moved the worst path not at
all (every cell on it is SLVT already) and TNS to -5.62 ns, then slowed 105 clock gates and 50
scan predecessors: setup -32.6 ps, TNS -2.66 ns on 203 endpoints, hold 8.4 ps, and the fresh
session agrees (run ``mended-eco4-1``). Against the functional constraints that is about
-22.6 ps, the margin file's 10 ps taken off; the sign-off's own figure is below. The worst path
is again ``u_walker[0].u_walker.stage3_context`` to a stack register's ``minimum[11]``, now of
entry 0, level 0, behind a gate that is LVT already. The final and GDS stages took 55 s
(run ``mended-final-1``).

The final database of the mended layout is drawn in ``runs/mended_final.png`` (run
``mended-final-1``, ``make picture`` from its DEF). Earlier pictures are the routed database of
run ``mended-eco3-1`` (``runs/mended_eco3.png``, drawn by ``flow/picture.py`` from its DEF) and
the placement of run ``mended-place`` (``runs/mended_place.png``, written by the placement stage's
picture step in ``flow/place.tcl``), with the same macro row and logic band as the final layout
of closure pass 8.

The whole sign-off
------------------

Run ``whole-11`` is ``signoff run signoff/oce.toml -j 10 --record`` on the final database and GDS
of run ``mended-final-1``, in the chain's clone at ``364270b`` on cores 0 to 9, with the project's
own checks (run ``own-mended-1``) and the CI rehearsal of ``683a2ad`` (run ``ci-20``) beside it.

The run was stopped by hand 1 h 14 min in, to land the working session before its end, so it gave
no verdict and wrote nothing to ``runs/signoff.csv``. By then these checks had judged:

- pass: lock, size, design, structure, bench (16 of 16), coverage, placement, equiv, crossings,
  grid, lvs (metal and vias traced to the cells' pins), gatesim (24 of 24), mutants, drc, rtl,
  parasitics, corners and power.
- fail: slack, on setup at SS in the functional mode only: -22.6 ps from
  ``u_walker[0].u_walker.stage3_context`` to ``g_stack[0].g_level[0].minimum[11]``, with 116 of
  40,565 endpoints missing by 1.022 ns in all. Every hold item passes. That agrees with the
  threshold swap's -32.6 ps against the margin constraints, which add 10 ps of uncertainty.
- fail: electrical, on data slew only: 3 pins over 320 ps at SS (worst ``place15707/A``,
  323.7 ps) and 13 at FF (worst ``_161883_/A2``, 327.6 ps), in both modes. The ECO rounds
  repair slew before they route; the reroute and the mend after them route without repair.
- not judged: macros, routing, ir, clocks, sdc, constrained, exceptions and goals.

The own checks beside it (run ``own-mended-1``): the rules report counts 3 trunk segments below
M6, 0 reserved-track shapes and 0 unpadded cells (fail); the clock tree's insertion at SS is
383.4 ps against 350 ps with 76.9 ps of skew (fail), and FF (272.4 and 64.1 ps) and TT (308.8 and
67.9 ps) pass. The CI rehearsal of ``683a2ad`` passed in 28 min 51 s on three cores.

The skew stage
--------------

Probe ``skew-probe-1`` read the threshold swap's database (run ``mended-eco4-1``) against the
margin constraints. Every one of the 116 worst failing endpoints is a stack register of
``u_walker[0]``, behind one of 50 stack clock gates. The worst path leaves
``stage3_context`` at x = 65 um, runs to a NOR3 at x = 187 um, back to the comparison logic at
x = 12 to 40 um, and out again to the stack registers at x = 165 to 186 um: three crossings of
about 120 to 160 um, after which the next cell takes 53 to 107 ps, most of it in the wire. The registers behind those gates
keep 76 to 110 ps of hold at FF on D and only 9 to 17 ps on SI, which the chain reaches straight
from the previous register's QN; that is what had stopped the threshold swap's gate step. The
paths that leave them have 26.5 to 554 ps of setup; the tightest, from ``g_level[4]`` of stack 0,
runs through eight RVT cells.

The stage ``eco5`` (commit ``b3dda55``) therefore puts buffers in front of those gates' clock
pins, swaps the threshold flavour of what still fails, splits far loads off two nets whose far
pins passed the slew limit, repairs hold, and routes only the changed nets. Its first trial
(``skew-trial-1``) read path slacks through a unit conversion that inflated them, so every gate
took the cap of four buffers; the second (``skew-trial-2``) gave +0.1 ps on placement estimates.
In the chain (run ``mended-eco5-1``): 95 buffers at 50 gates took setup from -32.6 ps to -17.4 ps
against the margin constraints, 41 threshold swaps to +0.1 ps, the two split nets left no pin over
its slew limit, and 79 hold buffers took hold from -61.0 ps (clock gate enables and scan inputs
behind the later gates) to +10.0 ps. The router's one incremental session routed the 379 changed
nets in four passes (722, 53, 43 and 0 violations, 48 min, at the same 47.8 GB peak). On its own
extracted wires the routed result reads +1.2 ps of setup against the margin constraints, +1.0 ps of
hold, and no pin over its slew limit. The final and GDS stages took 1 min 12 s (run
``mended-final-2``).

The stage costs the clock tree what it gains in setup (run ``own-mended-2``): at SS the latest
register clock now arrives at 441.8 ps (383.4 ps before), against the earliest at 306.7 ps, so
insertion misses by more and skew, 135.1 ps, now misses the 80 ps limit; at TT skew is 98.1 ps
(fail), and FF passes (285.4 and 76.8 ps). The rules report counts 20 trunk segments below M6:
the 2 before on ``fabric_clk`` and ``clknet_0_fabric_clk``, and 18 on nets that the stage routed
again, since the rules report counts a clock net that drives only buffers and gates as trunk, and
both the leaf nets in front of the delayed gates and the new nets between the skew buffers and
the gates are such nets, routed now by the incremental router on M2 to M5.

A trial with the clock arrivals bounded (``skew-trial-3``) kept each delayed register under the
earliest register's arrival plus 80 ps less a 6 ps guard (380.5 ps): only 25 gates could take a
buffer, since the threshold swap stage had already slowed most of the stack gates to LVT or RVT,
and setup stayed at -29.7 ps against the margin constraints. Useful skew cannot close this path
within the skew limit on this placement; the cause is the placement of walker 0's stack registers
far from its third stage.

The four-state reset check fails on this netlist and on the mended RTL's synthesis netlist alike
(run ``reset-x-synth-1``): ``ahb_hresp`` is unknown at the fifth ``fabric_clk`` edge after the
pins fall, the first edge that the check reads, and known from the sixth on. The response flops
are kept out of the reset, so that every access taken is answered with both cycles of ERROR. Read
from the RTL (not traced in the simulation), ``hreadyout`` becomes known one edge after the
synchronized reset clears ``pending``, and ``hresp`` one edge after that, one edge later than the
check allows. The check stays as it is and fails; the layout is not changed for it.

The whole sign-off of the skew stage's layout
---------------------------------------------

Run ``whole-12``, the sign-off run on the final database of run ``mended-final-2`` at
``b3dda55``, was stopped 1 h 8 min in: slack and electrical failed only because the pending rows
for setup and data slew had nothing left under them (setup at SS +11.2 ps, hold +0.96 ps at FF,
data slew at most 314.1 ps), and every other check that had judged passed. Commit ``2038b0c``
removed those rows and added rows for the skew and the reset X check.

Run ``whole-13`` is ``signoff run signoff/oce.toml -j 10 --record`` on the same database at
``2038b0c``, on cores 0 to 9, 1 h 48 min, with the CI rehearsal of ``2038b0c`` beside it (run
``ci-22``, 24 min 32 s on five cores). It gives SIGNOFF OPEN: 27 checks pass and only the rate goal
is open (62.48 walker-cycles per query against 48). Setup meets at SS by 11.2 ps (+265.5 ps at
TT, +375.1 ps at FF), hold by 0.96 ps at FF in both modes on the scan input of
``u_regs.counter[69]``, and data slew stays within 320 ps. drc, lvs, clocks, routing, ir (2.67%
static drop), power (74.35 mW) and the logic checks pass. The excerpt is ``runs/whole13_signoff.txt``,
and ``runs/signoff.csv`` holds its figures. The own checks beside it are run ``own-mended-2``
(section The skew stage): skew, insertion, the trunk count and the reset X check fail.

Not run
-------

- A release run on the mended layout, and ``make signoff`` as one command: the sign-off run and
  the own checks ran side by side as their parts (runs ``whole-13`` and ``own-mended-2``).
- ``make scan-shift``, ``make checks`` and ``make views`` on the layout before the skew stage.
- The functional constraints in the threshold swap's and the skew stage's own timing: both
  time against the margin constraints only.
- A skew stage that routes its changed clock nets on M6 and M7 as the trunk stage does.
- The bench at five walkers beyond the workload run.
