Argentino-OCE plan
==================

Argentino-OCE keeps an octree map of lidar points in on-chip SRAM and answers
five-nearest-neighbour queries against it while new points are inserted. The SoC has two
of these engines, one per sensor group. The block is implemented flat as one level,
``oce``, on ASAP7 at 800 MHz. This document is the specification: what the block does,
how it is built, and the sizes and margins that the implementation must meet. What is
seen at the ports and registers is in the Argentino-OCE interface document, and the rules
there are not repeated here.

Data flow
---------

A query enters on the west edge, has the window origin subtracted, and waits in a small
dispatch queue for a free walker context. Each walker holds two query contexts that share
its step logic. A context descends from the root one node per three-cycle step, choosing
the octant by a mid-plane test on each axis. At a level-7 node it asks the bank that holds
the chosen leaf to scan it. The bank's distance unit scores the leaf's valid points, one
per cycle, and returns to the walker only the scores that beat the bound sent with the
request. The walker keeps a sorted list of the five nearest for the context, then
backtracks through its stack to sibling octants whose cube is closer than the fifth-nearest
distance so far, nearest first. When the stack is empty the context streams its list to
the result unit, which drives the east edge.

An insert enters on the west edge, has the origin subtracted, and is written into the
insert queue. The insert unit takes one insert at a time, descends like a walker,
allocates missing node and leaf blocks from the free lists, and writes the leaf before
the nodes that point to it.

Map organisation
----------------

The window is a cube of 2^18 mm. The root is level 0, a node at level ``L`` covers
``2^(18-L)`` mm, and the children of a level-7 node are leaves of 1,024 mm. The octant of a
child is ``o = {z, y, x}`` of the bit of the window offset that halves the parent's cube
(bit ``17-L`` at level ``L``), so bit 0 of ``o`` is the x half.

Node word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``occupancy``: child ``o`` exists
   * - 15:8
     - ``leaf``: child ``o`` is a leaf (set only in level-7 nodes)
   * - 22:16
     - ``child``: the block that holds the children
   * - 23
     - reserved, 0
   * - 55:24
     - ``count``: in a level-7 node, points in leaf ``o`` at bits ``24+4o+3 : 24+4o``; 0
       in other nodes
   * - 63:56
     - reserved, 0

Leaf word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 30s+29 : 30s, for s = 0 to 7
     - slot ``s``: ``{z, y, x}`` offsets of the point inside the leaf, 10 bits each, x lowest
   * - 247:240
     - ``valid``: slot ``s`` holds a point
   * - 255:248
     - reserved, 0

Slots fill in order, so a leaf with ``n`` points has slots 0 to ``n-1`` valid. An append to
slot 0 writes a new word with only slot 0 valid and does not read the old word, because
the old word can hold points from before a map clear. An append to slot ``s > 0`` is a
read-modify-write inside the bank, because the leaf macro has no write mask.

Blocks and banks
~~~~~~~~~~~~~~~~

A block is the eight children of one node. The word for octant ``o`` of block ``b`` lives in
bank ``o[1:0]`` at address ``{b[6:0], o[2]}``, so siblings are spread over the four banks
and sibling leaves are scored in parallel. Each bank has one node macro (256 x 64) and one
leaf macro (256 x 256), so there are 128 node blocks and 128 leaf blocks.

The root node word is held in a register in the insert unit and is also written to node
block 0, octant 0. Node block 0 is never allocated, so 127 node blocks are free after a
clear.

Free lists
~~~~~~~~~~

The free node blocks and the free leaf blocks each form a list threaded through word 0 of
each free block (bank 0). The link is in bits 7:0 of that word: bits 6:0 name the next
block and bit 7 marks the end of the list. The head of each list and the head's successor
are held in registers, with a count of free blocks. Initialisation, after a core reset and
in every map clear, writes the links ``b -> b+1`` (node blocks 1 to 127, leaf blocks 0 to
127), sets the heads to 1 and 0, clears the root and sets the counts to 127 and 128. It
takes 128 cycles, with node and leaf links written in parallel.

Allocation pops the head, moves the successor into the head, and reads the new
successor's link from its word 0. An insert first counts the blocks that it needs (see
Capacity in the interface document), compares with the free counts, and drops the insert
if they do not suffice, before anything is written.

