.. ============================================================================
.. model_check.rst -- model checks of the queue manager protocol
.. ============================================================================

=======================================
Queue Manager Protocol Model Checks
=======================================

1 Design
========

The queue manager protocol was model-checked in Murphi before its RTL was
written, and again for four chains per queue and two grants per egress
port. Two models are kept in ``model/murphi`` and are run by ``make model``
(rumur, four threads, C compiled with ``-O2 -mcx16``, five-minute limit per
run). A run that does not finish, or that reports any error, fails the
target.

The message model (``tm_qm_messages.m``) follows cell ownership through
allocation, packet building, splice, grant, read return, watchdog drain,
discard and release. Every message handler asserts the owner state it expects,
so a message that arrives in an unexpected state is an error. A grant takes
one cell, and two grants of one cycle are two grants in a row, so the model
holds for the two-grant scheduler as it stands. A drain takes only queued
cells, never granted ones.

The pipeline model (``tm_qm_pipeline.m``) is cycle by cycle. One clock rule
takes the port inputs, the number of cells the scheduler grants (0, 1 or 2)
and the watchdog request as free choices and computes the next state of
every register. It contains the four chains of a queue with their rotation
and append pointers, the four packet chains of each ingress port, two link
macros with their words and lanes, the write queue of each macro with read
forwarding and newest-wins cancellation, the free list with its FIFO,
never-used counter, chain and successor register, the dequeue chase with
its two-edge latency for both grants of a cycle and the drain walker. The
two link macros stand for the two read channels of a partition, and cell c
lies in macro c mod 2. A second grant is taken only together with the first
and only when its cell lies in the other macro, as on the slice.

2 Sizes and results
===================

Each model is run at the smallest size at which requests collide. The
pipeline model cannot be run in five minutes at a size where all of its
parts collide at once, so it is run three times with different constants.
The queue run has five cells, the fewest at which four chains wrap, so a
splice writes a queue link and a packet writes a packet link. The ports run
has two ingress ports, which end packets for the queue in one cycle. The
free-list run exercises the FIFO, counter and chain of the free list. The
sizes are listed in the following table.

============================  ==========  ==========  ==========  ==========
Parameter                     Messages    Queue       Ports       Free list
============================  ==========  ==========  ==========  ==========
Cells                         4           5           4           4
Ingress ports                 2           1           2           1
Queues                        1           1           1           1
Chains per queue and packet   none        4           4           4
Grants per cycle              1 a rule    2           2           2
Link macros                   none        2           2           2
Words, lanes per macro        none        2, 2        2, 2        2, 2
Write queue depth per macro   none        2           2           2
Free list                     none        lowest      lowest      FIFO of 1,
                                          free cell   free cell   counter,
                                                                  chain
============================  ==========  ==========  ==========  ==========

The runs gave the results in the following table (four threads, one
``make model`` of 110 s in all).

=====================================  ============  ==========  ========================================
Run                                    States        Time (s)    Result
=====================================  ============  ==========  ========================================
Message model                          830,241       28          no error, liveness holds
Pipeline, queue                        1,082,198     23          no error, no deadlock
Pipeline, ports                        271,152       12          no error, no deadlock
Pipeline, free list                    465,194       10          no error, no deadlock
Queue, forwarding off                  1,191         below 1     stale chase link (section 4.1)
Queue, second grant on one channel     1,453         below 1     two reads on one channel (4.4)
Free list, pop before successor held   11,094        below 1     push with unknown head (4.2)
Each run, newest-wins off              as above      as above    no error at these sizes (4.3)
=====================================  ============  ==========  ========================================

The state counts of the failing runs vary with the order of the threads.
The deadlock check was seen to fail once, on a copy of the queue run in
which the chase of chain 3 leaves its chain busy.

The pipeline model checks the following properties:

* every free cell is held by exactly one of the FIFO, the never-used counter
  and the free chain, every queued cell is counted in the queue length, and
  every leaving cell is in a read register
