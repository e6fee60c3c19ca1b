Insert protocol model checking
==============================

The insert unit is the only writer of the map, and walkers read the map while it writes.
Its lock protocol was checked with two Murphi models before ``oce_insert`` was written, at the
smallest size at which requests collide: two walkers, two banks, two octants per node and
leaves of two or three slots. The models are in ``model/murphi`` and ``make model`` builds
and runs them with Rumur. It is not part of CI.

The models
----------

``insert_messages.m`` models the messages between the walkers, the crossbar, the insert
unit and the banks, with every step an independent event. Its map is the root, one level
of level-7 nodes and their leaves of three slots, with one free node block and two free
leaf blocks. A message that its receiver does not expect in its present state is an
error. Two walkers run queries without end, and the insert port takes three inserts into
a queue of two.

``insert_pipeline.m`` models the insert unit cycle by cycle, with one rule firing per
``core_clk`` cycle. It holds the lock table of two entries, both free lists with head,
successor, count and link reads, the crossbar priority and grant, the landing of node and
slot-0 writes in their grant cycle and of appends to slot ``s > 0`` two cycles later, the
root register, the initialisation after reset and one map clear. Its map has three node
levels (root, level A and level 7) over leaves of two slots, three free node blocks and two
free leaf blocks, so that an insert into the empty map pops two node blocks in a row and a
third level-7 node is dropped for space. Inserts go to four leaves chosen to share banks,
level-7 nodes and level-A nodes, and queries to three of them.

Both models check the same properties:

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - Only the insert unit writes. No walker is granted a locked word or a leaf whose
       append is in flight, and no macro sees two accesses in one cycle.
   * - Data
     - A walker never follows a pointer to a word that holds garbage or a free-list link,
       never sees a level-7 node before its leaf, sees every insert that finished before
       its query started and no point that was never inserted. Between inserts the map
       equals a reference map, and every block is either reachable or on its free list,
       exactly once.
   * - Order
     - Each insert's outcome (stored, full or no space) equals the outcome computed from
       the reference map with every earlier insert applied. One insert is between its
       descent and its last write at a time.
   * - Deadlock
     - From every reachable state the block can reach a state with no lock held, every
       walker idle and every accepted insert finished.

Results
-------

These are the figures of one run of ``make model`` with Rumur 2025.02.02 and two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
     - Result
   * - ``insert_messages``
     - 1,144,881
     - 4,118,072
     - 30
     - no error
   * - ``insert_pipeline``
     - 909,948
     - 2,508,215
     - 182
     - no error

The whole target took 4 minutes 9 seconds, with the compilation of the two verifiers.

Rules for the insert unit
-------------------------

The specification left the following open. The models are built on these rules and the
RTL follows each of them. Without rule 1, 4 or 5 a model fails, as shown under
Counterexamples.

1. The insert unit starts its next descent in the cycle after its lock table is empty and
   no append is in flight. The landing of its last issued write is not enough, because an
   append's level-7 node write lands in its grant cycle, one cycle before the leaf write
   granted ahead of it.
2. Locks are written in the decide cycle and are seen by the crossbar from the next
   cycle. An append locks its leaf word and its level-7 node, and a new path locks the
   deepest existing node (the root word in node bank 0, address 0, included). A drop
   takes no lock and writes nothing. An entry compares bank, macro and address, and
   ``insert_write_done`` for that word clears it at the end of the landing cycle.
3. Writes go out one per cycle on the insert port in the order leaf, level 7, upward, and
   the existing word last. Node writes and slot-0 leaf writes land in their grant cycle,
   so grant order is landing order for every word that a walker can reach.
4. In the cycle that an append to slot ``s > 0`` writes its leaf, the bank marks its leaf
   macro busy and the crossbar grants no request to that macro. A walker waits one cycle.
5. A pop takes the head, moves the successor into the head and reads the link of the new
   head in the next free port cycle. The successor register is marked valid when that
   read data is registered, and the next pop of the same list waits while it is not. There
   is no bypass from ``insert_read_data`` into the head, because that would make a path
   from one macro's output to another macro's address in one cycle. A pop that leaves the
   count at 0 reads no link. The stall costs one cycle per popped block after the first of
   its list, so a path of seven node blocks and one leaf block takes about 24 cycles of
   writes and link reads.
6. The free counts are compared with the blocks needed in the decide cycle, before any
   lock, pop or write.
7. The root register is updated in the landing cycle of the root word's write. Walkers and
   the insert descent read only the register, never node bank 0, address 0.
8. Initialisation writes, for each block ``b`` from 0 to 127, the link ``b+1`` into word 0
   of block ``b`` in both the node and the leaf macro of bank 0 with one request, so that it
   takes 128 cycles. The root word is written empty after that, the heads are set to 1 and
   0, the successors to 2 and 1 and the counts to 127 and 128, with no link read. A request
   with ``insert_request_link`` at 1 therefore writes both macros of its bank.
9. A map clear lets the insert in progress finish under rule 1, discards the queue, and
   waits for every walker to be idle before the first link write.
10. Walkers that want the same macro in one cycle are granted in turn, and the insert port
    wins over both.

Counterexamples
---------------

.. list-table::
   :header-rows: 1

   * - Model
     - Trace
     - Fix
   * - ``insert_messages``
     - Into an empty map, P1 builds a new path, P2 appends to P1's leaf (slot 1) and P3
       goes to the sibling leaf in the same level-7 node. P2's level-7 node write lands
       before its leaf write, so P3 starts while P2's leaf lock is still held and needs a
       third lock entry.
     - Rule 1
   * - ``insert_pipeline``
     - The first insert after reset pops two node blocks. The second pop falls in the
       cycle in which the link read of the first pop's successor returns, so the head takes
       the old successor, the block just allocated. The following link read finds that
       block already written as a node (found 15 cycles after reset).
     - Rule 5
   * - ``insert_pipeline``
     - Inserts go to t0, t3 and t0 again, whose leaves share leaf bank 0. The second t0
       insert is an append to slot 1, and a walker scanning t3's leaf is granted the leaf
       macro in the cycle the append writes it.
     - Rule 4

Each counterexample is also written as a sequence of inserts and queries at the ports for
the testbench's test cases.

What the models leave out
-------------------------

The models use two octants per node, two banks, three node levels at most and two or three
slots per leaf, in place of eight, four, eight and eight. A walker reads one path from the
root to a leaf, with no second context, no backtracking and no distance unit, so the
return path's priority of node words over score beats is not modelled. The message model
takes three inserts and no map clear. The pipeline model takes three inserts, one map clear
and queries to three of its four leaves, and its insert queue holds one entry, because its
liveness proof ran past five minutes with two entries and four inserts. Ingress drops for
window and ``op``, the queue macro's timing, the result stream, the counters and a core
reset in mid-traffic are not modelled. The deadlock check asks only that the block can
always drain. It does not show that a steady stream of inserts, which win every crossbar
cycle they ask for, leaves walkers a grant.