Insert unit
-----------

The insert unit is the only writer of the map, and it holds one insert at a time. It reads
nodes during its descent without locks, since nothing else changes them. Once it knows the
outcome (append, allocate, or drop) it locks every existing word that it will write, writes
new blocks bottom-up (leaf, then level 7, then upward), and writes the existing word last.
A lock is released in the cycle its write is latched by the macro, and the root register is
updated in that same cycle. The next insert starts its descent only after the previous
insert's last write has been latched.

An append to an existing leaf locks the leaf word and its level-7 node, writes the leaf,
then writes the level-7 node with the leaf's count raised by one. A new path locks the
deepest existing node, writes the new leaf, each new node from level 7 upwards, and then the
existing node with its new occupancy bit. The lock table therefore holds at most two
entries.

The model checking of this protocol settled the remaining details, which are written as
rules in Insert protocol model checking (Rules for the insert unit). The RTL follows them.
In particular the next insert waits until the lock table is empty, a bank marks its leaf
macro busy in the cycle an append writes it, and a free-list pop waits until the new
successor's link has been read.

Walkers
-------

Each walker holds two query contexts and one shared step pipeline. A context carries the
query (three 20-bit signed window offsets and a 12-bit tag), a stack of eight entries
(node's child block, remaining-sibling mask, smallest squared distance to a remaining
sibling) and the five-nearest list (valid bit, squared distance and window offset of the
point for each entry).

A node step takes three cycles with three clock edges. The walker's request flop drives
the crossbar and lock check straight into the node macro's address pins, the macro's read
data passes through the return mux straight into the walker's return register, and in the
third cycle the walker applies the occupancy mask, the prune compare and the minimum select
and forms the next request. The per-axis squares and sibling sums for the requested node
are computed during the first two cycles, because they depend only on the query and that
node's cube.

An octant is pruned when its cube's squared distance to the query is not less than the
bound. The bound is ``R*R + 1`` while the list holds fewer than five entries and the fifth
entry's ``d2`` once it is full, and a score joins the list only when it is below the bound.
Siblings are visited nearest first. After a leaf scan, one cycle compares the bound with
the smallest remaining-sibling distance of every stack level, and the context finishes when
none is below it.

Timing of a query
~~~~~~~~~~~~~~~~~

The latency budget below is for a query whose five nearest points lie in its own leaf and
whose search needs no other leaf, with the map otherwise idle. Each row is a pipeline
stage of the RTL.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Running total
   * - Port register, origin subtraction and window test
     - 2
     - 2
   * - Dispatch to a free context
     - 1
     - 3
   * - Root decision from the register copy
     - 1
     - 4
   * - Seven node steps (levels 1 to 7), three cycles each
     - 21
     - 25
   * - Leaf request and SRAM read
     - 2
     - 27
   * - Eight points scored, one per cycle, and returned to the walker
     - 8 + 3
     - 38
   * - Pruning test against the stack minimum
     - 1
     - 39
   * - Result beats (five)
     - 5
     - 44

Context count
~~~~~~~~~~~~~

On the workload scene the reference model measures 3.51 leaves scanned, 27.3 points scored
and 8.75 node steps per query, with a median fifth-nearest distance of 423 mm (Reference
model, Measurement). One context then needs about 70 cycles per query, well over the 48
walker-cycles allowed, so each walker holds two contexts. A walker's shared step logic is
busy only about 13 of those 70 cycles, and the model's cycle-by-cycle run of one walker
gives about 35 walker-cycles per query with two contexts.

The four distance units bound the rate from below at 8.23 points per query on the busiest
bank, because a wall at constant x keeps its leaves in one bank pair. That floor is 8.23
times ``WALKERS`` walker-cycles per query, which is 33 at four walkers, 41 at five and 49 at
six. Six walkers would therefore miss the rate on this scene, and ``WALKERS`` is set at four
or five (see Size).

The bench's workload run misses the rate at both counts. It gives 62.5 walker-cycles per query
at four walkers (15.6 cycles per query) and 71.2 at five (14.2 cycles per query, ``make
rate-w5``). Each bank's distance unit scores one leaf scan, for one context, at a time, and the
queries of a sweep ask for the same leaves, so a fifth walker only adds two contexts that queue
for the same four units. Both runs sit well above the distance units' floor, so another limit
acts as well, and it has not been measured.

