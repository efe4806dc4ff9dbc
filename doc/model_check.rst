.. ============================================================================
.. model_check.rst -- model checks of the queue manager protocol
.. ============================================================================

=======================================
Queue Manager Protocol Model Checks
=======================================

1 Design
========

The queue manager protocol was model-checked in Murphi before its RTL was
written. Two models are kept in ``model/murphi`` and are run by ``make model``
(rumur, four threads, five-minute limit per model). A model that does not
finish, or that reports any error, fails the target.

The message model (``tm_qm_messages.m``) follows cell ownership through
allocation, packet building, splice, grant, read return, watchdog drain,
discard and release. Every message handler asserts the owner state it expects,
so a message that arrives in an unexpected state is an error.

The pipeline model (``tm_qm_pipeline.m``) is cycle by cycle. One clock rule
takes the port inputs, the scheduler request and the watchdog request as free
choices and computes the next state of every register. It contains the three
chains of a queue with their rotation and append pointers, the packet chains
of each ingress port, one link macro with its words and lanes, the write queue
of that macro with read forwarding and newest-wins cancellation, the free list
with its FIFO, never-used counter, chain and successor register, the dequeue
chase with its two-edge latency and the drain walker.

2 Sizes and results
===================

Each model is run at the smallest size at which requests collide. The sizes
are listed in the following table.

============================  ==================  ==================
Parameter                     Message model       Pipeline model
============================  ==================  ==================
Cells                         4                   4
Ingress ports                 2                   2
Queues                        1                   1
Link macros                   not modelled        1 (2 words, 2 lanes)
Write queue depth             not modelled        2
Free FIFO depth               not modelled        1
============================  ==================  ==================

The runs gave the results in the following table (four threads).

=====================================  ============  ==========  =================================
Run                                    States        Time (s)    Result
=====================================  ============  ==========  =================================
Message model                          830,241       21          no error, liveness holds
Pipeline model                         3,689,906     210         no error, no deadlock
Pipeline, forwarding off               1,520         0.03        stale chase link (Section 4.1)
Pipeline, pop before successor held    12,660        1           push with unknown head (4.2)
Pipeline, newest-wins off              3,689,906     209         no error at this size (4.3)
=====================================  ============  ==========  =================================

The pipeline model checks the following properties:

* every free cell is held by exactly one of the FIFO, the never-used counter
  and the free chain, every queued cell is counted in the queue length, and
  every leaving cell is in a read register
* no two chains share a head or a tail, and chain ends are queued cells
* no cell is handed out while it is in use
* dequeues and drain walks take cells in append order (a ghost rank)
* every chase and every free-chain fetch returns the link that was last
  written for the entry (a ghost successor)
* the write queue never overflows, and some rule always changes the state

The message model also checks that every queue can be emptied and every packet
closed from every reachable state, that a packet at egress is never
interleaved with another, and that a drain that starts inside a packet owes
exactly one closing cell.

3 Rules for the RTL
===================

3.1 Dequeue chase
-----------------

The selection register is loaded at edge e with the head cell c of chain k,
where k is the rotation pointer. The link read is presented in cycle e from
that register, its data (macro word or forwarded write) is fixed at edge e+1,
and head[k] is loaded at edge e+2. Chain k is busy from edge e to edge e+2.
When the chain at the rotation pointer is busy, the queue waits, because
skipping to another chain would break append order. The rotation pointer
advances at every selection, dequeue or drain. The cell is released when its
chase returns (edge e+2), not at selection, because a free-chain push of the
cell would otherwise be forwarded to its own chase read.

3.2 Tail dequeued during a splice
---------------------------------

A selected cell c ends its chain (tail hit) when c equals tail[k] and no splice
in the same cycle appends to chain k. On a tail hit, chain k is marked empty at
the selection edge, is not busy, and the chase data is discarded when it
returns. A later splice sees the chain empty and loads head[k] directly, with
no link write. When a splice appends to chain k in the cycle that selects its
tail, the splice write c.next is queued at the same edge and the chase read
finds it by forwarding. The link entry of a cell selected as a tail hit is
never written by a splice.

3.3 Link write queue
--------------------

Every read is compared, in the cycle its address is presented, with every
waiting write of its macro, and the youngest match replaces the macro data. The
write port takes the oldest packet link or splice entry, else the oldest
free-chain push, and skips any entry whose word is being read in the same
cycle. When a write enters the queue, every older waiting write to the same
entry is removed. With this cancellation at most one write per entry waits, so
the out-of-order issue of the write port is safe.

