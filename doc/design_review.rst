Design review
=============

The block plan was reviewed twice before design work, by reading the requirements and the
plan and working concrete cases through them. Nothing was run in either review. The table
keeps each fault that held, the fix that went into the specification, and the test or run
that covers it. Bench runs are named by their plusargs (see the verification plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A query at (900, 500, 500) mm in a leaf of eight points has its fifth neighbour
       400 to 460 mm away, so the sibling leaf must be scanned too. With one context a
       typical query costs about 70 walker-cycles against 48.
     - serious
     - Two query contexts per walker sharing the step logic, siblings nearest first, empty
       slots skipped. The reference model measures leaves and points per query.
     - ``test=workload`` (``walker_cycles_per_query``, ``leaves_per_query``,
       ``points_per_query``); the model's measurement
   * - 2
     - Block ``b`` wholly in bank ``b mod 4``: six queries on one level-7 node queue twelve
       scans on one distance unit while three idle.
     - serious
     - Octant ``o`` of block ``b`` in bank ``o[1:0]`` at address ``{b, o[2]}``; node words
       win the bank's return path.
     - ``test=workload``; the clustered-query case in ``test=capacity``
   * - 3
     - Channel registers on the request and return give five edges per node step and a
       58-cycle latency.
     - serious
     - Request flop straight through the crossbar into the macro address, read data
       through the return mux straight into the walker (three edges).
     - ``test=latency`` (``query_latency_cycles``); placed timing of both step paths
   * - 4
     - Mid-plane distance, squares, sibling sums, prune and minimum in one cycle is about
       1,165 ps in LVT at SS.
     - serious
     - Squares and sibling sums in the first two cycles of the step; the third holds mask,
       compare, minimum and next address.
     - Placed timing at SS, walker paths in the run record
   * - 5
     - With ``result_ready`` only into a flop a beat is sent twice on a one-cycle ready,
       and HREADYOUT cannot answer an access during core reset.
     - serious
     - Outputs from flops, ``result_ready`` as the output register's load enable, AHB
       address phase into the next state of HREADYOUT and HRESP.
     - ``test=backpressure``; the AHB-in-reset cases of ``test=resets``; port budgets in
       timing
   * - 6
     - A new origin written under traffic moves stored points, mixes origins in flight, and
       is half applied when written in two words.
     - serious
     - Shadow origin registers applied by a map clear that drains and empties the map.
     - ``test=origin``
   * - 7
     - A second insert starting while the first still writes a new root child builds a
       second path and loses the first point; a read waiting behind a lock deadlocks.
     - serious
     - One insert at a time; the next descent starts after the last write lands; the root
       register changes when its write lands.
     - Murphi models (see Insert protocol model checking); back-to-back inserts in one
       empty octant in ``test=capacity``
   * - 8
     - Registers gated by a write strobe get no edge during a synchronous reset and stay
       unknown.
     - serious
     - The clock gate ORs the synchronized reset into its enable; the minimum reset length
       covers synchronizer, gate and pipeline.
     - Four-state reset simulation; ``test=resets``
   * - 9
     - Five points about 70 m away saturate at the empty list's distance and are pruned.
     - serious
     - Search radius register of at most 65,535 mm; only points within it are returned;
       list entries have valid bits and results say how many.
     - ``test=faces``
   * - 10
     - About 7,500 hold buffers at the macro inputs are not in the channel widths or the
       instance count.
     - serious
     - Leaf channels about 22 um, node channel about 50 um; hold buffers, tree and taps in
       the instance estimate; ``WALKERS`` chosen from the first synthesis.
     - First placement's channel density and cell count (runs)
   * - 11
     - A 19-bit signed offset wraps x = 262,144 to -262,144 and returns points 262 m away.
     - minor
     - 21-bit signed differences, inserts kept within 0 to 262,143, outside queries
       answered at once.
     - ``test=faces``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Six walkers finishing a query every 8 cycles need 27 score beats and 7 node words,
       34 beats against the 32 that four return paths carry.
     - serious
     - Each leaf request carries the context's bound, and the distance unit returns only
       scores below it, with an end marker on the last beat.
     - ``test=workload``; the model's return-path load figure
   * - 13
     - After a map clear, the first append to a reused leaf block reads an old word with
       valid mask FF and revives seven old points.
     - serious
     - An append to slot 0 writes a new word with only slot 0 valid and reads nothing.
     - ``test=origin`` (fill, clear, refill one leaf block)
   * - 14
     - A minimum-length core reset ends while the fabric side still holds a request that it
       answered with ERROR, and the core executes it.
     - serious
     - Each reset's minimum length (32 ``core_clk`` and 16 ``fabric_clk`` cycles, 40 ns at the
       rated clocks) covers the crossing's round trip in both directions.
     - ``test=resets`` (reset swept over a register transfer)
   * - 15
     - An AHB write in the first cycle after ``fabric_rst_n`` rises, while the slave is still
       held by its synchronizer, completes with OKAY and is lost.
     - serious
     - The slave holds each access two wait states until the synchronized reset levels show
       the pins as they were at its address phase, and answers one that falls in a reset
       window with ERROR, during the reset as well.
     - ``test=reset_edges`` (accesses at the first edges after each reset falls and rises)
   * - 16
     - Origin writes during a clear give a mixed origin, and a second clear command is
       undefined.
     - serious
     - The clear command copies all three origin registers at once; another clear during a
       clear gets ERROR.
     - ``test=origin``
   * - 17
     - A query with no neighbours has no result beat, so its tag never appears.
     - serious
     - A result has one beat per neighbour and at least one, ``last`` on the final beat.
     - ``test=faces`` (outside and empty-map queries)

