Argentino-OCE interface
=======================

Argentino-OCE keeps an octree map of lidar points and answers five-nearest-neighbour
queries against it while new points are inserted. This document gives everything that
is seen at the ports and registers of the block ``oce``. A testbench can be written from
it alone. The internal organisation is in the specification (Argentino-OCE plan).

Coordinates
-----------

Every coordinate at a port is an unsigned 20-bit map-frame value in millimetres. The map
covers a sliding window, a cube of 262,144 mm (2^18) on each axis whose lowest corner is
the active origin ``(OX, OY, OZ)``. The window offset of a map-frame point ``p`` is
``p - O`` on each axis, computed exactly as a signed number (21 bits are enough).

The window is cut into leaves of 1,024 mm on each axis. Bits 17 to 10 of a window offset
select the leaf, and bits 9 to 0 are the position inside it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 400 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - AHB-Lite slave reset, active low
   * - ``query_valid``, ``query_ready``
     - in, out
     - 1, 1
     - core
     - Query stream handshake
   * - ``query_data``
     - in
     - 72
     - core
     - Query, see below
   * - ``insert_valid``, ``insert_ready``
     - in, out
     - 1, 1
     - core
     - Insert stream handshake
   * - ``insert_data``
     - in
     - 64
     - core
     - Insert, see below
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - core
     - Result stream handshake
   * - ``result_data``
     - out
     - 128
     - core
     - Result beat, see below
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - core
     - Scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - core
     - Scan chain ends

The three streams use valid/ready: a transfer happens on a rising edge of ``core_clk`` at
which both are high. Once ``query_valid``, ``insert_valid`` or ``result_valid`` is high,
its data stays constant and valid stays high until the transfer. The block never waits for
``result_ready`` before raising ``result_valid``. ``result_ready`` may rise and fall in any
cycle.

In functional use ``scan_en`` and ``test_mode`` are held at 0, ``scan_in`` is ignored and
``scan_out`` carries no meaning.

Query
~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 71:60
     - ``tag``, returned with the result
   * - 59:40
     - ``z``
   * - 39:20
     - ``y``
   * - 19:0
     - ``x``

A query asks for the five stored points nearest to ``(x, y, z)`` within the search radius
``R`` (register ``RADIUS``). Distances are Euclidean, compared as exact squared distances
``d2 = dx*dx + dy*dy + dz*dz`` in mm². A point is a neighbour when ``d2 <= R*R``.

A query whose window offset lies below ``-R`` or above ``262143 + R`` on any axis is
*outside*. It is answered with no neighbours and status ``OUTSIDE``, and it is counted in
``OUTSIDE_COUNT``. Every other query is searched, including one that lies just outside the
window.

The block does not check tags, so queries in flight may share one, and their results then
cannot be told apart.

Insert
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``op``: 0 inserts the point; 1 to 15 are reserved
   * - 59:40
     - ``z``
   * - 39:20
     - ``y``
   * - 19:0
     - ``x``

Every accepted insert that a map clear or a core reset does not discard has exactly one
outcome:

.. list-table::
   :header-rows: 1

   * - Case, checked in this order
     - Outcome
     - Counter
   * - ``op`` is not 0
     - dropped
     - ``DROP_OP``
   * - a window offset outside 0 to 262,143 on any axis
     - dropped
     - ``DROP_WINDOW``
   * - the point's leaf already holds eight points
     - dropped
     - ``DROP_FULL``
   * - the insert needs more free blocks than the map has (see Capacity)
     - dropped
     - ``DROP_SPACE``
   * - otherwise
     - stored
     - ``POINTS``

Drops for ``op`` and for the window are counted when the insert is accepted. The other
outcomes take effect in the order in which the inserts were accepted. The same point
inserted twice is stored twice, and both copies can be returned.

Capacity
~~~~~~~~

The map is an octree of eight levels of nodes above the leaves. The root (level 0) covers
the window, a node at level ``L`` covers a cube of ``2^(18-L)`` mm, and a level-7 node
covers eight leaves. A node's children are allocated together as one block of eight. The
map has 127 node blocks and 128 leaf blocks, and each leaf holds at most eight points.