A cell is accepted only if the entries waiting in this cycle, plus the link
writes of cells accepted earlier in the cycle, plus its own writes, plus one
entry reserved for a free-chain push fit in the queue. Its own writes are one
packet link when it is the fourth or a later cell of its packet, and one splice
write for every non-empty queue chain that its packet extends. The push entry
is reserved when a cell is released in the same cycle and the FIFO is full.
The model was run at depth 2. For the RTL a depth of 4 per macro is
recommended, because an end cell can need a packet link and three splice
writes. That depth was not checked by the model.

3.4 Free list
-------------

A sub-bank hands out a cell from its FIFO first, then from the never-used
counter, then from its chain. A chain cell is handed out only when the chain
holds one cell or the successor register is valid. On a pop, the head takes
the successor, the successor register is cleared and a successor fetch of the
new head is requested at the read port, below dequeues and above drains. The
fetch result is taken only when the fetched cell is still the head and the
successor register is still empty. A freed cell goes to the FIFO when it has
room. Otherwise it is pushed: the link write cell.next = head is queued (only
when the chain is not empty), the head takes the cell and the successor
register takes the old head at once, with no read.

3.5 Drain
---------

At drain start the queue is blocked and the drain count is loaded with the
queue length, so packets spliced during the drain stay in the queue. The
walker selects head[rot] when that chain is not busy and its own read register
is empty, and the register retries each cycle until it wins the read port. The
chase, the tail-hit rule and the rotation pointer are those of the dequeue.
The drain stops when the count is zero and the walker has no read in flight.
When the egress has a packet open at drain start, the queue owes one closing
cell. Because only whole packets are spliced, the first cell after the drain
starts a packet.

3.6 Discard
-----------

A cell of an open packet that finds no free cell or no write queue space
discards its packet. The discarded cells are released one per cycle, only in
cycles without a dequeue or drain release and only when the free list can take
the cell. Further cells on that port are dropped until the discard ends.

4 Counterexamples and bench cases
=================================

4.1 Splice against tail dequeue
-------------------------------

With forwarding switched off, the pipeline model fails after four cycles. Queue
chain 0 ends in cell 0. Port 1 ends packet {2, 3} in the cycle that selects
cell 0, so the splice queues the write 0.next = 3. In the next cycle the chase
reads word 0, the write to that word waits one cycle, and the macro returns an
empty link (``dequeue chase returned a stale link``). With forwarding the model
passes. The bench case is ``qm_splice_vs_tail_dequeue``: a two-cell queue
drains one cell per cycle while a second port ends a packet for it in the
cycle its last cell is granted.

4.2 Free-chain pop before its successor
---------------------------------------

With a pop that hands out the head and fetches its successor afterwards, the
model reaches a free-chain push while the chain head is still unknown
(``free chain push while its head is unknown``), so the pushed cell cannot be
linked. With the successor-register rule of Section 3.4 the model passes. The
bench case is ``qm_free_pop_overtaken``: fill the buffer until a sub-bank's
free list is in its chain phase, then free and allocate cells of that sub-bank
every cycle while dequeues hold the link read port.

4.3 Delayed push after a newer link
-----------------------------------

With newest-wins cancellation switched off, no counterexample was found at
this size. The state count is the same as with cancellation, so two writes to
one entry never wait together in a write queue of two entries with the push
reservation. The case is therefore unchecked by the model. The rule
of Section 3.3 is kept because the write port reorders writes. The bench case
is ``qm_push_after_newer_link``: a sub-bank in its chain phase, packet links
on every cycle to one link macro, and cells freed to the same sub-bank.

5 Limits of the models
======================

The pipeline model leaves out the following:

* more than one queue, macro or sub-bank, and allocation across sub-banks
  (up to two allocations a cycle are drawn from the one free list)
* link parity errors and flushes, closing cells and credits
* the link reads of the discard walk (discarded cells are found by ghost state)
* the SRAM data path, so the splice is taken in the cycle its end cell is
  allocated
* liveness, which rumur could not prove within the time limit (it is replaced
  by the deadlock check)

The message model leaves out link memory timing, free-list structure and
parity errors, and uses one queue.