* no two chains share a head or a tail, and chain ends are queued cells
* no cell is handed out while it is in use
* dequeues and drain walks take cells in append order (a ghost rank),
  including the second cell of a two-grant cycle
* every chase and every free-chain fetch returns the link that was last
  written for the entry (a ghost successor)
* no macro gets two dequeue reads in one cycle
* the write queues never overflow, and some rule always changes the state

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
and head[k] is loaded at edge e+2. Chain k is busy from edge e to edge e+2
and can be selected again at edge e+3. When the chain at the rotation
pointer is busy, the queue waits, because skipping to another chain would
break append order. A second cell of the queue in the same cycle is the head
of chain k+1 mod 4, taken only when chain k is taken too, chain k+1 is not
busy, the queue held two cells or more before the cycle's splices, and the
two cells lie on different channels. The rotation pointer advances by one
for every cell selected, by dequeue or drain. The cell is released when its
chase returns (edge e+2), not at selection, because a free-chain push of the
cell would otherwise be forwarded to its own chase read.

3.2 Tail dequeued during a splice
---------------------------------

A selected cell c ends its chain (tail hit) when c equals tail[k] and no splice
in the same cycle appends to chain k. The rule holds for each of the two
cells of a two-grant cycle on its own chain. On a tail hit, chain k is
marked empty at the selection edge, is not busy, and the chase data is
discarded when it returns. A later splice sees the chain empty and loads
head[k] directly, with no link write. When a splice appends to chain k in
the cycle that selects its tail, the splice write c.next is queued at the
same edge and the chase read finds it by forwarding. The link entry of a
cell selected as a tail hit is never written by a splice.

3.3 Link write queue
--------------------

Every read is compared, in the cycle its address is presented, with every
waiting write of its macro, and the youngest match replaces the macro data. The
write port takes the oldest packet link or splice entry, else the oldest
free-chain push, and skips any entry whose word is being read in the same
cycle. When a write enters the queue, every older waiting write to the same
entry is removed. With this cancellation at most one write per entry waits, so
the out-of-order issue of the write port is safe.

A cell is accepted only if, at every macro, the entries waiting in this
cycle, plus the link writes of cells accepted earlier in the cycle, plus
its own writes, plus the entries reserved for free-chain pushes fit in the
queue. Its own writes are one packet link when it is the fifth or a later
cell of its packet, at the macro of the tail it extends, and one splice
write for every non-empty queue chain that its packet extends, at the macro
of that chain's tail. One push entry is reserved at the macro of every
released cell that cannot go to the FIFO, so with two grants a cycle two
can be reserved. The model was run at depth 2 per macro. For the RTL a
space of 5 per macro in a cycle is needed, because an end cell can need a
packet link and four splice writes at one macro when its queue's tails
all lie in one channel. That depth was not checked by the model.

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
register takes the old head at once, with no read. Two cells released in
one cycle, one from each grant, are pushed one after the other.

3.5 Drain
---------

At drain start the queue is blocked and the drain count is loaded with the
queue length, so packets spliced during the drain stay in the queue. Cells
already granted are not part of the drain and leave as usual. The walker
selects head[rot] when that chain is not busy and its own read register is
empty, and the register retries each cycle until it wins the read port of
its macro. The chase, the tail-hit rule and the rotation pointer are those
of the dequeue. The drain stops when the count is zero and the walker has
no read in flight. When the egress has a packet open at drain start, the
queue owes one closing cell. Because only whole packets are spliced, the
first cell after the drain starts a packet.

3.6 Discard
-----------

A cell of an open packet that finds no free cell or no write queue space
discards its packet. The discarded cells are released one per cycle, only in
cycles without a dequeue or drain release and only when the free list can take
the cell. Further cells on that port are dropped until the discard ends.

4 Counterexamples and bench cases
=================================

4.1 Splice against a two-grant dequeue
--------------------------------------