An insert into a leaf that does not exist yet needs one node block for every node on its
path, from the deepest existing node down to level 6, that has no children yet (the root
when the map is empty, and each new node at levels 1 to 6), and one leaf block for the new
level-7 node. For example, the first insert after a reset takes seven node blocks and one
leaf block. A second point in another leaf of the same level-7 node takes none. A point
whose path leaves the existing tree at level 3 (a new level-4 node) takes three node
blocks (for the new nodes at levels 4, 5 and 6) and one leaf block. When the free blocks
are fewer than needed, the insert is dropped and nothing is allocated. Register
``FREE_BLOCKS`` shows both counts.

Result
~~~~~~

Every searched or outside query produces exactly one result of one to five beats. A
result with ``n`` neighbours has ``n`` beats, nearest first. A result with no neighbours
has one beat with ``valid`` at 0. ``last`` is set on the final beat of every result, and
the beats of one result are contiguous on the stream. Results of different queries may
leave in any order, and ``tag`` identifies them.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:116
     - ``tag``
     - The query's tag
   * - 115:112
     - ``status``
     - 0 ``FULL`` (five neighbours), 1 ``PARTIAL`` (one to four), 2 ``EMPTY`` (none within
       the radius), 3 ``OUTSIDE``; 4 to 15 are not used
   * - 111:109
     - ``rank``
     - 0 for the nearest neighbour, up to 4
   * - 108
     - ``last``
     - Final beat of this result
   * - 107:105
     - ``count``
     - Number of neighbours in this result, 0 to 5, the same on every beat
   * - 104
     - ``valid``
     - The beat carries a neighbour
   * - 103:92
     - reserved
     - 0
   * - 91:60
     - ``d2``
     - Squared distance in mm², exact
   * - 59:40, 39:20, 19:0
     - ``z``, ``y``, ``x``
     - The neighbour in map-frame millimetres

``rank``, ``d2`` and the point are 0 on a beat with ``valid`` at 0. The ``d2`` of
successive beats never decreases. Where several stored points lie at the same squared
distance, their order is free, and where such a tie straddles the fifth place, which of them
are returned is free. The distances returned are the same in every case.

A query sees a map that contains every insert that had completed before the query was
accepted, and may or may not contain any insert that was accepted before the query's last
result beat. Inserts that complete during a query can be seen by it in part, since the
search visits different parts of the map at different times. A stored point is never seen
with a wrong position. A point that a result has returned is seen by every query accepted
after that result's last beat, until the next map clear or core reset.

Handshake rules
~~~~~~~~~~~~~~~

``query_ready`` and ``insert_ready`` are low while the core is in reset, while the map is
being initialised after a core reset, and while a map clear is running. ``query_ready`` is
also low while four accepted queries wait, in order, for a walker context or, when outside,
for the result stream. ``insert_ready`` is also low while three accepted inserts are held in
front of the insert queue (64 entries), which happens only when the queue is full or was full
in the cycle before. Neither is low at any other time. A result beat that is offered stays
offered until it is taken. A ``result_ready`` that is high for one cycle takes exactly one
beat.

Timing
~~~~~~

A query is accepted in the cycle of its handshake. With the map otherwise idle and
``result_ready`` held high, a query whose five nearest points lie in its own leaf and
whose search needs no other leaf delivers the last beat of its result at most 44 cycles
after it was accepted.

A walker holds up to two queries, so queries share walkers when more than ``WALKERS`` are in
flight. The two queries of a walker take turns at its requests to the banks, one cycle each,
so that neither is held up while the other waits for a bank that other walkers are scanning.
The bank of a leaf is ``x[10] + 2*y[10]`` of its window offset.

With ``result_ready`` held high and no inserts, a query whose search needs only its own leaf,
whose bank no other query in flight scans, and which finds a free walker context when it is
accepted, delivers its last beat at most 12 cycles later than it does alone, whatever the
other query of its walker waits for, plus:

- one cycle for each beat of another result that leaves ahead of it on the result stream;
- one cycle for each node word that another query reads from its leaf's bank while its scan
  returns, since node words go ahead of score beats on a bank's return path (Argentino-OCE
  plan, Banks and distance units);
- one cycle for each score beat that its walker takes for the other query while its scan
  returns, since a walker takes one score beat a cycle;
- two cycles for each node word that another walker reads from a bank in a cycle in which
  this query asks that bank for one;
- one cycle for each earlier query that still waits for a walker context when it is accepted.

The 12 cycles cover a turn at each of the ten steps that the two queries of a walker share
(the root step, seven node reads, the scan request and the stack check), one cycle of wait
for a walker, which offers a free context only in alternate cycles while its other context
is busy, and one cycle of margin.