Shared leaf scan review
-----------------------

The shared leaf scan was reviewed before its RTL by reading the requirements, the interface
document, the plan and the proposed change (Shared leaf scan proposal), and by working its
cases through cycle by cycle. Nothing was run. The change was not implemented because of
these faults, so the fixes below are not in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - The workload at four walkers. With the shared scan a context spends about 102 cycles
       on a query, about 51 walker-cycles against 48, and with every scan granted at once it
       would still spend about 96, which is 48 with no margin. The proposed change (Shared
       leaf scan proposal) calls for a walker change that it does not specify, and the trial
       behind the estimate did not count the founder's first cycle as busy.
     - serious
     - Specify the walker change before the RTL and trial it together with the shared scan
       and the specified free rule, to a figure below 48 with margin. A result buffer that
       frees a context once its list is copied takes back at most the 6 streaming cycles
       (96 cycles, 48.0), so it is not enough alone. A third context per walker gives about
       34 walker-cycles at 102 cycles a context, at the area cost of row 19.
     - ``test=workload`` (``walker_cycles_per_query`` at most 48 with seeds 1 to 3)
   * - 19
     - The outline is frozen at 317.52 x 211.68 um, where 19,525 um2 of cells and the macros
       fill 52.0% of the core (Physical plan, Outline and utilization). The change adds
       20,000 to 28,000 cells, which at the block's mean of 0.136 um2 a cell is 2,730 to
       3,820 um2 and puts the floorplan at 56.2% to 57.8%. Holding 52% would need a die of
       about 72,500 to 74,600 um2 against the 67,213 um2 of the outline. About 650 more long
       nets cross the crowded band between the macro row and the walkers with no routing
       budget.
     - serious
     - Give the change an area budget inside the frozen outline before the RTL. The cells
       come out of the walker in the same change, or the second lane goes only on banks 0
       and 2, which score 60% of the points, if a trial shows that this holds the rate. The
       first placement of the new netlist reports the band's density and congestion before
       the RTL is frozen.
     - ``check-utilization`` on the first floorplan of the new netlist, the die-area goal and
       the first placement's congestion (runs)
   * - 20
     - Context 0 of a walker asks bank 1 for a leaf while bank 1 runs a full-leaf scan with a
       join (16 cycles) and then grants three other walkers' new scans first, 64 cycles in all
       at four walkers. Context 1 has a node read for an idle bank ready. The walker has one
       request port, and the proposed change (Shared leaf scan proposal) orders only a tie at
       the stack check, so it does not say whether context 1 gets the port during the wait or
       who wins the port or the step cycle when both contexts are ready. A refused request
       that keeps the port stalls context 1 for all 64 cycles, and the turn between the
       contexts has no stated bound.
     - serious
     - State the turn. A request refused in one cycle gives the port to the other context's
       request in the next, and when both contexts have a new request, stack check or step
       cycle ready in the same cycle, the one served last waits. A ready context then waits
       at most one cycle for its walker.
     - ``test=shared_scan`` (to be written): a query in one context while the walker's other
       context waits at a bank kept busy by the other walkers, held to 45 cycles
   * - 21
     - A join reads the word register and not the macro. The insert protocol models have no
       distance unit and no second context (Insert protocol model checking, What the models
       leave out), and their ownership property looks at macro grants, so a join that scored
       the register during an append would pass both. The register's safety is argued on
       paper only, and for the open window, although a joining lane reads the register for up
       to ``n`` cycles after the scan closes.
     - serious
     - Extend the pipeline model before the RTL with one bank's word register, scan address,
       open flag and two lanes with counts, the founder's first cycle, joins, an append's read
       and write, a leaf-list link read and a core reset. It checks that every point a lane
       scores is the macro's word at the scan address in the lane's grant cycle, that each lane
       scores each valid slot once, and that an append is granted within eight cycles of its
       request. The proposed change (Shared leaf scan proposal) states the rule as no write to
       the scan address while any lane is active.
     - ``make model``; each counterexample as a port sequence in ``test=shared_scan``
   * - 22
     - A new level-7 node pops a leaf block, and the pop reads the next link from word 0 of a
       block in leaf bank 0 (Argentino-OCE plan, Free lists) while bank 0 scans a full leaf
       with a join. The proposed change (Shared leaf scan proposal) names the founder's read
       and an append's read-back as the loads of the word register, and slot-0 and link
       writes as unable to meet an open scan, but leaves this link read out. If it loads the
       register as the read-back does, the joining lane counts its eight points through the
       link word and returns points at the leaf's corner that were never inserted.
     - minor
     - State that only a founder's first cycle and an append's read-back load the word
       register, and that a link read or a slot-0 write needs no free unit and is granted
       whenever the leaf macro is not busy.
     - ``test=shared_scan``: new level-7 nodes inserted while a sweep of queries shares a full
       leaf of bank 0, every result checked
   * - 23
     - The signals of the proposed change (Shared leaf scan proposal) give the bank's scan
       port as ``leaf_scan`` and ``leaf_join`` alone. The address, offset, bound, walker and
       context that a lane loads at the grant are missing, and so is which unit picks the
       lane, so the crossbar and the banks, which are written and tested separately, can
       disagree.
     - minor
     - List the scan port from the crossbar to each bank with address (8), offset (63), bound
       (32), walker (3) and context (1), valid with ``leaf_scan`` or ``leaf_join``, and state
       that the bank puts a new scan in lane 0 and a join in its lowest free lane.
     - ``test=shared_scan``, with every walker and context in both lanes of every bank
   * - 24
     - A lane given a leaf with no valid slot returns one beat with the end marker alone, but
       with a count of 0 no point is scored at count 1, so the cycle of that beat, the lane's
       release and the close of the scan (at a founder's last point that never comes) are not
       given. No empty leaf reaches a scan, because a leaf is written before the level-7 node
       that points to it and only a clear, which empties the root, removes points. The bench
       cannot reach the case, and a mutant on it survives.
     - minor
     - State that every scanned leaf holds at least one point, with that reason, and drop the
       empty-leaf case from the distance unit.
     - The extended pipeline model of row 21 (no scan finds an empty leaf); no port sequence
       reaches it
