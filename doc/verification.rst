Verification plan
=================

The top-level testbench ``oce_tb`` checks the block at its ports against the Argentino-OCE
interface document alone. It drives the three streams on ``core_clk`` and an AHB-Lite master
on ``fabric_clk``, reads ``WALKERS`` from ``PARAMS``, and compares every result beat, register
read and handshake with a reference model that is part of the bench. The bench is written in
SystemVerilog, in ``tb/oce_tb.sv`` and the package ``tb/oce_model_pkg.sv``, and it does not
look inside the design.

Reference model
---------------

The bench keeps every accepted insert with its acceptance time and decides its outcome in
acceptance order, as the capacity rules of the interface document give it. It keeps the
octree's nodes and the two free-block counts, so ``DROP_FULL``, ``DROP_SPACE``, ``POINTS``
and ``FREE_BLOCKS`` are predicted exactly.

A result is checked against a range of maps rather than one. The lower map holds the inserts
known to be complete when the query was accepted. An insert becomes known complete when a
read of ``STATUS`` returns ``INSERT_BUSY`` at 0 and its address phase came after the insert's
handshake. The upper map holds every stored insert accepted before the result's last beat.
The result must then be the five nearest neighbours within the radius of some map between the
two. Each returned point must be a stored point of the upper map (duplicates count once each),
with its exact ``d2``, within ``R*R``, in non-decreasing order. No point of the lower map may
be missing, and where five are returned no missing point may lie nearer than the fifth, so
the choice among equal distances is free. The bench also checks tag, status, rank, ``last``,
``count``, the reserved bits, the one empty beat of an ``EMPTY`` or ``OUTSIDE`` result, and
that the beats of one result are contiguous.

A map clear starts a new map in the model when the write that sets ``CLEAR`` is answered.
At that moment both ready signals must be low. Queries accepted before it are checked against
the old map and origin. Inserts still unknown at the clear may have been discarded, so the
counters they would have raised are checked as a range until ``COUNTERS_CLEAR``. A core reset
starts everything afresh, and results that were in flight are dropped from the model.

The checks that run all the time are these:

* A result beat that is offered stays unchanged until it is taken, and no beat appears
  without an outstanding query.
* ``query_ready``, ``insert_ready`` and ``result_valid`` are low from the fourth
  ``core_clk`` edge after ``core_rst_n`` falls until it rises.
* Every ERROR response takes exactly its two cycles, in reset as well, so ``ahb_hresp`` is
  never high for one cycle alone. IDLE, BUSY and unselected transfers get zero-wait OKAY
  responses.
* A transfer whose address phase falls at a ``fabric_clk`` edge with ``core_rst_n`` or
  ``fabric_rst_n`` low, or at one of the first three edges after ``fabric_rst_n`` rises, gets
  ERROR after at most two wait states. The model applies the effect of every OKAY.
* A transfer offered before a slave reset and still waiting at the third ``fabric_clk`` edge
  after ``fabric_rst_n`` falls shows the first cycle of its ERROR response in the cycle after
  that edge.
* A transfer still in its wait states when ``core_rst_n`` falls must end in ERROR, unless the
  core answered it before its own reset acted. The pin itself cannot be the boundary,
  because an answer that is already crossing into the fabric domain cannot be recalled. We
  therefore take the core's reset as acting by the third ``core_clk`` edge after the pin,
  the bound that the streams must meet, and allow its last answer to reach the port within
  the longest undisturbed register access seen so far in the run. An OKAY after that fails.
* ``STATUS`` never shows queue entries with ``INSERT_BUSY`` at 0.
* A watchdog ends a run that stops making progress.

Runs
----

