.. ============================================================================
.. verification.rst -- slice testbench runs and mutant results
.. ============================================================================

==================================================
Filefish-TM Slice Testbench
==================================================

--------------------------------------------------
1. Design
--------------------------------------------------

The testbench drives the slice only through its ports. Ingress
generators offer packets from a script or at random, egress MAC models
return credits after a random delay, and a management driver sends
requests as ``in_cfg`` cells on ingress port 0 and matches the replies.
Every delivered cell is checked against a reference model for its
packet, index, data, byte count, framing and order within its queue.
Every run ends by stopping traffic, returning every held credit and
reading the queue lengths, credit counts and drop counters. Each
offered cell must then be delivered or counted as dropped.

The same bench runs on the RTL, on the synthesized and final netlists,
and on the mutants of the sign-off mutant check. It reaches the SRAM
models only to plant stored-bit errors in the errors run.

--------------------------------------------------
2. Runs
--------------------------------------------------

Each run is one ``+test`` name with a fixed seed. The runs are listed in
the following table.

=================  ====  ====================================================================
Run                Seed  Stimulus and checks
=================  ====  ====================================================================
uniform            1     full random load, accepted and delivered cells per 1,000 cycles
single_queue       2     one backlogged queue beside busy ports, the port ranking rules
four_single        3     one active queue on each egress port
admission_pfc      4     admission exponents and PFC thresholds at their extremes
credits_watchdog   5     credit clamp, limit writes, watchdog drains, DRAINED past 16,384
mgmt_load          6     register reset values and widths, replies under full load on port 0
errors             7     data ECC and link parity injection, planted stored-bit errors, and
                         a bad link entry at the bottom of a free chain (section 2.2)
reset              8     reset in mid-traffic, twice
reset_min          9     minimum resets from a random start state
latency            10    credit to ``eg_valid`` for every sub-bank
link_hazards       11    packets ending together, dequeues racing splices, link write pressure
fill               12    buffer filled twice, then each partition filled alone
=================  ====  ====================================================================

2.1 Tied ports
==============

The interface leaves the order of ports of equal standing free. The
single_queue run checks only that such ties do not always go to the
same port. Egress ports 0 and 1 each hold one cell of equal length in
partition 0, and both are released by credits returned in one cycle.
The release is repeated in each phase of a four-cycle period, twice.
Each port must leave first at least once in the eight releases. In the
sign-off bench check egress port 1 leaves first in 2
of 8.

2.2 Bottom of a free chain
==========================

After its other error cases the errors run takes each sub-bank of
partition 3 in turn, alone. The case is part of the errors run because
the sign-off design check allows at most twelve runs. A
paused queue takes 256 single cells, so the sub-bank's never-used cells
run out with its FIFO and chain empty. A link parity error is injected
into the splice of cell 5, which writes the entry of cell 2. On release
the queue is flushed at cell 2. Cell 0 goes to the offer register, cell
1 stays in the FIFO and cell 2 starts the free chain without a link
write, so the bad entry stays at its bottom. Cells pushed later point
down to it, and the chain never needs its link. The run checks the
following:

- ERROR_STATUS is 1 after the flush, with no free-chain error.
- FREE_COUNT settles at 4,096 minus LINK_LOST.
- A second paused queue takes every free cell of the sub-bank, 256
  minus the cells lost by the flush, and ERROR_STATUS stays 0.

A free list that read the entry of a lone chain cell would report a
free-chain parity error and lose the cell.

--------------------------------------------------
3. Mutants
--------------------------------------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and runs the bench on each. Both benches below met the
same 50 mutants, drawn from the frozen RTL. The results, from
the bench, coverage and mutant checks of sign-off on each commit, are
listed in the following table.

===========================  ============  ================  ==========  ============
Bench                        All (of 30)   Control (of 20)   Lines       Branches
===========================  ============  ================  ==========  ============
12 runs, commit b44333e      26 (86.7 %)   16 (80.0 %)       99.40 %     98.68 %
12 runs, commit d9df968      26 (86.7 %)   19 (95.0 %)       99.40 %     98.68 %
===========================  ============  ================  ==========  ============

The bench figures of the uniform, single_queue, four_single and latency
runs are unchanged by the new checks.

The survivors of the draw and their outcome are listed in the
following table.

====  ===============================  ===========================================  ===================
No.   Line                             Mutation                                     Outcome
====  ===============================  ===========================================  ===================
2     link port, ``fill_push``         an urgent push into slot 3 is not placed     open
8     free list, ``fetch_pending``     a successor fetch is issued twice            open
17    ingress crossbar, ``wr_valid``   not reset                                    equivalent
29    queue manager, ``writes_fit``    same-queue refusal without a splice          open
98    free list, ``fetch_request``     fetch with one chain cell                    errors
101   scheduler, ``rotate``            tie-break pointer held at 0                  single_queue
104   free list, ``fetch_request``     fetch with any chain count                   errors
106   link port, ``slot_held``         write of a refused cell kept                 open
====  ===============================  ===========================================  ===================

3.1 Equivalent mutant
=====================

Mutant 17 leaves ``wr_valid`` of partition 3's ingress crossbar without
its reset, so it follows ``alloc_valid`` from one edge to the next
during reset too. ``alloc_valid`` is reset, so ``wr_valid`` differs from
the RTL only in the cycle after the first edge that sees the registered
reset. The partition registers its own reset once more, and its
``wr_valid_q`` is cleared at the next edge, so that cycle's value never
reaches an SRAM. The data registers it loads are loaded again with
every write. With ``rst_n`` low for at least 2 cycles no port can
differ, and the interface requires 16.

3.2 Open mutants
================

Mutants 8, 29 and 106 change only how much link write queue space or
link read port time is left, never the contents of a link entry that is
read. Mutant 8 reads the link of a chain head a second time, in the
cycle after the first read. That result is dropped, but the read can
delay a walker read or a write to the same word by one cycle. Mutant 29
refuses a cell behind a refused cell of the same queue even when the
two are not both packet ends. Mutant 106 keeps the link writes of a cell
refused at link macro 5. Those writes go to the entry of an earlier cell
of the discarded packet or of a queue chain's tail. Such an entry is
written again before it is next read, and the newest write to an entry
wins. Each mutant can refuse a cell that the RTL accepts, but the
refusal is counted in DROP_LINK_FULL and its packet is discarded whole,
as for any other refusal. The bench does not model the link write
queues cycle by cycle, so it cannot tell these refusals from legal ones.

Mutant 2 drops an urgent free-chain push on link macro 0 when it is
placed in slot 3 of the write queue. The pushed cell's link keeps its
old value, so the chain follows a stale link once that cell is the head
with a successor to fetch. A probe of link macro 0 in the RTL, outside
the bench, found such a placement only once, in the link_hazards run,
which does not hand out the chains afterwards. A fill of partition 0
added after that run's pressure phase did not catch the mutant. Full
load on partition 0 alone before the fill run's partition fills, with
several sub-bank masks, packet lengths and credit delays, gave up to
165 urgent pushes on the macro and none in slot 3. Neither addition was
kept.