Banks and distance units
------------------------

A leaf scan request carries the query's offset from the leaf's lowest corner (three
signed values), the bound, and the requesting walker and context. The bank reads the leaf
word once and its distance unit scores each valid slot in order, one per cycle, skipping
empty slots. A per-axis difference above 65,535 in magnitude cannot be within the radius,
so the squares are 16 x 16 bits and the sum saturates at 2^32 - 1. A score is returned
only when it is below the bound, and the last beat of a scan carries an end marker. A scan
whose scores all fail returns one beat with the end marker alone.

Each bank's return path carries a node word or one score beat per cycle. A node word has
priority, so an uncontended step stays at three cycles, and score beats wait in a small
queue at the distance unit.

A change for the sustained rate, in which contexts that ask for the same leaf share one
scan, is proposed in the Shared leaf scan proposal. It is not implemented, and the distance
units work as described above.

Unit interfaces
---------------

The interfaces between units are given here because the units are written and tested
separately. All are in the core clock domain unless marked. ``W`` is ``WALKERS``.

Ingress to walkers and result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``walker_free``
     - W
     - walker to ingress
     - The walker can take a query in the next cycle
   * - ``dispatch_valid``
     - W
     - ingress to walker
     - One-hot: the walker takes ``dispatch_query`` in this cycle
   * - ``dispatch_query``
     - 72
     - ingress to walkers
     - ``{tag[11:0], z[19:0], y[19:0], x[19:0]}``, window offsets, signed
   * - ``outside_valid``, ``outside_ready``
     - 1, 1
     - ingress, result
     - An outside query's result is to be sent
   * - ``outside_tag``
     - 12
     - ingress to result
     - Its tag
   * - ``result_last_taken``
     - 1
     - result to ingress and regs
     - A result's last beat was taken at the port

Ingress to insert unit
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``insert_record_valid``, ``insert_record_ready``
     - 1, 1
     - ingress, insert
     - An in-window insert with ``op`` 0, to be queued
   * - ``insert_record``
     - 54
     - ingress to insert
     - ``{z[17:0], y[17:0], x[17:0]}`` window offsets
   * - ``ports_open``
     - 1
     - insert to ingress
     - Initialisation and map clear are not running

Insert unit to crossbar
~~~~~~~~~~~~~~~~~~~~~~~

The insert unit has one request port into the crossbar, which it wins over every walker.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``insert_request_valid``, ``insert_request_ready``
     - 1, 1
     - A request; ready is the grant, given in the same cycle
   * - ``insert_request_bank``
     - 2
     - Bank
   * - ``insert_request_leaf``
     - 1
     - 0 for the node macro, 1 for the leaf macro
   * - ``insert_request_write``
     - 1
     - 0 read, 1 write
   * - ``insert_request_address``
     - 8
     - Word address
   * - ``insert_request_node``
     - 64
     - Node word to write, or a link word (node or leaf) in bits 7:0
   * - ``insert_request_slot``
     - 3
     - Leaf write: the slot to fill (0 writes a new word, see Leaf word)
   * - ``insert_request_point``
     - 30
     - Leaf write: ``{z, y, x}`` offsets inside the leaf
   * - ``insert_request_link``
     - 1
     - Write the link in ``insert_request_node[7:0]`` as a whole word into both the node
       and the leaf macro of the bank, in one cycle (initialisation)
   * - ``insert_read_valid``, ``insert_read_data``
     - 1, 64
     - Read data, exactly one cycle after the grant (bits 63:0 of the word)
   * - ``insert_write_done``
     - 1
     - The write granted earlier is latched by the macro in this cycle; node writes are
       latched in their grant cycle, leaf appends to slot ``s > 0`` two cycles later
   * - ``lock_valid``, ``lock_bank``, ``lock_leaf``, ``lock_address``
     - 2, 2x2, 2, 2x8
     - The lock table; a walker request that matches a valid entry waits
   * - ``root_word``
     - 64
     - The root node register, to every walker

Walkers to result unit
~~~~~~~~~~~~~~~~~~~~~~