With forwarding switched off, the queue run fails after eight cycles.
Depending on the order of its threads, rumur reports the case with one
or with two grants in cycle t. The form with two grants is the following. A
one-cell packet (cell 0) is queued and drained, so the drain frees it. A
four-cell packet {1, 2, 3, 4} then ends and fills chains 1, 2, 3 and 0,
with the rotation pointer on chain 1. In cycle t the scheduler grants two
cells, 1 on chain 1 (channel 1) and 2 on chain 2 (channel 0), and in the
same cycle a one-cell packet (cell 0) ends for the queue. Its splice
extends chain 1, so cell 1 is not a tail hit and the write 1.next = 0 enters
the write queue of channel 1 at edge t+1. In cycle t+1 the chase of cell 1
reads that word, the write to it waits a cycle, and the macro returns an
empty link, so at edge t+2 chain 1 loses cell 0 (``dequeue chase returned
a stale link``). With forwarding the run passes. The bench case is
``qm_splice_vs_two_grants``: a queue holds one four-cell packet, its port
takes two cells per cycle while another port is busy, and a one-cell
packet for the same queue is spliced in the cycle in which the first two
cells are granted. All five cells must leave in order, and no cell may be
freed twice.

4.2 Free-chain pop before its successor
---------------------------------------

With a pop that hands out the head and fetches its successor afterwards,
the free-list run fails after eleven cycles. Cells 1, 2 and 3 of a
discarded packet are freed to the FIFO (cell 1) and the chain (2, then 3,
which is pushed with the link 3.next = 2). A two-cell queue {0, 1} is
granted two cells in one cycle. Two cycles later, in the cycle in which
both cells are released, a new packet pops chain head 3, whose successor
fetch has not returned. Cell 0 goes to the FIFO, and cell 1 must be
pushed while the chain head is unknown (``free chain push while its head is
unknown``), so it cannot be linked. With the successor-register rule of
section 3.4 the run passes. The bench case is ``qm_free_pop_overtaken``:
fill the buffer until a sub-bank's free list is in its chain phase, then
free and allocate cells of that sub-bank every cycle while dequeues hold
the link read port, with two grants a cycle on one port.

4.3 Delayed push after a newer link
-----------------------------------

With newest-wins cancellation switched off, no counterexample was found in
any of the three runs, and the state counts are those with cancellation, so
two writes to one entry never wait together in a write queue of two entries.
The case is therefore unchecked by the model. The rule of section 3.3 is
kept because the write port reorders writes. The bench case is
``qm_push_after_newer_link``: a sub-bank in its chain phase, packet links
on every cycle to one link macro, and cells freed to the same sub-bank.

4.4 Second grant on the channel of the first
--------------------------------------------

With the channel check of the second grant switched off, the queue run
fails at once (``two dequeue reads on one channel``). This run only shows
that the model checks the rule of section 3.1. The slice enforces it in
the scheduler, which grants each channel once per cycle.

5 Limits of the models
======================

The pipeline model leaves out the following:

* more than one queue, more than one partition and allocation across
  sub-banks (the queue and ports runs hand out the lowest free cell, and
  the free-list run draws every cell from one free list)
* splices of more than one queue link write and packets of more than five
  cells, which need eight cells or more. A splice of up to four link writes
  therefore rests on the per-chain rules of sections 3.2 and 3.3, checked
  for one write.
* the free list together with two ingress ports or with queue link writes,
  since each of those runs needs more than five minutes with the full free
  list
* the scheduler's ranking, the cap of 20, credits and the run-ahead
  buffers (the number of grants is a free choice)
* link parity errors and flushes, and closing cells
* the link reads of the discard walk (discarded cells are found by ghost state)
* the SRAM data path, so the splice is taken in the cycle its end cell is
  allocated
* liveness, which rumur could not prove within the time limit (it is replaced
  by the deadlock check)

The message model leaves out link memory timing, free-list structure,
channels and parity errors, and uses one queue.