Each run prints ``BENCH PASS`` or ``BENCH FAIL`` with the reason. Runs are selected with
``+test=NAME`` and seeded with ``+seed=N``, and they are deterministic. The review findings
are numbered as in the design review.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Plusargs
     - What the run checks
     - Findings
   * - ``+test=workload +seed=1``
     - The workload scene of the reference model is preloaded (only its 3,134 stored points,
       in firing order), with the origin at (200,000, 300,000, 100,000). Then its 2,200 queries
       are run with ``query_valid`` always high and ``result_ready`` high 94% of the time,
       while an insert from the query sweep is offered every 32 cycles. Every result and the
       counters are checked. It prints the four figures below.
     - 1, 2, 12
   * - ``+test=latency +seed=1``
     - Queries in a leaf of eight points whose search needs no other leaf, each sent alone to
       an idle map with ``result_ready`` high. Each must deliver its last beat within the 44
       cycles of the interface document, and the run prints ``query_latency_cycles``, the worst
       count of cycles from the query's handshake to its last beat's handshake. Then a full
       leaf whose fifth-nearest point is 400 mm from the query, while the three face
       neighbours in its level-7 node hold eight points each, 600 mm away and so pruned, and
       one point sits in another octant of the root, beyond the radius.
       Twice ``WALKERS`` such queries are sent one at a time to an idle map, and each is held
       to the same bound, because its exact pruned search needs no other leaf (the bench's own search confirms one leaf).
       A burst of twice ``WALKERS`` queries, enough for both contexts of every walker, follows.
       Last come plane probes, a single point straight across a leaf face or the window's
       mid-plane along each axis, at distances of 4 to 1,000 mm, queried with the radius
       equal to that distance, ``WALKERS`` times alone and then twice ``WALKERS`` at once. Each
       must return the point at ``d2 = R*R``, so an octant's distance that comes out even
       slightly too large shows as a missing neighbour. The run ends with level planes. For
       each node level from the root to level 7, a query sits 0 or 1 mm from the mid-plane of
       a node at that level, its own leaf holds one point 999 mm away, and five points lie 2
       to 6 mm away across the plane. The search must come back to that node after its first
       descent to find them. Each query is sent ``WALKERS`` times alone and then twice
       ``WALKERS`` at once, so every context of every walker backtracks at every level.
       Last, two queries to a walker. ``WALKERS`` busy queries, each scanning four full leaves
       of bank 0, are followed by ``WALKERS`` more, which take the walkers' second contexts.
       Three of these need only their own one-point leaves, one in each other bank, and each
       must end at most 12 cycles later than it did alone. That is stricter than the
       interface document's bound, which adds cycles for results and node reads of other
       queries ahead of it. A
       query alone before each round moves the walker choice on by one, so in ``4 * WALKERS``
       rounds every walker holds a lone query beside a busy one, at four delays between the
       two groups.
     - 3
   * - ``+test=backpressure +seed=3``
     - Queries and inserts flow while ``result_ready`` is random at 50%, then in one-cycle
       pulses, then in stalls of 40 to 200 cycles, then random at 10%, and the last results
       drain in pulses. No beat is lost or repeated. The run also fails unless every accepted
       query was answered and at least eight results ended under each of the four patterns.
       The stalls offer the fewest, about twenty, so the floor shows that each pattern
       carried whole results without tying the run to the design's speed.
     - 5
   * - ``+test=capacity +seed=4``
     - The ninth point of a leaf (``DROP_FULL``). One point in each of 128 level-7 nodes, so
       the leaf blocks run out and the next new node is dropped while a new leaf in an existing
       node is stored. Scattered points until the node blocks run out. An insert queue kept
       full, where ``insert_ready`` must not fall before 64 inserts are waiting and nothing is
       lost. Then groups of back-to-back inserts into an empty root octant, with paths that
       part at every level, duplicates, and queries among them. Then 48 queries inside one
       level-7 node whose eight leaves are full. Last, after a core reset, two pairs of inserts
       are taken in consecutive cycles, each a stored insert followed by one with ``op`` 1. With
       the queue empty, 60 inserts offered back to back must then be taken in 60 cycles, and
       again after a map clear. The same is repeated with the second insert of each pair
       outside the window. ``+test=insert_rate`` runs this part alone.
     - 2, 7
   * - ``+test=faces +seed=5``
     - Inserts and queries 1 mm inside and outside each face of the window with a non-zero
       origin, and reserved ``op`` values. Queries at ``-R`` and ``-R - 1`` outside the window
       and at the same distances past the upper face, at radii 65,535 and 1,000. Neighbours at
       exactly ``R*R`` and ``R*R + 1``, partial and empty results, radii 5 and 0, and the upper
       bits of ``RADIUS``. Points beyond 65.5 m, with ``d2`` near and above 2^32.
     - 9, 11, 17
   * - ``+test=origin +seed=6``
     - A map clear with a new origin while queries and inserts flow. ``CLEARING`` is read, an
       origin write during the clear waits for the next clear, and a second ``CLEAR`` during
       the clear gets ERROR with no effect. No old point is returned afterwards. Then a full
       leaf, a clear and one new point in the reused leaf block.
     - 6, 13, 16
   * - ``+test=registers +seed=7``
     - Reset values of every register. Writes to read-only registers, ``CONTROL`` reading 0,
       and the writable bits of ``RADIUS`` and ``ORIGIN_*``. Unmapped and unaligned addresses
       and every other ``hsize``. Back-to-back transfers with ERRORs among them, IDLE and BUSY
       transfers, and unselected transfers. Every counter, and ``COUNTERS_CLEAR`` keeping
       ``POINTS``.
     - 5, 16
   * - ``+test=resets +seed=8 +verilator+rand+reset+2``
     - The run starts from random flop and memory contents with both resets at the minimum
       40 ns. Each reset alone and both together in mid-traffic, at the minimum length and
       longer. Accesses during the core reset. An AHB transfer and a stream offer in the first
       cycle after each reset. Before each slave reset alone, ``result_ready`` takes one beat at
       a time until the last beat of a result is offered, and then stays low. It rises 12 ns into
       the reset, after the slave's synchronizer has acted, and that result must end before the
       reset does, while queries and inserts are still offered. This holds on every seed, since
       the result is due as soon as ``result_ready`` is high. It shows the result stream
       moving during a slave reset, but not the walkers, because the interface document gives
       no latency under traffic. Results of queries accepted around the reset are checked
       after it like any others. Then a core reset and a slave reset are started in each
       ``core_clk`` cycle of a register transfer (24 steps each, read and write alternating). A
       write in flight lands once or not at all after a slave reset, nothing written survives a
       core reset, and a read across a core reset returns the value from before it or ERROR.
       The core sweep must include an access refused while it waited and one answered before
       the reset, so that it spans the transfer. No reset pin moves on a ``fabric_clk`` edge.
     - 5, 8, 14, 15
   * - ``+test=reset_edges +seed=13``
     - One read or write of ``RADIUS`` per reset of the minimum length, with its address phase
       at a chosen ``fabric_clk`` edge and the pins moving 0.2 ns after an edge. For the slave
       reset the edges are the first five after the fall, the last two low edges, the first
       five after the rise and two before the fall. For the core reset alone and for both pins
       together they are the first five after the fall, the last two low edges, the first
       eight after the rise and one before the fall. Each answer is held to the windows above,
       and an access from 4 ``core_clk`` and 4 ``fabric_clk`` cycles after ``core_rst_n`` rises
       must be handled normally. ``RADIUS`` is read after each reset. A refused write must
       have left it unchanged and an answered one must have landed, while a write still
       waiting at the fall may have done either. After a core reset the reset value is
       expected. A write and a read offered back to back inside a slave reset must both be
       refused before it ends. ``+test=slave_edges`` and ``+test=core_edges`` run the two
       halves alone.
     - 5, 15
   * - ``+test=murphi +seed=9``
     - The counterexamples of the insert protocol model checking, as sequences at the
       ports: an append followed back to back by an insert into the neighbouring leaf, three
       root octants filled one after another and back to back (``FREE_BLOCKS`` after each),
       and an append into a leaf whose bank is scanning for a query offered 0 to 40 cycles
       after the append's handshake, one core reset per offset.
     - 7
   * - ``+test=mixed +seed=11`` and ``+test=mixed +seed=12``
     - Six rounds of random origin, traffic box, radius, ready pattern and traffic rates, with
       map clears under traffic and counter clears.
     - 6, 7

Figures
-------

``walker_cycles_per_query`` is measured over the middle 80% of the workload's results. It is
the number of cycles between the 10% and the 90% result, times ``WALKERS``, divided by the
results delivered between them. ``insert_interval_cycles`` is the mean interval between the
handshakes of the inserts offered during the queries. Any insert that had to wait for
``insert_ready`` moves every later offer, and the run prints how many waited.

``leaves_per_query`` and ``points_per_query`` come from the bench's own exact pruned search,
run on the map that holds every insert accepted up to the query's handshake. At each node the
existing children are visited nearest first by the squared distance of their cube to the
query (integer points of the cube, octant order among equal distances). A child is pruned
when that distance is not below the bound, which is ``R*R + 1`` until five neighbours are held
and then the fifth one's ``d2``. A leaf counts when it is visited, and every valid point in it
counts as scored. On the workload scene these figures match the reference model's measurement,
3.51 leaves and 27.3 points per query.

Surviving mutants
-----------------

The sign-off command's mutant check draws 30 mutants from the whole RTL and 20 from its
control logic. Before the shared-walker part of the latency run, three survived in each
draw. One of them shows at the ports. In walker 3 the turn between the two contexts was
stuck, so context 0 always took the crossbar port, and a query in context 1 waited while a
query in context 0 waited for a busy bank. The latency run now fails on it: a lone query in
context 1 took 53 cycles against 33 alone. No interface bound covered this before, so the
bound of two queries in one walker was added to the interface document, and the RTL meets it
at 9 cycles against 12.

The other five cannot show at the ports, for the reasons below. Each argument rests on the RTL
read against the interface document and the specification. None of these arguments is
proved by a tool, and the sign-off command's own equivalence proof did not decide any of them
in its time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``oce_distance``, line 156: ``source_empty`` stuck at 0 in the issue term (bank 0)
     - The term matters only for a leaf word with no valid slot, which would then never give
       its end beat. No such word is scanned. A walker scans a leaf only when the leaf's bit is
       set in the mask of its level-7 node, and the insert unit writes a new leaf, as a fresh
       word with slot 0 valid, before it writes that node. Appends only add valid slots, and a
       walker request to a locked word waits. Words with no valid slot (free-list links and
       stale words in a reused leaf block) have no bit in any mask. Only a map clear removes
       points, and it empties the root first. The design review gives the same reason (Shared
       leaf scan review, row 24). Not proved on the RTL.
   * - ``oce_sram_queue``, line 12: the queue macro's write clock inverted
     - Each write lands at the falling edge before the rising edge at which it would land,
       with the same enable, address and data, because every input of the macro changes only
       after a rising edge. Only a read of the same word at that rising edge could tell. The
       queue reads only while it holds an entry and writes only while it is not full, so a
       read and a write at one edge never share an address, and a word is read one edge after
       its write at the earliest. The internal reset is released at a rising edge. The
       half-cycle write path is a timing matter, which static timing judges, not the bench.
   * - ``oce_xbar``, line 276: a walker's beat round robin never moves
     - When two banks offer score beats to one walker in one cycle, the lower bank always
       wins. That happens only for the two contexts of one walker, because a context has one
       scan at a time. The beats of each context stay in order and go into its own list, so
       every result is the same for the same map. The losing bank waits for at most the other
       scan's remaining beats (eight at most), after which the winning context checks its stack and
       steps for several cycles before it can scan again. This is a change of timing under
       contention, which no interface bound covers.
   * - ``oce_walker``, line 763 (walker 2, level 7) and line 758 (walker 1, level 5): a stack
       level not cleared when a shallower level steps
     - A stale entry at level ``L`` is dead when the search leaves it. The search moves above
       ``L`` only after the stack check finds no live level at ``L`` or deeper, where live
       means valid with a nearest sibling below the bound. The entry is not written again
       until a step at ``L``, which replaces it, and the bound never rises during a query, so
       a dead entry stays dead. Every later check therefore skips it, as if it had been
       cleared. A new query clears the whole stack when it is dispatched, and that clear is
       not affected.

What the bench leaves out
-------------------------

The bench builds the top with its default of four walkers. Only the workload run is also built at
five walkers, by ``make rate-w5`` from a copy of the top with that default. It passes its own
checks there and gives 71.2 walker-cycles per query, against 62.5 at four, so the rate goal is
missed at both counts (Argentino-OCE plan, Context count). No other run uses another value of
``WALKERS``. In a trial copy with six walkers the latency run failed, since a query that shared
its walker took 46 cycles against 33 alone, over the run's 12-cycle check, and the workload gave
82.3 walker-cycles per query (Sustained query rate: three attempts, Other findings). The other
runs at five walkers, and every run at other values of the parameter, are therefore untested.

Checks of the layout
--------------------

The sign-off command judges the layout, its timing and its decks. A few limits of the
specification lie outside what it measures, and the project checks those with scripts of its
own in ``checks/``. Each prints its figure as a ``name value`` line and exits non-zero over its
limit or when it cannot run, and each has a self-test that feeds it an input made bad on purpose
and requires it to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Make target
     - Limit
     - Bad input of the self-test
   * - SLVT share of the logic cells (taps, fill, decap and macros left out)
     - ``check-slvt-share``
     - 35%
     - Every second LVT and RVT cell swapped to its SLVT twin (56.2%)
   * - Utilization at the floorplan, cells and macros over the core
     - ``check-utilization``
     - 52%
     - The lowest tenth of the core's rows removed (57.7%)
   * - Four-state reset simulation of the netlist in Icarus: after both resets have acted,
       ``query_ready``, ``insert_ready``, ``result_valid``, ``ahb_hreadyout`` and ``ahb_hresp``
       are 0 or 1 at every edge of their clock for 600 core cycles, through an ID read, an
       insert and a query
     - ``check-reset-x``
     - no unknown value
     - The register of ``query_ready`` without its reset
   * - Four-state reset simulation of the AHB-Lite slave's RTL in Icarus, ``oce_ahb`` behind the
       fabric reset synchronizer as the top wires it, with the stimulus of the netlist check and
       the bus idle: ``ahb_hreadyout`` and ``ahb_hresp`` are 0 or 1 at every ``fabric_clk`` edge
       from the fifth after both reset pins fall to the fortieth after they rise
     - ``check-ahb-reset-x``
     - no unknown value
     - A slave whose pending state is not masked by ``ahb_hready``, so that its power-up value
       reaches ``ahb_hresp`` until the synchronous reset acts
   * - Manufacturability rules on the routed database (``flow/rules.tcl``)
     - ``rules-report``
     - 0, 0 and 0
     - An M7 supply strap on a reserved track; two padded cells abutting
   * - Scan shift: a pseudo-random pattern through all eight chains in Verilator, each
       returning at ``scan_out[i]`` after exactly its length, inverted when the length is odd
     - ``scan-shift``
     - every chain
     - The scan inputs of two chains' middle flops crossed
   * - Core clock insertion delay and skew over every register and SRAM clock pin, one corner a
       session, from the extracted routed database
     - ``clock-tree``
     - 350 ps and 80 ps
     - The leaf buffer with the most flops swapped to a slow delay cell

The self-tests run with ``make checks-selftest``, ``make scan-shift-selftest`` and
``make clock-tree-selftest``. The reset simulation uses the kit's Verilog models, which exist
for the RVT cells only, under the LVT and SLVT names too; it starts from all-unknown state
once, not from random states. The scan shift simulation has no delays, so it shows the chains'
order, length and inversion but not the hold margin that the lockup latch exists for; the
shift mode's timing in the sign-off command covers that.
