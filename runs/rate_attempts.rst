Sustained query rate: three attempts
====================================

The workload run measures 62.5 walker-cycles per query at four walkers (62.48, 62.37 and 62.19
with seeds 1 to 3) against the specification's one query per 48 walker-cycles. Per query a
context spends about 37.4 cycles in node steps, 27.4 waiting for a scan grant (19.3 of them
presented and refused), 46.3 in scans, 6.4 in stack checks and 5.7 streaming its result
(Shared leaf scan proposal, Where a context's time goes). Three changes aimed at different parts
of that time were tried in trial builds of the bench outside the flow. None reaches 48, and the
RTL stays as frozen. Each trial built the unchanged testbench with Verilator 5.046 from copied
RTL at the default of four walkers. Cell counts are from Yosys runs of each changed module alone
with the ASAP7 RVT libraries at the slow corner, not from the flow, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Aimed at
     - Walker-cycles per query (seeds 1, 2, 3)
     - Latency (cycles)
     - Added cells (four walkers)
   * - Present RTL
     -
     - 62.48, 62.37, 62.19
     - 44
     -
   * - 1, shared leaf scan (two score lanes per unit, joins)
     - the refused requests
     - about 51.9
     - 44
     - 20,000 to 28,000
   * - 2 (A), context leaves the scan at its grant, eight-entry beat queue
     - the time in scans
     - 55.82, 56.28, 56.05
     - 43
     - about 2,900
   * - 3 (B), a refused leaf is deferred for a free bank's leaf
     - the wait for a grant
     - 62.25, 62.88, 62.58
     - 44
     - about 2,500

Attempt 1
---------

The design and its review are in the Shared leaf scan proposal. Its trial reached about 51.9,
still above 48, and its cells do not fit the frozen outline, so it was not implemented.

Attempt 2 (A)
-------------

The distance unit already starts the next scan in the cycle that issues the last slot of the
current one, so a scan costs the unit ``n`` cycles. The ``n + 4`` is seen only by the context,
which waits for its end beat before its stack check. The unit itself loses cycles to its beat
queue, since a beat held one cycle behind a node word fills the four entries and stops the issue
(2,495 cycles on bank 0 in seed 1).

In this trial a context goes to its stack check in the cycle after its scan is granted and
carries on while its scores arrive, which is safe because the bound only falls and stage 3
prunes again with the bound of its own cycle. A flag per context holds its next scan and its
result stream until the end beat, the scan keeps its own copy of the leaf's path for its beats,
a pending leaf whose cube is no longer below the bound is dropped, and the beat queue has eight
entries. The trial diff is ``runs/rate/attempt_a.diff``.

All thirteen runs of the verification plan pass, and extra seeds 13 to 20 of the mixed, murphi
and capacity runs pass too. A context's time per query falls from 123.1 to 110.1 cycles, but its
next scan now waits for its own previous end beat (19.5 cycles per query), and the refusals
(19.5) are unchanged, because each unit still serves one context at a time. The deeper queue
alone gave 60.29, and two scans in flight per context 57.93. The queue's output select grows
from 4:1 to 8:1 in the crossbar band, and the walker's state logic takes the crossbar's beat
output directly. With that input registered the figure is 56.22 to 56.46 and the latency 44.
Neither path was taken through the flow.

Attempt 3 (B)
-------------

A separate scan port per walker, so that a waiting scan never takes the other context's turn,
gave 62.36, 62.58 and 62.17. The banks grant work whenever they can (a ready bank with a waiting
request granted nothing in only 0 to 6 cycles of a run), so the wait is the banks' occupancy and
not the turn-taking.

The trial in ``runs/rate/attempt_b.diff`` puts a refused leaf back on the stack when the list is
full and level 7 holds a leaf below the bound in another bank, so that the context scans the
nearest leaf of a free bank first. It cuts the wait by 2 to 4 cycles per query, but the farther
leaf leaves the bound looser, so more leaves are scanned (3.57 against 3.51 per query) and each
deferral costs a check, a prepare and a revisit. Deferring on every refusal gave 69.30. All
thirteen runs pass. Oldest-first grants were not tried, since with banks that never idle they
move wait between contexts without shortening it, and a third context per walker was not tried,
since the walker is written for two.

What limits the rate
--------------------

Each bank's distance unit serves one context at a time, and the queries of a sweep ask for the
same leaves within a few cycles. Only attempt 1 addresses that, and it does not fit the outline.
Attempts 1 and 2 aim at different parts of the time and were not tried together.

Other findings
--------------

At six walkers (a copy with ``WALKERS`` of 6, which the block never uses) the present RTL gives
82.3 walker-cycles per query and attempt 2 gives 75.3 to 75.9, and the latency run fails on both
(a query sharing its walker took 46 cycles against 33 alone on the present RTL, over the 12-cycle
allowance). The repository builds and tests only the four walkers of the frozen top, so the
parameter's other values are untested.

While checking attempt 2, the resets run's check that a result is delivered during a slave reset
was found to pass or fail by seed (seeds 3, 5, 7 and 10 of 1 to 13 fail on the present RTL), since
it needs a result to complete in a window of about 40 ns with few queries outstanding.

Not run: the flow, placed or routed timing, the Murphi models, coverage and mutants on any
attempt, attempts 1 and 2 together, and five, seven or eight walkers.