A finished context streams its result to ``oce_result`` one beat per cycle over its
walker's port. The result unit grants one walker (or the outside path) at a time and
keeps the grant until the beat with ``last``, so the beats of a result stay contiguous.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``result_beat_valid``, ``result_beat_ready``
     - W, W
     - One pair per walker
   * - ``result_beat``
     - W x 110
     - ``{tag[11:0], status[3:0], rank[2:0], last, count[2:0], valid, d2[31:0], z[17:0],
       y[17:0], x[17:0]}``; the point is a window offset, which the result unit turns into
       map-frame coordinates by adding the active origin

Status and configuration
~~~~~~~~~~~~~~~~~~~~~~~~

``oce_regs`` holds the registers of the interface document and drives ``radius`` (16),
``origin`` (60, the active origin ``{z, y, x}``), ``clear_request`` (a pulse, with the copied
origin held until ``clear_done``) and ``counters_clear``. It takes ``clearing``,
``clear_done``, ``insert_busy``, ``query_busy``, ``queue_level`` (7), ``free_nodes`` (8),
``free_leaves`` (8) and one-cycle pulses ``count_query``, ``count_result``,
``count_point``, ``count_drop_window``, ``count_drop_full``, ``count_drop_space``,
``count_drop_op`` and ``count_outside``.

The AHB slave ``oce_ahb`` and ``oce_regs`` cross between ``fabric_clk`` and ``core_clk``
with a four-phase handshake. The fabric side holds ``address``, ``write`` and ``write_data``
steady while its request is high, and the core side holds ``read_data`` and ``error`` steady
while its acknowledge is high. Each side synchronizes the other's level through
``oce_sync``. The core side also drives a level ``core_in_reset``, synchronized into the
fabric domain, so that the slave answers ERROR while the core is in reset.

A reset pin reaches the slave two ``fabric_clk`` edges late, through ``oce_sync``. So that
a transfer is refused from the first edge after a pin falls, the slave holds every access
that its decode takes for two wait states before it raises the request. By then the
synchronized ``fabric_rst_n``, and ``core_rst_n`` through a third ``oce_sync`` in the fabric
domain, show both pins as they were at the access's address phase. An access found in a
reset window, or still waiting when the slave's own reset acts, ends with the two-cycle
ERROR.

The slave holds a data phase only while ``ahb_hready`` is low, which it is while the
slave's own ``ahb_hreadyout`` is low in that phase. Its pending flop has only the
synchronous reset, so after power-up it can show a data phase that nobody started. With
``ahb_hready`` high such a state is dropped at the next edge, and it raises no request and
gets no response. The outputs are then known a few edges after power-up, before the
synchronized reset acts.

Clocks, resets and modes
------------------------

Each reset pin is synchronized in its own domain by ``oce_sync`` and then acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. What each reset does
at the ports, counted in clock edges after its pin changes, is given in the interface
document (Resets, and AHB-Lite transfers). ``oce_clock_gate`` ORs
its domain's synchronized reset into the enable, so every gated flop is clocked during
reset. With ``test_mode`` at 1 the gates are held open and the internal resets follow the
pins.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``oce_clock_gate``
     - ``clock``, ``enable``, ``reset`` (synchronized, active high, ORed into the enable),
       ``test_mode`` (holds the gate open), ``gated_clock``; one ICGx1 cell
   * - ``oce_sync``
     - parameter ``WIDTH``; ``clock``, ``data`` in, ``synced`` out; two flops per bit
   * - ``oce_sram_node``
     - ``clock``, ``enable``, ``write``, ``address[7:0]``, ``write_data[63:0]``,
       ``read_data[63:0]``; fakeram_256x64
   * - ``oce_sram_leaf``
     - as ``oce_sram_node`` with 256-bit data; fakeram7_256x256
   * - ``oce_sram_queue``
     - ``clock``, ``write``, ``write_address[5:0]``, ``write_data[63:0]``, ``read``,
       ``read_address[5:0]``, ``read_data[63:0]``; fakeregfile_64x64 with both clock pins
       on ``core_clk``

The macro models are the project's own, because the kit's fakeram models OR the write data
into the old word and the register file's model has other ports than its LEF. A read
returns the addressed word after the rising edge, and a write replaces the whole word.