The sustained rate with a lidar scene is at least one query per 48 walker-cycles (cycles
times ``WALKERS`` divided by queries completed) while one insert is offered every 32 cycles
and all of them are accepted without stalling the source.

Registers
---------

The registers are 32 bits wide and are reached through the AHB-Lite slave. Bits that are
not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4F43_4501
     - Block identifier and version
   * - 0x004
     - ``PARAMS``
     - RO
     - see bits
     - [3:0] ``WALKERS``; [7:4] query contexts per walker (2); [15:8] insert queue depth (64)
   * - 0x008
     - ``CONTROL``
     - WO
     - 0
     - [0] ``CLEAR``: 1 starts a map clear; [1] ``COUNTERS_CLEAR``: 1 clears the counters at
       0x030 to 0x04C except ``POINTS``. Reads return 0.
   * - 0x00C
     - ``STATUS``
     - RO
     - see bits
     - [0] ``CLEARING``: initialisation or map clear running; [1] ``INSERT_BUSY``: an
       accepted insert has not completed; [2] ``QUERY_BUSY``: an accepted query has not
       delivered its last beat; [14:8] entries in the insert queue
   * - 0x010
     - ``RADIUS``
     - RW
     - 0xFFFF
     - [15:0] search radius ``R`` in mm
   * - 0x014, 0x018, 0x01C
     - ``ORIGIN_X``, ``ORIGIN_Y``, ``ORIGIN_Z``
     - RW
     - 0
     - [19:0] next origin, applied by the next map clear
   * - 0x020, 0x024, 0x028
     - ``ACTIVE_X``, ``ACTIVE_Y``, ``ACTIVE_Z``
     - RO
     - 0
     - [19:0] active origin
   * - 0x02C
     - ``FREE_BLOCKS``
     - RO
     - 127, 128
     - [7:0] free node blocks; [15:8] free leaf blocks. Each count falls as its blocks are
       taken, so a read during an insert can show part of them.
   * - 0x030
     - ``QUERY_COUNT``
     - RO
     - 0
     - Queries accepted
   * - 0x034
     - ``RESULT_COUNT``
     - RO
     - 0
     - Results delivered (last beats taken)
   * - 0x038
     - ``POINTS``
     - RO
     - 0
     - Points stored; cleared by a map clear
   * - 0x03C
     - ``DROP_WINDOW``
     - RO
     - 0
     - Inserts dropped outside the window
   * - 0x040
     - ``DROP_FULL``
     - RO
     - 0
     - Inserts dropped into a full leaf
   * - 0x044
     - ``DROP_SPACE``
     - RO
     - 0
     - Inserts dropped for want of free blocks
   * - 0x048
     - ``DROP_OP``
     - RO
     - 0
     - Inserts dropped for a reserved ``op``
   * - 0x04C
     - ``OUTSIDE_COUNT``
     - RO
     - 0
     - Queries answered as outside

Counters are 32 bits and wrap. ``QUERY_COUNT`` counts a query in the cycle after it is
accepted and ``OUTSIDE_COUNT`` one cycle later, after the outside test, so a read of either
includes every query accepted before its address phase and may include later ones. A
register write takes effect before the write's OKAY response. The outside test reads
``RADIUS`` when the query is accepted and the search when it starts, so a query in flight
during a write of ``RADIUS`` may use either value for each.

``INSERT_BUSY`` at 0 means that every insert accepted before the read's address phase has
completed. A query accepted after such a read is answered from a map that holds all those
inserts.

AHB-Lite transfers
~~~~~~~~~~~~~~~~~~

The slave takes single or burst transfers alike, with ``ahb_hsize`` of 2 (32 bits) at
word-aligned addresses. Every register access crosses into the core clock domain, so the
data phase has wait states (``ahb_hreadyout`` low, ``ahb_hresp`` low) until the core has
answered. An OKAY response is one cycle with ``ahb_hreadyout`` high and ``ahb_hresp`` low,
and read data on ``ahb_hrdata`` in that cycle. An ERROR response is the usual two cycles:
``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. A transfer with an ERROR
response has no effect, except a write still waiting for the core when a reset cut it short,
which may or may not have taken effect.

The response is ERROR for:

- an offset above 0x04C, an unaligned address, or ``ahb_hsize`` other than 2;
- a write to a read-only register;
- a write of ``CLEAR`` while ``CLEARING`` is 1 (the whole write has no effect);
- a transfer whose address phase falls while the core is in reset: from the first
  ``fabric_clk`` edge after ``core_rst_n`` falls until at most 4 ``core_clk`` cycles plus 4
  ``fabric_clk`` cycles after it rises. Transfers after that are handled normally;
- a transfer still waiting for the core when the core's reset acts (by the third
  ``core_clk`` edge after ``core_rst_n`` falls), unless the core had answered it before then,
  in which case that answer stands;
- a transfer whose address phase falls while the slave itself is in reset: from the first
  ``fabric_clk`` edge after ``fabric_rst_n`` falls to the third edge after it rises. The
  fourth edge on is handled normally;
- a transfer whose data phase is still waiting at the third ``fabric_clk`` edge after
  ``fabric_rst_n`` falls. The first cycle of its ERROR response follows that edge.

The slave keeps a data phase only while ``ahb_hready`` is low, as the AHB-Lite
interconnect drives it from the slave's own ``ahb_hreadyout`` during that phase. A slave
state that shows a data phase while ``ahb_hready`` is high can only come from power-up,
and it is dropped at the next edge without a response.

The slave answers every transfer whose address phase it takes, during its reset as well:
one refused by either reset may have up to two wait states before its ERROR response. Apart from
those responses, ``ahb_hreadyout`` is high and ``ahb_hresp`` low while the slave is in reset.

IDLE and BUSY transfers get a zero-wait OKAY response.

Map clear and origin change
---------------------------

Software writes the next origin into ``ORIGIN_X``, ``ORIGIN_Y`` and ``ORIGIN_Z`` and then
sets ``CONTROL.CLEAR``. The write that sets ``CLEAR`` copies all three registers at once, so
later writes to them wait for the next clear. The clear then:

1. lowers ``query_ready`` and ``insert_ready`` and sets ``CLEARING``;
2. lets the insert in progress complete and discards the inserts still in the queue
   (they are counted nowhere);
3. lets every accepted query deliver its result, against the old map and origin;
4. empties the map (``POINTS`` becomes 0 and ``FREE_BLOCKS`` 127 and 128);
5. makes the copied origin active, clears ``CLEARING`` and raises the ready signals.

A map clear takes about 140 cycles plus the time to drain, which depends on
``result_ready``. The write that sets ``CLEAR`` is answered once the clear has started,
without waiting for the drain. Points stored before a clear are never returned after it.

Resets
------

Both resets are active low and may fall and rise at any time, with no timing relation to
either clock. Inside the block each pin passes through two-flop synchronizers and the logic
behind them acts synchronously, so what each reset does is given below in clock edges after
its pin changes; a pin that changes within a flop's setup or hold time of an edge counts at
that edge or the next. Each reset must be held low for at least 32 ``core_clk`` cycles and
16 ``fabric_clk`` cycles, with both clocks running (40 ns at the rated clocks). That covers
the synchronizers of both domains, the clock gates and the round trip of the register
crossing, so a register request or acknowledge from before the reset is gone when it ends.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What is seen
   * - ``core_rst_n`` alone
     - The whole core domain: the map, the queues, the walkers, the result stream, all
       registers and counters
     - ``query_ready``, ``insert_ready`` and ``result_valid`` fall within three cycles of
       the pin and stay low; a result beat in progress is lost. The map is initialised in
       about 140 cycles after the reset ends, then the ready signals rise. AHB transfers
       are answered as given in AHB-Lite transfers.
   * - ``fabric_rst_n`` alone
     - The AHB slave and its half of the crossing
     - The streams carry on. A register write in flight when the reset falls may or may
       not take effect. Transfers are answered as given above.
   * - both
     - everything
     - as for ``core_rst_n``, with the AHB rules above

The stream ports stay not ready until the map is initialised.

Test mode
---------

With ``test_mode`` at 1 the clock gates are held open and both internal resets follow the
reset pins directly. With ``scan_en`` at 1 the flops form eight scan chains from
``scan_in[i]`` to ``scan_out[i]``, clocked by ``core_clk``, with the fabric-domain flops at
the tail of chain 7 clocked by ``fabric_clk`` behind a lockup latch. In shift mode both
clocks are driven by the tester at 100 MHz from one source. The chains are inserted in the
layout, so in the RTL ``scan_out`` is 0.
