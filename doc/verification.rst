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

The MAC model of each egress port returns the credit of a cell 1 to 4
cycles after it sees the cell, at most one credit a cycle, and never
earlier than the credit before it. At one cell a cycle every credit
therefore comes back 4 cycles after its cell. A credit then takes K = 4
cycles to a grant (Filefish-TM Interface Specification, section 6.5),
so the credits of the cells that a port sent in the last 8 cycles are
not yet usable. A port may have up to 20 cells granted and not yet
in its ``eg_`` register, so with this MAC model a queue needs a credit
limit of at least 20 + 4 + 4 = 28 cells to run ahead by the whole cap.
The reference model holds these timing constants and derives the
release cycles and the minimum limit from them.

--------------------------------------------------
2. Runs
--------------------------------------------------

Each run is one ``+test`` name with a fixed seed. The runs are listed in
the following table.

=================  ====  ====================================================================
Run                Seed  Stimulus and checks
=================  ====  ====================================================================
uniform            1     full random load, accepted and delivered cells per 1,000 cycles
single_queue       2     one backlogged queue beside busy ports, one cell a cycle on its port,
                         the port ranking (section 2.1), one queue released from a backlog
                         beside three busy ports (section 2.16) and beside two or three
                         (section 2.22)
four_single        3     one backlogged queue on each egress port at the reset and the
                         minimum credit limit (section 2.7), bursts into an idle port
                         (section 2.8), strict priority (section 2.17)
admission_pfc      4     admission exponents and PFC thresholds at their extremes
credits_watchdog   5     credit clamp, limit writes and credits that meet them, odd limits on
                         every queue (section 2.18),
                         last credits of a queue (section 2.14),
                         watchdog drains, drains behind a walk (section 2.6), drains against
                         granted cells (section 2.10), drain waits (section 2.12), DRAINED
                         past 16,384, a drain snapshot beside a splice (section 2.20), the
                         watchdog's due edge (section 2.21)
mgmt_load          6     register reset values and widths, replies under full load on port 0
errors             7     data ECC and link parity injection, PFC after a flush (section
                         2.11), planted stored-bit errors on every read channel (section
                         2.13), data injection on every ingress port (section 2.15), and
                         a bad link entry at the bottom of a free chain (section 2.2)
reset              8     reset in mid-traffic, twice
reset_min          9     minimum resets from a random start state
latency            10    credit to ``eg_valid`` for every sub-bank, a lone queue and a lone
                         port (section 2.9)
link_hazards       11    packets ending together, dequeues racing splices, link write pressure,
                         link write space at one macro (section 2.3), free-chain pushes
                         behind splices (section 2.4), hand-out from a free chain
                         (section 2.5) and the write order at link macro 2 (section 2.19)
fill               12    buffer filled twice, then each partition filled alone
=================  ====  ====================================================================

2.1 Port ranking
================

The scheduler ranks the ports by their cells granted and not yet in
their ``eg_`` registers, fewest first, and takes ties in turn. After its
measured window the single_queue run checks both rules with every cell
steered into sub-bank 0, so that all requests meet on read channel 0.

In the first case egress port 2 streams a queue of 40 cells at one cell
a cycle, so it keeps about ten cells in flight. Five cycles after its
first cell leaves, one credit releases a held cell of egress port 1,
which has none in flight. Egress port 1 must win the channel, and its
cell must reach ``eg_valid`` exactly K + 10 cycles after the credit. A
paused queue of egress port 3 in the same sub-bank must not change the
outcome.

In the second case egress ports 0 and 1, both with nothing in flight,
each hold one cell, and both are released by credits returned in one
cycle. Their order is free, so the run checks only that ties do not
always go to the same port. The release is repeated in each phase of a
four-cycle period, twice, and each port must leave first at least once.
The two cells may never leave in one cycle, since they share a channel.

2.2 Bottom of a free chain
==========================

After its other error cases the errors run takes each sub-bank of
partition 3 in turn, alone. The case is part of the errors run because
the sign-off design check allows at most twelve runs. A
paused queue takes 256 single cells, so the sub-bank's never-used cells
run out with its FIFO and chain empty. A link parity error is injected
into the splice of cell 6, which writes the entry of cell 2, since the
queue is kept as four chains. On release the queue is flushed at cell 2,
and cells 0 to 4 are freed by their dequeues. Cell 0 goes to the offer
register, cell 1 stays in the FIFO and cell 2 starts the free chain
without a link write, so the bad entry stays at its bottom. Cells pushed
later point down to it, and the chain never needs its link. The run
checks the following:

- ERROR_STATUS is 1 after the flush, with no free-chain error.
- FREE_COUNT settles at 4,096 minus LINK_LOST.
- A second paused queue takes every free cell of the sub-bank, 256
  minus the cells lost by the flush, and ERROR_STATUS stays 0. Its
  cells are offered two every seven cycles, below the rate of a free
  chain, so that none may be dropped while free cells remain.
- The offer stops for 40 cycles when two free cells are left, one in
  the offer register and cell 2 alone on the chain, and ERROR_STATUS
  must still be 0 after the pause.

A free list that read the entry of a lone chain cell would report a
free-chain parity error and lose the cell. Without the pause such a
read can be discarded unseen, because the pop of cell 2 may come before
the read returns, and the list then drops the returned entry as stale.
The error must ride on cell 6. The splice of cell 5 writes the entry of
cell 1, which stays in the FIFO, and the lone chain cell then has a good
entry (section 3.9).

2.3 Link write space at one macro
=================================

Near its end the link_hazards run has a case in which every refusal for want
of link write space follows from the rules of the plan (section 5.5)
and the interface (section 7.1), cycle by cycle. A link write queue has
8 entries and takes at most 5 writes in one cycle, and it passes one
write a cycle to its macro from the cycle after the write on. Four
paused queues take four single cells each from sub-bank 9 alone, so
every chain of every queue ends in link macro 5, and every splice onto a
chain writes there until a splice moves that chain's tail. The new
cells then go to sub-banks 0, 4, 8 and 12, so no other write, read or
free-chain push reaches macro 5, and its write queue starts empty. The
steps are listed in the following table, with four ports named first,
refused, middle and other.

=========  ==============================================================  ==========================
Cycle      Cells                                                           Outcome
=========  ==============================================================  ==========================
c          first ends 4 cells on queue 0 (4 splice writes)                 accepted
c          refused ends 2 cells on queue 1 (2 writes)                      refused, 6 writes in one
                                                                           cycle with 8 entries empty
c          middle sends cell 1 of 12 for queue 1                           accepted, no link write
c + 1      other ends 4 cells on queue 2 (4 writes), 4 entries empty       accepted
c + 2      first ends 2 cells on queue 3 (2 writes), 1 entry empty         refused
c + 3      other ends 2 cells on queue 1 (2 writes), 2 entries empty       accepted
c + 10     middle ends its 12 cells on queue 1                             accepted
=========  ==============================================================  ==========================

The write queue holds 4, 7, 6 and 7 writes at the start of cycles c + 1
to c + 4. The refusal in cycle c shows the limit of 5 writes in one
cycle, since all 8 entries are empty. A refused cell writes nothing,
because its packet is discarded whole, so the cells of cycles c + 1 and
c + 3 fit only if the entries that the refused writes of cycles c and
c + 2 would have taken are free again in the next cycle. The cell of
cycle c + 1 also needs the seventh and eighth entries. The same-queue rule of the
interface refuses later splices of a queue in one cycle, and cell 1 of
the middle packet is no splice. A port whose packet was discarded drops
its next packet while the discard is freed (interface, section 6.1), so
neither refused port sends again in the case. The case checks that
DROP_LINK_FULL rises by exactly 4, the four queue lengths (8, 18, 8 and
4), and that every packet but the two refused ones is delivered. It runs
for ports 0, 1, 2 and 3 in the roles first, refused, middle and other,
and again for ports 1, 2, 3 and 0.

2.4 Free-chain pushes behind splices
====================================

A free-chain push waits in the write queue of its link macro behind
packet links and splices, and a free list whose FIFO holds 4 cells or
more pushes urgently (plan, section 5.5). The link_hazards run provokes such pushes
on link macro 0. A paused queue holds 24 cells of sub-banks 0 and 2 of
partition 0, and four paused queues hold three cells of sub-bank 0 each.
No cell of partition 0 is allocated meanwhile. The first queue is
released, so its cells are freed one a cycle, and 0 or 5 cycles after
the management cell that releases it four ports end packets on the
other queues, followed by five single cells on two of them. Sub-banks 0
and 2 then alone take a paused queue, which must hold all 512 of their
cells with exactly 16 of 528 offered cells dropped, and every cell is
checked as it leaves. A push whose link is not written leaves a stale
link in the chain, which hands out a cell twice.

2.5 Hand-out from a free chain
==============================

A free list that has handed out its never-used cells serves from its
FIFO and then from its chain, and a chain pop waits for the link read of
the new head, so the chain gives at most one cell every third cycle
(plan, section 5.3). At the end of the link_hazards run sub-bank 10 alone
is enabled, and a paused queue is offered 272 single cells, two every
seven cycles. The queue must hold all 256 cells of the sub-bank, with
exactly 16 cells counted in DROP_NO_CELL. The queue is then released,
which puts its cells on the free chain, and a second paused queue is
given the same offer. It is served from the chain and must again hold
256 cells with 16 dropped. A chain that took a cycle more per pop would
drop cells while free ones remain. The offered rate lies between one
cell in three and one in four cycles, so the case has little margin for
a change of the fetch timing.

2.6 Drains behind a walk
========================

Only one drain or flush waits for the walker at a time, so a queue that
falls due while the walker frees a long drain must wait its turn. In the
credits_watchdog run, with WATCHDOG_PERIOD 100, a paused queue takes 240
cells on three ports, and two paused queues take 3 cells each on port 1,
20 cycles apart, so that both fall due while the first drain is walked.
The limit of the last queue is restored while it waits, and a packet is
sent to it 20 cycles later. DRAINED must rise by exactly 243, both
packets of that queue must leave, and all three queues must end empty.

On the RTL of commit 9860b23 a due queue was blocked at once and stayed
out of the scheduler until its snapshot, which waited for the walk ahead
of it, so the queue could not send although its credits had returned.
It was then drained whole, the packet sent after the limit write
included. The case failed there with the following lines, from the
simulator with this bench::

   DRAINED rose by 248, expected 243
   packets 803 and 818 of queue 29, which got its limit back while due, did not both leave

2.7 Four single queues
======================

Every egress port must sustain one cell a cycle with a single active
queue, also when all four ports do so at once. The four_single run gives
each egress port one queue (priorities 1, 3, 5 and 6), and every ingress
port sends packets of 1 to 3 cells to the four queues at random, a cell
every cycle, so the head cells of the queues lie in random partitions
and on both channels. The steps of the run are listed in the following
table.

==========  ==============================================================
Cycles      Step
==========  ==============================================================
400         the four queues are paused at CREDIT_LIMIT 0 and take about
            400 cells each
100         the limits return to 32 and the ports settle
2,000       window at limit 32
100         the limits fall to 28 (section 1) and the ports settle
1,000       window at limit 28
==========  ==============================================================

Cells arrive at four a cycle and can leave at four a cycle at most, so
the backlog as a whole stays. The share of each queue wanders at random,
and an estimate from the packet lengths puts its standard deviation at
about 80 cells over the two windows, so the backlog of 400 cells keeps
every queue from running empty. The bench records the fewest packets
waiting in any of the four queues during each window, and a queue that
runs empty fails the run as a fault of the stimulus. Every egress port
must send a cell in every cycle of each window, and the first idle cycle
of a port fails the run.

After a reset the run streams every queue once in 16 windows of 160
cycles, in each of which two ports send a backlogged queue of one
priority while the other two ports are held to a CREDIT_LIMIT of 8, so
the held ports win every channel that they share and a streaming port
can send in every cycle only with second grants of its queue.

The single_queue run checks the same rule for one port beside busy
ports. After 500 cycles of traffic, egress port 0 must send a cell of
its one queue in every cycle of a 1,000-cycle window.

The four_single run prints the figures listed in the following table,
in cells per 1,000 cycles.

===================================  =====================================
Figure                               Window
===================================  =====================================
four_single_queues_per_kcycle        four ports, limit 32
four_single_portN_per_kcycle         port N, limit 32
four_single_min_limit_per_kcycle     four ports, limit 28
===================================  =====================================

Every figure must be 4,000 for the four ports and 1,000 for one port.
Dropped packets are counted and checked against the drop counters at the
end of the run like those of every other run, and any other lost or
misordered cell fails it.

2.8 Burst into an idle port
===========================

A port that starts from idle with two grants a cycle must not overflow
its run-ahead buffer. After the windows of section 2.7 the four_single
run stops feeding the queue of egress port 1 and waits until it is
empty. Ingress ports 0 and 2 then end 16-cell packets in one cycle on
two queues of egress port 1 (priorities 2 and 6), which has full
credits, while ingress ports 1 and 3 keep the other three ports
streaming. All 32 cells must leave within 300 cycles, in order, with
none lost. The same burst is then sent with every other port idle and
every channel free. A port alone takes one cell a cycle, so the 32
cells must leave in 32 consecutive cycles.

2.9 Read latency and a lone queue
=================================

The latency run steers one cell into each of the 16 sub-banks in turn
with BANK_ENABLE, so both read channels of every partition are measured,
and releases it with one credit on ``cr_`` in cycle t. It reports
``read_latency_cycles`` as the ``eg_valid`` cycle minus t minus K, which
must be at most 10, and ``read_latency_spread_cycles`` over the
sub-banks, which must be 0.

Two cases follow. In the first, one held queue on an otherwise idle
slice takes 20 single cells, one in each sub-bank in order and then four
in sub-bank 6, so that consecutive cells change channel within every
partition and the last four share one. The queue first sends 31 cells
under the reset limit, which the MAC model holds, so that its count is
0 with a limit of 32 and no returned credit is clamped. Credits in 20
consecutive cycles from cycle t must then bring cell n to ``eg_valid``
in cycle t + K + 10 + n, which is one cell a cycle with no gap and
exactly 10 cycles from every grant.

In the second, egress port 1 streams 60 cells of priority 2 with full
credits, alone on the slice, and 20 cycles after its first cell one
credit releases a held cell of priority 5 on the same port. A lone port
takes one grant a cycle and buffers nothing, so that cell must reach
``eg_valid`` exactly in cycle t + K + 10. A port that ran ahead alone
would hold the cell behind up to ten buffered cells. The stream starts
from the splices of its packets.

The third case starts a stream of 100 cells of priority 2 with a
CREDIT_LIMIT write that raises the queue's limit from 0 to 32. The
reply to that write is in flight on egress port 0 while egress port 1
starts, so egress port 1 may take second grants and fill its run-ahead
buffer. Once alone, it must skip grants until the buffer is empty. The
credit that releases the cell of priority 5 is returned 30 cycles after
the reply has left ``eg_``. The port then holds at most 20 cells granted
and not in ``eg_``, which leave one a cycle, so 30 cycles cover the
emptying of its buffer. The interface states no such settling time, and
the 30 cycles were not reduced to find the least that passes. The cell
must again reach ``eg_valid`` exactly in cycle t + K + 10.

2.10 Drains against granted cells
=================================

A drain or flush acts only on cells not yet granted, and a closing cell
follows the granted cells of its queue. Near the end of the
credits_watchdog run a queue of egress port 3 at priority 0 takes a
20-cell packet on ingress port 3 with WATCHDOG_PERIOD 1, while the other
ports carry traffic at 40 % load. The MAC model returns credits as
usual. The case is repeated at credit limits of 6, 10, 14, 16, 18, 20
and 24, so that the queue pauses early, briefly or not at all, and a
drain meets granted cells still in flight and credits on their way
back. The order of these events is free, and each outcome is checked as
follows:

- The cells that leave are the first k of the packet, in order.
- If the packet was cut, exactly one closing cell follows all k cells,
  and no cell of the packet comes after it.
- DRAINED rises by exactly 20 minus k, or k is 20 with no closing cell.

The credit counts at the end of the run must also equal the limits, so
no granted cell is lost.

2.11 PFC after a link parity flush
==================================

A link parity flush clears the PFC counters of its priority at all four
ingress ports. In the errors run, with PFC_HIGH 2 and PFC_LOW 0 at
priority 5, a paused queue of egress port 3 first takes three single
cells of priority 5 from every ingress port, so the ``pfc_xoff`` bit of
priority 5 is set on all four ports. The flushed queue of egress port 2
then takes the three packets of ingress port 1 with the injected link
parity error. After the flush every ``pfc_xoff`` bit must be clear
while the other queue still holds its 12 cells, and it must stay clear
when those cells leave, since the counters clamp at zero.

Three more cases of the errors run check that no counter keeps a cell
after a flush. Once every queue is empty, both thresholds of every
priority are written to 0, and every ``pfc_xoff`` bit must then be
clear. In the first case the error is found while the snapshot register
holds a drain that waits behind a 240-cell walk, and a 3-cell packet of
ingress port 3 joins the blocked queue before the flush takes its cells.
In the second, two queues of different priorities find their errors in
one cycle. In the third, a flush and a parity error found by a drain
walk fall in one cycle. The cycle of the walker's error cannot be seen
at the ports, so the flushed packet is offered at 19 offsets in turn,
with a reset before each.

2.12 Drain waits
================

A queue due for a drain waits for the walks ahead of it. The
credits_watchdog run measures that wait at the ports with ``pfc_xoff``.
A drained queue is the only queue of its ingress port and priority, and
PFC_HIGH 1 sets its bit, so the bit falls when the drain frees the
cells. The wait is counted from the due cycle, the cycle of the
packet's last cell plus WATCHDOG_PERIOD, to the first cycle in which
the bit is seen clear. It therefore includes the splice, the drain's
start and the lag of ``pfc_xoff`` of up to 8 cycles. The figures are
listed in the following table.

====================================  ===================================================
Figure                                Case
====================================  ===================================================
watchdog_wait_alone_cycles            largest wait of 31 queues drained one at a time
                                      (2 cells, WATCHDOG_PERIOD 20)
watchdog_wait_behind_walk_cycles      wait of the queue that falls due during the
                                      240-cell drain of section 2.6 (3 cells,
                                      WATCHDOG_PERIOD 100)
====================================  ===================================================

2.13 Stored errors on every read channel
========================================

Each read channel of a partition has its own decoders, one for each
64-bit word of the cell and one for the metadata. The errors run plants
stored-bit errors through the SRAM models in eight passes, one for each
channel of each partition. A pass enables with BANK_ENABLE only the two
sub-banks that its channel reads (bank[0] equal to the channel) and
offers 78 single-cell packets on ingress port 2, one every other cycle.
A cell a cycle into the sub-banks of one channel fills the link write
queue of its link macro, and a refused cell would shift the planted
errors onto the next cell. The cells of a pass are listed in the
following table.

=====  ==================================================================  ==============
Cells  Planted errors                                                      Read reports
=====  ==================================================================  ==============
64     data bit k of all four words (k = 0 to 63), with metadata bit k     corrected
       (k below 14) or metadata check bit k - 14 (k from 14 to 19)
8      check bit c of all four words (c = 0 to 7)                          corrected
4      two data bits, a data and a check bit, or two metadata bits         uncorrectable
2      three data bits in each of two words, with a syndrome that matches  uncorrectable
       no column
=====  ==================================================================  ==============

Every planted cell must be delivered, a corrected one with its data
intact and an uncorrectable one with ``eg_err``, and ECC_CORRECTED and
ECC_UNCORRECTABLE are read after every pass. A pass with all four
sub-banks of a partition enabled, as the run had before, leaves the
sub-bank of each cell to the allocator, so some positions were never
corrected on one of the channels.

2.14 Last credits of a queue
============================

A queue may send exactly as many cells as it holds credits, whether its
port takes one grant a cycle or two. In the credits_watchdog run the
queue of egress port 3 at priority 7 is paused at CREDIT_LIMIT 0 with
its MAC model holding every credit, while ingress traffic at 40 % load
keeps egress ports 0 to 2 busy, so egress port 3 may take second
grants. The queue of egress port 2 at priority 3 gets none of that
traffic, because the watchdog case that follows counts its cells. In
each of twelve rounds every ingress port adds a 3-cell packet to the
queue, and 30 cycles later the limit is raised from 0 to L, for L from
3 to 8 and again from 3 to 8. The queue must send exactly L cells
within 60 cycles, and CREDIT_COUNT must then read 0. The limit then
returns to 0 and the held credits are returned, which brings the count
back to 0 with the remaining cells still queued. After the last round
the limit is restored to 32 and the queue must empty. Whether the count
reaches 1 after two grants in one cycle depends on the placement of the
cells and was not measured.

2.15 Data injection on every ingress port
=========================================

A data injection written to ERROR_INJECT is applied by the allocator to
the lowest-numbered ingress port granted in a cycle, and each port has
its own term in that choice. The errors run therefore sends, after the
per-sub-bank errors, one single-cell packet with a single-bit injection
and one with a double-bit injection from each ingress port in turn, with
no other cell in flight. After each pair ERROR_INJECT must read 0,
ECC_CORRECTED and ECC_UNCORRECTABLE must each have risen by 1, and the
double-bit cell must leave with ``eg_err``. Before this case every
injection came from ingress ports 2 and 3.

2.16 One queue beside busy ports
================================

The single_queue run then checks the rate of one active queue while the other
three ports need a cell every cycle. Queue 3 of egress port 0 is paused
at CREDIT_LIMIT 0 and takes a backlog from ingress port 0. Ingress ports
1 to 3 offer a cell every cycle to the 24 queues of egress ports 1 to 3
at random, and every MAC returns each credit a fixed number of cycles R
after ``eg_valid``. The limit is then written to 32 while ingress port 0
offers the queue a cell every cycle, and egress port 0 must send 1,000
cells in the 1,000 cycles from the queue's first cell. The queue is then
emptied, and the run repeats these steps in the seven rounds listed in
the following table, for each of five draws of random traffic (3, 8,
19, 24 and 26), each after a reset. In rounds 0 to 5 the backlog is
1,200 cells in packets of 1 to 6 cells sent back to back. In round 6 it
is 600 one-cell packets, one in every eighth cycle, with a one-cell
packet to queue 1 of egress port 0, which has credit, in each of the
seven cycles between, and the limit is written 200 cycles after the
last of them, once queue 1 has emptied. Every run's cycle budget is
180,000 cycles.

=========  ====  ======================================  ===========================
Rounds     R     Packets of the busy ports, in cells     Backlog
=========  ====  ======================================  ===========================
0 and 3    4     1 to 4                                  1,200 cells, back to back
1 and 4    4     16                                      1,200 cells, back to back
2 and 5    8     1 to 4                                  1,200 cells, back to back
6          4     1 to 4                                  600 cells, one in 8 cycles
=========  ====  ======================================  ===========================

The run prints the lowest count of all rounds as single_busy_per_kcycle,
which must be 1,000.

2.17 Strict priority
====================

After its throughput windows and a reset, the four_single run releases
queues of one egress port that were filled while paused at CREDIT_LIMIT
0, and no cell may leave the port while a queue of higher priority in
the release still holds cells. Priorities 7 and 6 of egress port 1 take
24 cells each, in packets of 1 to 5 cells from random ingress ports, and
their limits are written to 32 together and then 3, 6, 9 and 12 cycles
apart, while the replies of these writes let the port take second
grants. The eight queues of egress port 2 take 12 cells each and are
released highest first. Last, priorities 7 and 6 of egress port 1 are
released while streams on the other three ports take the read channels.

2.18 Credits that meet a limit write
====================================

The credits_watchdog run returns a credit two and three edges after the
edge that samples a CREDIT_LIMIT write of its queue, and reads
CREDIT_COUNT at rest, which must equal the last limit written. The cases
are a limit lowered from 27 to 21 with one cell at the MAC, a limit
raised from 21 to 27 with a credit at the old limit, two writes in a row
(27 to 21, then 24), and CREDIT_LIMIT[0][7] written from 32 to 1 while
the credit of an earlier reply is on its way, after which replies must
still be sent. Each case takes a queue of its own.

The run then releases every queue by odd limits, in two rounds a queue
with its MAC model holding every credit. In each round every ingress
port adds a 2-cell packet to the queue, and the limit is raised from 0
to L, 3 in the first round and 7 in the second. A count of 3 spent by
two grants leaves 1, which allows one more grant only. A port takes a
second grant only while another port is busy. For egress ports 1 to 3
the reply of the limit write is in flight on egress port 0 when the
count rises. For egress port 0 the reply is held back by a count of 0 on
queue 7, so that it takes none of the port's cycles, and a paused queue
of egress port 1 gets one credit by the management write just ahead of
the queue's own, so that its cell is in flight when the queue starts
and takes no read channel after that. The queue must send exactly L cells within 60 cycles, and
CREDIT_COUNT must read 0 then and again after the limit returns to 0
with the held credits. Each queue is emptied at the reset limit after its
second round.

Queue 7 shares its credits with the replies, which rank above it. It is
paused at a limit of 1, which the reply of that write spends, is given
16 cells, and is released by limits L of 4 to 9 in turn while a stream
to egress port 1 keeps another port busy. The queue must send exactly
L - 2 cells besides the write's reply.

2.19 Write order at link macro 2
================================

A link write queue passes its packet links and splices to the macro
before its free-chain pushes (plan, section 5.4), and its free space
decides which cells are refused (section 2.3). At its end the
link_hazards run checks that order at link macro 2, which holds the
entries of sub-banks 4 and 6, in six rounds. Each round begins with
the run's final checks and a reset, so the free lists hand out their
never-used rows in order, the round does not depend on the traffic
before it, and it gave the same counts at seeds 5, 11, 23 and 42. In
rounds 1 to 4 four paused queues of egress port 2 take four single
cells each, so that every chain tail lies in macro 2, and a paused queue
of egress port 1 then takes the cells to be freed. Its release is timed
from the reply of the last BANK_ENABLE write, because a wait for quiet
ports ends with the random credit return of that reply. The queue sends
a cell a cycle, its free lists push every freed cell onto macro 2, and
its dequeues read the words of the rows just pushed, so the pushes wait
and fill the write queue. A stream of single cells then splices onto
the four queues, starting a given offset after the release. Rounds 5
and 6 do the same with sixteen paused queues of egress ports 2 and 3,
all 64 tails and 16 freed cells in sub-bank 6, and sub-banks 4 and 6
disabled for the stream, so that no new cell or tail lies in macro 2
whichever partitions the allocator gives the cells: the four ingress
ports each send a single cell a cycle for 16 cycles, and every one of
the 64 cells needs a splice link in macro 2. The rounds are listed in
the following table.

=====  ==========================================================  ======  ==============  =============
Round  Cells                                                       Offset  DROP_LINK_FULL  Lengths
=====  ==========================================================  ======  ==============  =============
1      tails and 16 freed cells in sub-bank 6, then 55 cells on    1       30              19, 9, 10, 11
       ingress ports 0 to 2 and two 4-cell packets on port 3,
       with sub-banks 4 and 6 and partitions 0, 2 and 3 enabled
2      as round 1                                                  2       30              13, 13, 9, 14
3      as round 1                                                  3       34              14, 12, 11, 8
4      tails in sub-bank 4 and 24 freed cells in sub-banks 4 and   26      8               7, 5, 4, 4
       6, then 16 cells on ports 0 to 3 with partition 1 disabled
5      64 tails and 16 freed cells in sub-bank 6, then 64 cells    2       48              80 in all
       on ports 0 to 3 with sub-banks 4 and 6 disabled
6      as round 5                                                  6       50              78 in all
=====  ==========================================================  ======  ==============  =============

In rounds 1 to 3 and 5 to 6 pushes and splices wait side by side, and a
push that a splice has just left room for can stand in a lower entry
than splices that still wait; those splices must reach the macro first.
In round 4 the write queue holds pushes alone when the stream starts,
and the round fixes the order among the pushes, the push in the lowest
entry first, which the plan leaves free. A round checks the rise of
DROP_LINK_FULL and the queue lengths exactly (rounds 5 and 6 their
sum), and the final checks that follow require every other cell to be
delivered. The counts are those of the RTL, so a change of the
allocator or of the RTL's timing moves them; the stimuli and offsets
were found by trying them on the copies of section 3.10.

2.20 Drain snapshot beside a splice
===================================

A drain or flush snapshot counts the cells of its queue from three
registers of the queue manager: the length, the cells of the splices
registered in the cycle before (``added``), which reach the length at
the next edge, and the splice register. Which of them holds a packet at
the snapshot depends on the cycle of its last cell. At the end of the
credits_watchdog run, with all other traffic stopped, the queue of
egress port 3 at priority 2 is paused at a limit of 0 with
WATCHDOG_PERIOD 20. In each trial it takes a 2-cell packet on ingress
port 1 and a 3-cell packet on ingress port 2, whose last cell follows
that of the first packet by 16 to 28 cycles, one offset per trial. The
drain start is fixed by the first packet, so the offsets move the
second packet through all three registers. On the RTL it is in the
length at offsets up to 21, in ``added`` at 22 and in the splice
register at 23, and from 24 on it is drained on its own 20 cycles after
the first. In every trial DRAINED must rise by exactly 5, FREE_COUNT
must read as it did before the case, and QUEUE_LENGTH of the queue must
read 0. The case adds about 2,300 cycles to the run.

2.21 Due edge of the watchdog
=============================

A queue is due for a drain when it has stayed paused for
WATCHDOG_PERIOD cycles (interface, section 6.6). At the end of the
credits_watchdog run, with all other traffic stopped, the queue of
egress port 2 at priority 4 is set to CREDIT_LIMIT 1, sends one cell
whose credit its MAC model holds, and so stands at a credit count of 0.
In each trial it takes a one-cell packet on ingress port 1, whose cell
is sampled at edge s, and the held credit is sampled at edge s + g. By
the interface description the queue is drained when g is at least
WATCHDOG_PERIOD + 5 and sends its cell when g is less. The trials take
WATCHDOG_PERIOD 1, 3, 20 and 200, each with g one below that edge and g
at it, and each checks that DRAINED rose by exactly 1 and no cell left,
or that DRAINED stayed and the cell left. A period counted one cycle
long fails the second trial of each pair, and one counted one cycle
short the first trial at periods 3, 20 and 200; at period 1 the count
has no shorter setting. The case adds about 2,300 cycles to the run.

An uncommitted copy of the bench swept g from the larger of 1 and
WATCHDOG_PERIOD - 6 to WATCHDOG_PERIOD + 8 at periods 1, 2, 3, 5, 20 and 200 on the RTL (seed
5, four-state simulator): the queue was drained from g = WATCHDOG_PERIOD
+ 5 on at each period, and at no smaller g.

2.22 One queue beside two or three busy ports
=============================================

At the end of the single_queue run five draws check one active queue
while two or three other ingress ports keep the other egress ports busy.
Each draw starts from a reset, and its number seeds the traffic and
picks the feed (the number modulo 5), the egress port e and the
priority p, from 1 to 6. Queue [e][p] is paused at CREDIT_LIMIT 0 and
takes 1,200 cells in one of the five feeds listed in the following
table, while the busy ports send packets of 1 to 4 cells to the 24
queues of the other egress ports. Port numbers count modulo 4 from e.
Every MAC returns each credit 4 cycles after ``eg_valid``.

====  ==========================================================  ===============================
Feed  Backlog                                                     Busy ingress ports
====  ==========================================================  ===============================
0     ingress e, packets of 1 to 6 cells back to back             e+1 and e+2 in every cycle,
                                                                  e+3 idle
1     as feed 0                                                   e+1 to e+3, each offering a
                                                                  cell in 60 % of cycles
2     ingress e and e+1, 600 cells each in 3-cell packets back    e+2 and e+3 in every cycle
      to back
3     as feed 2, in packets of 1 to 6 cells back to back          e+2 and e+3 in every cycle
4     as feed 2, a 2-cell packet in every fourth cycle with       e+2 and e+3 in every cycle
      one-cell packets to queue [e][p-1], which has credit, in
      the two cycles between
====  ==========================================================  ===============================

200 cycles after the last backlog cell, ingress port e goes on offering
the queue a cell in every cycle, in packets of 1 to 4 cells, and the
queue's limit is written back to 32. Egress port e must send a cell of
the queue in each of the 1,000 cycles that begin 200 cycles after the
queue's first cell, so that its start from an empty run-ahead buffer is
left out, and the queue must hold cells throughout. The draws are 70,
211, 342, 1,178 and 224, one for each feed. The run prints the lowest
count of the five draws as partial_busy_per_kcycle, which must be
1,000. The draws add about 20,000 cycles to the run.

--------------------------------------------------
3. Mutants
--------------------------------------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in
control logic, and runs the bench on each. The results below were made
with the bench before the cases of sections 2.7 to 2.12 and the port
ranking case of section 2.1. The mutant and coverage checks have not
been run with the present bench. All benches below met the
same 50 mutants, drawn from the frozen RTL. The RTL of the last two
rows has the free-list hold of section 3.4. Their checks drew 50 mutants
too, and mutants 8 and 17 were the same changes as before. Whether the
other 48 were the same was not compared. The results, from the
sign-off checks named on each commit, are listed in the following
table.

===========================  ============  ================  ==========  ============
Bench                        All (of 30)   Control (of 20)   Lines       Branches
===========================  ============  ================  ==========  ============
12 runs, commit b44333e      26 (86.7 %)   16 (80.0 %)       99.40 %     98.68 %
12 runs, commit d9df968      26 (86.7 %)   19 (95.0 %)       99.40 %     98.68 %
12 runs, commit 48ed064      28 (93.3 %)   19 (95.0 %)       not run     not run
12 runs, commit 8707a5a      28 (93.3 %)   20 (100 %)        99.40 %     98.68 %
12 runs, commit 04f822e      28 (93.3 %)   20 (100 %)        99.40 %     98.68 %
12 runs, commit 1791920      28 (93.3 %)   20 (100 %)        99.40 %     98.68 %
12 runs, commit e046949      29 (96.7 %)   20 (100 %)        99.40 %     98.68 %
===========================  ============  ================  ==========  ============

The first two rows and rows four to six come from the bench, coverage
and mutant checks, the sixth from the slice's whole sign-off run 58b. The
last row comes from those three checks alone, run with ``--only`` and
``-j 2`` on a working tree with the content of commit e046949, which adds
the case of section 2.5. Its only survivor is mutant 17. The third comes from the mutant check alone, which was run twice
with ``-j 2``, on commit ce60561 before the cases of sections 2.3 and
2.4 and on commit 48ed064 with them. It found mutant 106 still alive,
and the case of section 2.3 was changed for it in commit 222d61e. Before
the bench of commit 319f2b1 had a sign-off run, mutants 2, 8, 29 and 106
were applied by hand, each exactly as the check's mutant list states, to
a copy of the RTL outside the repository, and all 12 runs were made on
each in the simulator. Mutants 2, 29 and 106 fail the link_hazards run
and mutant 8 passes every run, which the sign-off run on commit 8707a5a,
whose bench is that of commit 319f2b1, confirmed with 28 of 30 and 20 of
20. Its survivors are mutants 8 and 17. The bench figures of the
uniform, single_queue, four_single and latency runs are unchanged by the
new cases, and all 12 runs take 12.5 s together in the simulator on the
RTL (make bench).

The survivors of the draw before commit 48ed064, with mutant 96 of the
draw on the RTL of commit 81f1d77, and their outcome are listed in the
following table.

====  ===============================  ===========================================  ===================
No.   Line                             Mutation                                     Outcome
====  ===============================  ===========================================  ===================
2     link port, ``fill_push``         an urgent push into slot 3 is not placed     link_hazards
8     free list, ``fetch_pending``     a successor fetch is issued twice            link_hazards
17    ingress crossbar, ``wr_valid``   not reset                                    equivalent
29    queue manager, ``writes_fit``    same-queue refusal without a splice          link_hazards
96    queue manager, ``start_free``    ``~snap_go`` held at 1 (line 896)            equivalent
98    free list, ``fetch_request``     fetch with one chain cell                    errors
101   scheduler, ``rotate``            tie-break pointer held at 0                  single_queue
104   free list, ``fetch_request``     fetch with any chain count                   errors
106   link port, ``slot_held``         write of a refused cell in slot 0 kept       link_hazards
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

3.2 Link write queue mutants
============================

Mutants 29 and 106 change only which cells are refused for want of link
write space. Mutant 29 refuses the cell of ingress port 2 whenever the
cell of port 1 for the same queue is refused, splice or not. Mutant 106
keeps the write of a cell refused at link macro 5 in its write queue
when that write sits in slot 0. Both are counted in DROP_LINK_FULL like
legal refusals, so only a case that fixes every refusal, as that of
section 2.3, catches them. In the sign-off run on commit 48ed064 the
case left its refused write in slot 3, and mutant 106 survived. The
refused cell of cycle c + 2 places it in slot 0. The first failing lines
of the link_hazards run are listed in the following table, from the
sign-off run on commit 48ed064 for mutant 2 and from the hand-applied
mutants on commit 319f2b1 for all three.

======  ======================================================================================
Mutant  First failing lines
======  ======================================================================================
29      ``register 00000096 read value 00000005, expected 00000011``, ``DROP_LINK_FULL rose by
        16, expected 4``, ``packet 912 of ingress 2 (12 cells) not delivered``
106     ``register 00000096 read value 0000000f, expected 00000011``, ``DROP_LINK_FULL rose by
        6, expected 4``, ``packet 915 of ingress 3 (2 cells) not delivered``
2       ``packet 1290 left egress 3 priority 3 twice or out of order``, in the handout of
        section 2.4 (commit 48ed064: ``packet 1277 ...``, the same check)
======  ======================================================================================

Mutant 2 places no urgent push of the free list of sub-bank 2 in
partition 0 into slot 3 of the write queue of link macro 0 when the free
list of sub-bank 0 asks for a push in the same cycle. The list then
takes the push as made, and its chain later follows the stale link of
the pushed cell. Slot 3 is the highest empty slot only when a packet
link or splice has just left it and slot 4 still holds a write, which
the burst of splices in section 2.4 brings about in one of its two
releases. A probe in the copy of the RTL found no such cycle in any
other run. The timing of the releases was found by trying offsets with
that probe, and it depends on the state that the earlier cases of the
run leave, so a change ahead of it in the run can lose the mutant again.

3.3 Repeated free-chain fetch
=============================

Mutant 8 keeps the successor fetch of the free list of sub-bank 2 in
partition 2 (list 10) from staying pending, so the link of its chain
head is read again in the cycle after the first read. The second result
finds the successor register already filled, or after a parity error a
new head, and is dropped. The extra read also leaves the fetch pending
in the cycle after the next pop, so that fetch waits a cycle, and the
chain hands out a cell every fourth cycle instead of every third. No run
caught the mutant before the case of section 2.5.

The mutant was applied by hand to a copy of the RTL, to list 10 alone,
as the flipped select in the check's mutated netlist gives it, and all
12 runs were made on it in the simulator. Only link_hazards failed, in
the second round of the case, with the following lines::

   register 0000009a  read value 000000ef, expected 00000100
   sub-bank 10 alone, round 1: 33 of 272 cells dropped, expected 16

The first round passes on the mutant, because the chain is short then.
In a probe of that copy the mutant made 546 fetch grants in the case
against 287 on the RTL.

3.4 Free-list FIFO overflow
===========================

While the case of section 2.4 was tuned, a probe in a copy of the RTL
of commit c656a1d showed the recycle FIFO of a free list, then 4 cells
deep, holding more than 4 cells. In the fill run its count reached 7 in
partition 0, sub-bank 3, from cycle 9,339, while the list's urgent push
found every entry of its link macro's write queue held and dequeues kept
freeing cells into it. The cells written over were lost to the free
list but still counted in FREE_COUNT. A second pass of the fill run's
per-partition fills showed the loss at the ports, as listed in the
following table.

=========  ======================  ========================
Partition  Cells taken (of 1,024)  FREE_COUNT read
=========  ======================  ========================
0          1,016                   3,080 (3,072 expected)
1          1,016                   3,080 (3,072 expected)
2          1,008                   3,088 (3,072 expected)
3          1,024                   3,072
=========  ======================  ========================

A second probe, a display in every free list and link port of a copy of
that RTL, ran the fill run with two passes. It reported 42 cycles in
which an urgent push was refused, at every link macro but macro 0, and
in all of them the write queue held only free-chain pushes, with no cell
write waiting. In 41 of them the macro wrote one entry in that cycle.
A write queue drains one entry a cycle, and the dequeues of a partition
can free one cell a cycle into the two lists of one macro, so a reserved
slot did not keep the FIFO from filling.

The RTL then held a partition's dequeues while a FIFO of one of its
lists held 4 cells or more, and the FIFO got 8 cells. The hold as it
stands is given in the plan, section 5.3. The list's push is urgent from 4 cells on. The fill run takes
each partition's cells three times, so that the cells freed by two
drains are all taken again; the bench runs three passes by default
(``+fill_passes=N``). For it the bench's cycle budget, one limit for
every run, grew from 40,000 to 50,000 cycles, so a run that hangs is now
stopped 10,000 cycles later. No bound of the FIFO count is proved: the
hold acts on a registered count, up to three selected cells are still in
flight, and refused cells may return meanwhile. The following runs were
made on copies of the RTL and the bench, which were not kept.

- RTL of c656a1d, fill with two passes: fails with nine errors (cells
  missing).
- Hold in place, the twelve runs with two fill passes and a display of
  each list's largest count: all pass, and the largest count is 4
  (uniform, single_queue, link_hazards and fill).
- Hold removed, FIFO of 8, the same runs of fill and link_hazards: both
  pass, with counts up to 11 in fill and 15 (the counter's top) in
  link_hazards, so cells are lost.
- Hold removed, fill with three passes: fails with 344 errors.
- Hold in place, fill with three passes: passes (``make bench``).

With the hold removed, the release of the handout queue in section 2.4
still overflows a FIFO, and nothing is allocated from it after that, so
link_hazards does not see the loss. Only the fill run does.

3.5 Drain start beside a snapshot
=================================

Mutant 96 of the draw on the RTL of commit 81f1d77 holds ``~snap_go`` at
1 in ``start_free`` of the queue manager (line 896), the condition under
which a due queue is held for its drain. The mutant is equivalent. A
queue is picked for its snapshot only while it is held, and its hold is
cleared at the edge that ends the ``snap_go`` cycle, so the picked queue
is still held throughout that cycle. The term ``hold == '0`` then keeps
``start_free`` low with or without ``~snap_go``. Both registers that
``start_free`` drives (``hold`` and ``start_turn``) are reset, so no
port can differ once reset has acted. No test can catch the mutant, and
no case was added for it.

A property check of the queue manager alone (``make formal``), with
every input free, binds two assertions into the RTL: ``hold`` is set for
the queue of every ``snap_go`` cycle, and ``start_free`` equals the
mutant's expression in every cycle after the first reset. PDR proves
both in about 30 s. The same check with ``hold == '0`` left out of the
mutant's expression must fail, and fails at step 3.

The mutant was also applied by hand to a copy of the RTL, which was not
kept, with a count of the cycles in which the mutant's ``start_free``
differs from the RTL's expression. All 12 runs pass with the bench
figures unchanged, and the count is 0 in every run. In 231 cycles of the
credits_watchdog run another queue is due in a ``snap_go`` cycle, which
is the case the mutant appears to open.

The check's own proof of this mutant gave no answer (its log is empty),
so the check counts the mutant as a survivor. The draw of run 59b
caught 19 of 20 in control logic with it.

3.6 Decoder and return bus mutants
==================================

The partition's mutant check on commit 03ae247 (run 79), with this
bench and the partition's RTL, met its thresholds and left the survivors
listed in the following table. Their outcome is that of the bench with
the passes of section 2.13.

====  ================================  ==================================================  ==========
No.   Line                              Mutation                                            Outcome
====  ================================  ==================================================  ==========
0     ECC decode, ``flip`` (line 26)    bit 29 of word 3 on channel 1 stuck at 0            errors
9     ECC decode, ``flip`` (line 26)    syndrome bit 0 inverted in a column match of word   errors
                                        1 on channel 0
25    ECC decode, ``flip`` (line 26)    bit 3 of a 4-bit column constant inverted, word 1   errors
                                        on channel 1
102   partition, ``return_valid``       channel 0 register not reset (line 239)             equivalent
====  ================================  ==================================================  ==========

Mutants 0, 9 and 25 each stop the correction of one bit position of one
word on one channel. The earlier passes enabled all four sub-banks of a
partition, and the cells with those positions were read on the other
channel. The mutants were applied by hand to a copy of the RTL outside
the repository, selected at run time, with the decoder instance as its
parameter. The check names no bit for mutants 9 and 25, so mutant 9 was
run on each of the 64 column matches and mutant 25 on the four whose
constant is 4 bits wide after width reduction (bits 0 to 3). All 69
runs of the errors run failed. The planted cell of the mutated position
leaves with ``eg_err``, and the run reports it as not delivered in all
four passes of the mutated channel. For mutant 9 at bit 63 that
``eg_err`` is taken for the next uncorrectable cell of the first pass,
and the cells after it fail as out of order. The first failing lines
are listed in the following table. The same copy
with no mutant selected passes the errors and reset runs.

======  ===================  ==================================================================
Mutant  Position             First failing line
======  ===================  ==================================================================
0       bit 29               ``unexpected eg_err on egress 3 priority 2`` (cycle 878), then
                             ``planted cell 29 of 78 (packet 113) not delivered``
9       bit 29               ``unexpected eg_err on egress 3 priority 2`` (cycle 586)
9       bit 63               ``byte count of cell 0 of packet 78 changed`` (cycle 654)
25      bits 0 to 3          ``unexpected eg_err on egress 3 priority 2`` (cycles 820 to 826)
======  ===================  ==================================================================

Mutant 102 is equivalent. It lets the channel 0 ``return_valid``
follow ``select_valid`` during reset. Every term of ``select_valid`` is
a sub-bank's ``read_valid``, which is reset by the same ``reset_n``, so
``select_valid`` is low from the second edge of a reset on and the
mutant's register is low again from the third. The register differs
only after the first edge of a reset with a read in flight, while
``check_valid`` is still held low by reset. It feeds ``check_valid``
and the clock gate of the syndrome register, and the extra load of that
register is never seen, since ``response_data`` and ``response_meta``
load only with ``check_valid``. A difference at the ports needs
``reset_n`` low for exactly one edge, so ``rst_n`` low for one cycle,
against the 16 cycles that the interface requires (section 9).

Two checks support the argument. A property check of a copy of the
partition, with its SRAMs and clock gates replaced by stubs and every
input free, proves that after a first reset of two edges the mutant's
register equals the real one whenever ``reset_n`` is high, if every
reset at ``rst_n`` lasts at least two cycles. The same check without that
assumption fails at step 7. All 12 runs pass on the mutant applied by
hand, and a count of the cycles in which the mutant's register differs
from the real one found 3 such cycles in the reset run (partitions 2
and 3) and 2 in the reset_min run (partitions 0 and 1), all with
``reset_n`` low, and none in the other runs. Reads were therefore in
flight on channel 0 when those resets began.

With the passes of section 2.13 all 12 runs pass on the RTL with the
bench figures unchanged, and take 22.0 s together in the simulator
(make bench), 3.1 s of it in the errors run. No case was added for the mutant.

3.7 Slice survivors of run 80
=============================

The slice's whole sign-off run 80 on commit 03ae247 caught 25 of 30
mutants, below its threshold of 85 %. Four of its survivors were
examined with the cases of sections 2.2, 2.7 and 2.14, and their outcome
is listed in the following table.

====  ===============================  ==============================================  ===================
No.   Line                             Mutation                                        Outcome
====  ===============================  ==============================================  ===================
3     scheduler, ``second_ok``         no second grant from queue 30 (line 224)        four_single
15    credit, ``base_above``           bit 4 of queue 31's count inverted (line 48)    credits_watchdog
100   free list, ``fetch_request``     list 14 fetches with one chain cell (line 127)  not caught
109   free list, ``fetch_request``     list 15 fetches with any chain count            not caught
====  ===============================  ==============================================  ===================

The mutants were applied by hand to a copy of the RTL outside the
repository, selected at run time. Queue 30 is egress port 3 at priority
6, which no run streamed, so mutant 3 was never seen to withhold a
second grant. With egress port 3 streaming queue 30 in the four_single
run every port loses cycles, egress port 3 41 of the 2,000 in the first
window, and the run fails with ``four_single: egress 0 idle in 2 of 2000
cycles with its queue backlogged, first in cycle 2467``. The check names
no comparison for mutant 15, so the bit was inverted in each of the
four tests of ``base_above`` alone and in all four together. The
earlier credit cases never left queue 31 with cells waiting and a count
near zero. With the rounds of section 2.14 the mutant fails the run with
``egress 3 priority 7 sent a cell without a credit`` in every variant,
first in cycle 718 for the test against 0 and for all four together,
and in cycles 1,104, 748 and 1,793 for the tests against 1, 2 and 3.
With the six rounds of an earlier draft, beside traffic to egress ports
0 and 1 only, the test against 3 passed. The same copy with no mutant
selected passes the four_single and credits_watchdog runs.

Mutants 100 and 109 survive. A display in the copy showed that both
read the link of the lone chain cell during the pause of section 2.2
in sub-banks 14 and 15, and that the read returned row 2 with good
parity and a link to row 6. The injected error therefore lies on another
cell of the flushed queue there, and a read of a good entry at the
bottom of the chain changes nothing at the ports. A case that places the
bad entry at the bottom in these two sub-banks was not written.

With these cases all 12 runs pass on the RTL with the bench figures
unchanged, and take 17.3 s together in the simulator (make bench).

3.8 Allocator and link port survivors of run 80
===============================================

The slice's whole sign-off run 80 on commit 03ae247 caught 25 of 30
mutants (83.3 %). Three of its survivors lie in the allocator and the
link ports. The check names the line of a mutant but not the pass of
the loop that holds the changed term, so each mutant was applied by hand
to a copy of the RTL outside the repository, selected at run time,
once for every pass that it could be in. Their outcomes are listed in
the following table.

====  ===================================  ===================================================  ===========
No.   Line                                 Mutation                                             Outcome
====  ===================================  ===================================================  ===========
12    allocator, ``inject_here``           bit 1 of the injection field inverted in the test    errors
      (line 196)                           for an injection, for one ingress port
1     link port 0, ``fill_push``           bit 1 of ``order`` stuck at 0 in the slot match of   not caught
      (line 368)                           one push pass
106   link port 2, ``choose_slot``         a free-chain push in one slot ranked with the        not caught
      (line 224)                           packet links
====  ===================================  ===================================================  ===========

Mutant 12 makes the allocator see no injection while ERROR_INJECT holds
2, for cells of the ingress port whose pass holds the term, so no
double-bit error is written. Every double-bit injection of the errors
run came from ingress port 2, so the mutant survives on ports 0, 1 and
3. With the case of section 2.15 the errors run fails on every port, and
the copy with no mutant selected passes. The first failing lines are
listed in the following table.

====  ==========================================================================================
Port  First failing line
====  ==========================================================================================
0     ``cycle 6951: cell 0 of packet 679 left without the eg_err of its uncorrectable error``
1     ``cycle 7103: cell 0 of packet 681 left without the eg_err of its uncorrectable error``
2     ``cycle 247: cell 0 of packet 3 left without the eg_err of its uncorrectable error``
3     ``cycle 7407: cell 0 of packet 685 left without the eg_err of its uncorrectable error``
====  ==========================================================================================

In ``fill_push`` the count ``order`` numbers the pushes placed in one
cycle, in four passes: the urgent push of list 0, that of list 1, then
the other push of list 0 and that of list 1. Mutant 1 drops bit 1 of
the count in the slot match of one pass. A second push placed in that
pass then misses the second slot from the top and is written into every
held slot and every lower empty slot, so waiting link writes are lost.
In the first pass the count never exceeds 1, so the mutant is
equivalent there. A probe in the copy found 9 cycles of the
link_hazards run and 25 of the credits_watchdog run in which link macro
0 placed two pushes, all in the fourth pass. The mutant in that pass,
and in all four at once, fails link_hazards, with cells handed out
twice at the end of the case of section 2.4, so the survivor lies in
the second or third pass. Both need a push of list 1 that is urgent while a second push is
placed in the same cycle. Random traffic on sub-banks 0 and 2 alone,
and with other partitions enabled, at loads from 15 to 100 % and
packets of 1 to 12 cells, gave 6 to 17 more such cycles in six trials,
again all in the fourth pass. A write queue held full by link writes
drains one entry a cycle, and the first urgent push takes each entry as
it empties, so two pushes with an urgent one fit in one cycle only when
two entries come free at once, by refused link writes, while both lists
wait. No case was built for this. One trial, with sub-banks 0, 2, 4 and
6 at 100 % load, made the case of section 2.3 fail on the RTL, because
that case depends on the state left by the traffic before it, so such
traffic must not precede it.

Mutant 106 lets a free-chain push in one slot of link macro 2's write
queue be chosen for the issue register as if it were a packet link.
Lanes take the lowest empty slots and pushes the highest, so the choice
differs only for a push placed below waiting links. The order of the
writes is otherwise free: every read is forwarded from the waiting
writes, a slot that a younger write of the same entry supersedes no
longer counts, and the issue register is always older than any slot.
The occupancy of the queue, and with it the link write space, changes
only when the chosen write waits a cycle for a read of its word, or when
a push cancels a waiting link write of the same entry. The mutant is
therefore not equivalent, but only a case that fixes every refusal at
macro 2 cycle by cycle, as section 2.3 does at macro 5, with such a read
at the deciding cycle, can catch it. A probe counted the cycles in which
the mutant's choice would differ in any slot. There were none in the
uniform, credits_watchdog, errors, link_hazards and fill runs and 3 in
four_single, and link_hazards passes with the mutant in each of the
eight slots. No case was built for it then. The case of section 2.19
catches it (section 3.9).

With the case of section 2.15 all 12 runs pass on the RTL with the
bench figures of section 6 unchanged, and take 21.2 s together in the
simulator (make bench), 2.4 s of it in the errors run.

3.9 Slice survivors on the mended RTL
=====================================

The slice's mutant checks of runs 98 and 101 drew their mutants from the
mended RTL. Run 98, with the bench of commit b3961ce, caught 27 of 30
and 16 of 20 in control logic. Run 101, with the cases of sections 2.7
and 2.18 added in commits 0d8c0de and c93a3bb, caught 28 of 30 (93.3 %,
mutant 19 proved equivalent by the check) and 16 of 20 (80 %). Run 110,
with the cases of sections 2.18 to 2.20 as they are now (commit
9494f59), caught 29 of 30 (96.7 %) and 19 of 20 (95 %). The survivors of
these runs are listed in the following table, with mutant 105, which
run 105 left alive after the odd limits on every queue moved the
full-load drains that had caught it.

====  ===============================  ==============================================  ====================
No.   Line                             Mutation                                        Outcome
====  ===============================  ==============================================  ====================
3     scheduler, ``second_ok``         no second grant from queue 30 (line 226)        four_single, run 101
15    credit, ``credit_two``           the double-spend branch left out of the flag    credits_watchdog,
                                                                                       run 110
17    ingress crossbar, ``wr_valid``   not reset                                       equivalent
98    queue manager, ``start_free``    ``~snap_go`` held at 1 (line 922)               equivalent
100   free list, ``fetch_request``     list 14 fetches with one chain cell (line 131)  errors, run 110
105   queue manager, ``snap_go``       ``snap_length_added`` never loaded (line 1006)  credits_watchdog,
                                                                                       run 110
106   link port, ``choose_slot``       a push in one entry of link macro 2 ranked      link_hazards, run 110
                                       with the packet links (line 224)
109   free list, ``fetch_request``     list 15 fetches with any chain count            errors, run 110
====  ===============================  ==============================================  ====================

The ranking kept egress port 3 at about 11 cells in flight in the
four_single windows while the other ports ran ahead to 20, so it won
every channel and mutant 3 never cost it a cycle. The second-grant
windows of section 2.7 catch it.

For mutant 15 the check names the line but not the queue whose flag is
changed. A copy of the credit block in which one queue's second-grant
flag takes the default branch after a double spend was made by hand
outside the repository, with the queue selected at run time, and the
credits_watchdog run was made in the simulator once for each of the 32
queues. With the case of section 2.18 as it was in commit c93a3bb, which
released only queue 29, the run failed for queues 29 and 31 and passed
for the other 30. With that case on every queue (section 2.18) the run
fails for all 32 queues, with ``egress E priority P sent a cell without
a credit`` and ``queue Q sent 4 cells on 3 credits with every credit
held``, at seeds 5, 9, 13, 17, 21 and 25, and passes at each of these
seeds with no queue changed.

Mutants 100 and 109 were applied by hand to a copy of the free list
outside the repository, each to its own list and selected at run time.
In the two-state simulation of ``make bench`` both copies pass the
errors run of commit a541b19 at seeds 7, 1, 2 and 3, and so do copies
with either mutation moved to list 12 or 13. The case of section 2.2
thus missed the bottom of the chain in all four sub-banks. Cell
numbering and hand-out order are the same in each of them, with cell n
in row n, and the old case flushed each queue at cell 1 and freed cells
0 to 3 by their dequeues. The cause is the fourth queue chain. The
splice of cell 5 writes the entry of cell 1, which stays in the FIFO and
is handed out next, and the lone chain cell is cell 2, whose entry holds
the good link to cell 6 that the display of section 3.7 showed. With the
error on the splice of cell 6 both mutants fail the errors run at the
same seeds, in the check after the pause, and the copy with no mutant
passes. The first failing lines at seed 7 are listed in the following
table.

======  ====  ======  ================================================================
Mutant  List  Cycle   First failing line
======  ====  ======  ================================================================
100     14    16,333  ``register 00000004 read value 00000002, expected 00000000``
109     15    19,018  ``register 00000004 read value 00000002, expected 00000000``
======  ====  ======  ================================================================

In a four-state simulation both mutants already fail the old bench in
the stored-bit error cases of section 2.13 (mutant 100 with ``planted
cell 11 of 78 (packet 485) not delivered``), because their fetches read
link entries that were never written and return unknown values. The
two-state simulation reads such an entry as 0, with good parity, and so
does the four-state one with its registers and memories starting at 0,
which gives the outcomes above. With the case all 12 runs pass on the
RTL in both simulations, with the bench figures unchanged.

Mutant 106 sets the term ``~slot_free_push[j]`` to 1 in the slot choice
of link macro 2, so that a free-chain push in entry j is chosen as if
it were a packet link. A copy of the link port with the term set in one
entry j of macro 2, selected at run time, was made by hand outside the
repository, and the link_hazards run was made in the simulator for each
j from 0 to 7 and for all eight entries at once. Without the case of
section 2.19 all nine pass at seeds 5, 11, 23 and 42. With it all nine
fail at these seeds, and the copy with no entry selected passes. The
first failing lines at seed 11 are listed in the following table.

======  ===================================================================================
Entry   First failing line
======  ===================================================================================
0, 2    ``write order at macro 2, offset 2: DROP_LINK_FULL rose by 42, expected 36``
1, 3    ``write order at macro 2, offset 2: DROP_LINK_FULL rose by 37, expected 36``
4       ``write order at macro 2, offset 3: DROP_LINK_FULL rose by 36, expected 35``
5       ``write order at macro 2, offset 2: DROP_LINK_FULL rose by 37, expected 36``
6       ``write order at macro 2, offset 26: DROP_LINK_FULL rose by 6, expected 8``
7       ``write order at macro 2, offset 26: DROP_LINK_FULL rose by 7, expected 8``
all     ``write order at macro 2, offset 2: DROP_LINK_FULL rose by 43, expected 36``
======  ===================================================================================

In the rounds at offsets 2 and 3 the mutant writes a fresh push ahead
of waiting splices. The push of a cell just dequeued shares its word with the
link that the chase of the next cell reads, so it waits a cycle in the
issue register, an entry comes free a cycle later, and more splices are
refused. At seed 11 a copy that sets the term only while a packet link
or splice waits fails for entries 0 to 5 and for all eight, and passes for
entries 6 and 7. A copy that sets it only while pushes alone wait fails
in the round of pushes alone for entries 4 to 7 and passes for the
others. Entry 7 is the highest, so its push never ranks above a waiting
link, and entries 6 and 7 are caught only because that round fixes the
order among pushes,
which the plan leaves free. The rounds depend on the rows handed out
after each reset and on their offsets, so a change of the RTL's timing
can lose the mutant again.

Mutant 105 of the control-logic draw holds ``snap_go`` at 0 in the
logic of ``snap_length_added`` in the queue manager (line 1006), so that
register keeps its reset value of 0 while the rest of the snapshot is
loaded. A snapshot then leaves out the cells in ``added``, and the walk
ends short of them, so they are neither drained nor sent and never
return to the free lists. Only a snapshot taken while a splice of the
same queue is in ``added`` shows it. The mutant was applied by hand to
a copy of the queue manager outside the repository, selected at run
time, with a count of such snapshots. The credits_watchdog run with the
bench of commit 07eb463 fails on the copy at seed 5 with ``FREE_COUNT
4077 after the drains, expected 4096``, after 4 such snapshots in the
full-load drains that take DRAINED past 16,384. With the bench of commit
bd65ccf, whose odd limits on every queue move those drains later, the
copy passes at seeds 5 and 18, where the count is 0. At 22 other seeds
from 1 to 37 the full-load drains take 1 to 6 such snapshots, and the
run fails in the same check. That check thus catches the mutant only
when the timing of the run gives such a snapshot. The case of section
2.20 takes one at offset 22 at each seed tried. The following table
gives, at each seed, the outcome of the copy with the bench of commit
bd65ccf in the four-state simulation, its first failing line with the
present bench, and the outcome of the RTL with the present bench. With
the present bench the two-state simulation of ``make bench`` gives the
same lines in the same cycles as the four-state one.

====  =======  ===================================================================  =====
Seed  bd65ccf  Copy with the mutant, present bench                                  RTL
====  =======  ===================================================================  =====
5     pass     cycle 51,573: ``splice 22 cycles after the first: DRAINED rose by    pass
               2, expected 5``
18    pass     cycle 55,788: the same line                                          pass
1     fail     cycle 57,313: ``FREE_COUNT 4087 after the drains, expected 4096``,   pass
               then the line of seed 5 in cycle 58,861
2     fail     cycle 56,878: ``FREE_COUNT 4075 after the drains, expected 4096``,   pass
               then the line of seed 5 in cycle 58,426
3     fail     cycle 57,300: ``FREE_COUNT 4094 after the drains, expected 4096``,   pass
               then the line of seed 5 in cycle 58,848
====  =======  ===================================================================  =====

3.10 Allocator and the write-order counts
=========================================

The allocator gives each ingress port the other bank[0] than its last
cell in the same partition, and its partition pointer runs through an
order of eight steps turned by a number drawn for every eight steps
(plan, section 6.5). The single_queue run passes with the five
partial_busy draws of section 2.22, each sending 1,000 cells; on the
allocator of commit 0ee675e, which kept bank[0] along each queue and
drew the pointer at every cycle, the run fails all five, with 999, 999,
998, 998 and 998 cells (seed 2, four-state simulator). Uncommitted
copies of the bench ran 4,000 draws of the five feeds and 160 rounds of
section 2.16 with the backlog in every n-th cycle, n from 1 to 16, in
ten draws; all sent 1,000 cells (``runs/240-allocator-port-sides.rst``).

The write-order case of section 2.19 depends on which cells reach
partition 1 in rounds 1 to 3, so their counts are those of this RTL.
The copy of the link port of section 3.9, with the term of mutant 106
set in one entry j of macro 2 or in all eight, selected at run time, was
run in the link_hazards run at seeds 5, 11, 23 and 42 on the RTL of
commit 3914713. The RTL passes at the four seeds, and the copies of all
entries but entry 3 fail at each of them; the copy of entry 3 passes.
Rounds 1 to 3 tell none of the copies from the RTL; the copies fail in
rounds 4 to 6. The copy with all eight entries set is the mutant of the
slice's check. The first failing lines at seed 11 are listed in the
following table.

======  ===================================================================================
Entry   First failing line
======  ===================================================================================
0, 2    ``splice burst at macro 2, offset 2: DROP_LINK_FULL rose by 49, expected 48``
1       ``splice burst at macro 2, offset 6: DROP_LINK_FULL rose by 51, expected 50``
3       none (passes)
4, 5    ``write order at macro 2, offset 26: DROP_LINK_FULL rose by 7, expected 8``
6       ``write order at macro 2, offset 26: DROP_LINK_FULL rose by 6, expected 8``
7       ``write order at macro 2, offset 26: DROP_LINK_FULL rose by 7, expected 8``
all     ``splice burst at macro 2, offset 2: DROP_LINK_FULL rose by 49, expected 48``
======  ===================================================================================

3.11 Watchdog due one cycle late or early
=========================================

The watchdog compares its count with the period as ``count + 1 >=
period``. A copy of the RTL outside the repository with ``>`` in its
place makes a paused queue due one cycle late. The bench of commit
1ff74f3 passed all 12 runs on that copy, at their seeds, in the
four-state simulator: its drain cases read DRAINED tens of cycles after the due
cycle, and the drain waits of section 2.12 have no bound that one cycle
crosses. With the case of section 2.21 the run fails on the copy with 4
errors, one at each period, the first being ``WATCHDOG_PERIOD 1, cell at
edge s, credit at edge s + 6: queue 20 not drained, expected it
drained``, and passes on the RTL. A second copy, with ``count + 2 >=
period``, makes a queue due one cycle early at every period but 1, and
fails the run with 3 errors, the first being ``WATCHDOG_PERIOD 3, cell
at edge s, credit at edge s + 7: queue 20 drained, expected it to send
its cell``. The first change is not among the sign-off
check's mutants, since the bench passed on it and the check's survivors
with that bench were mutants 17 and 98 (section 3.9).

--------------------------------------------------
4. Results on One Read Channel
--------------------------------------------------

The present bench was run with ``make bench`` on the RTL of commit
69936c7, which still has one read channel per partition, one grant per
port and no run-ahead buffers. Ten runs pass, and the two that check
the rules of the read channels fail, as expected. The results are
listed in the following table.

=================  =========  ====================================================================
Run                Verdict    Figures and first failing lines
=================  =========  ====================================================================
uniform            pass       accepted 4,000, delivered 3,788 cells per 1,000 cycles
single_queue       fail       single_queue_per_kcycle 1,000. ``egress 1 with no cell in flight
                              left in cycle 2247 beside a stream on its channel, expected 2227``
four_single        fail       2,901 cells per 1,000 cycles (ports 769, 715, 695, 722), 2,784 at
                              limit 28. ``four_single: egress 2 idle in 610 of 2000 cycles with
                              its queue backlogged, first in cycle 571``
admission_pfc      pass
credits_watchdog   pass       drain waits 15 cycles alone and 243 behind a walk
mgmt_load          pass
errors             pass
reset              pass
reset_min          pass
latency            pass       read latency 10, spread 0
link_hazards       pass
fill               pass
=================  =========  ====================================================================

The old scheduler lets the port with the longer queue choose first, so
the released cell of section 2.1 waits until the stream on its channel
has ended. With one read per partition and no way to catch up after a
conflict, each of the four single queues loses 23 to 31 % of its cycles,
and admission drops 4,783 cells as their queues grow. No queue ran
empty, with at least 211 packets waiting in each throughout. In the
burst beside three streams the 32 cells took 58 cycles, and alone they
took 32 consecutive cycles. The lone queue and the lone port of section 2.9
met their cycles exactly, since the old RTL grants one cell a cycle. At
the limits of section 2.10 the queue sent 7, 14 and 16 cells before its
closing cell at limits 6, 10 and 14, and all 20 cells at the higher
limits. The twelve runs took 15.3 s together in the simulator. The
sign-off design and bench checks on the same bench and RTL gave the same
outcome: the design check passed, and the bench check failed on
single_queue and four_single with the lines above.

--------------------------------------------------
5. Results on Two Read Channels
--------------------------------------------------

The bench was also run with ``make bench`` on a merge of itself with
the RTL of commits 67cbe3d and 76239a9, which has two read channels per
partition, four chains per queue, two grants per port and run-ahead
buffers. Eleven runs pass and link_hazards fails. The results are listed
in the following table.

=================  =========  ====================================================================
Run                Verdict    Figures and first failing lines
=================  =========  ====================================================================
uniform            pass       accepted 3,995, delivered 3,984 cells per 1,000 cycles
single_queue       pass       single_queue_per_kcycle 1,000
four_single        pass       4,000 cells per 1,000 cycles (1,000 on every port), 4,000 at
                              limit 28
admission_pfc      pass
credits_watchdog   pass       drain waits 15 cycles alone and 243 behind a walk
mgmt_load          pass
errors             pass
reset              pass
reset_min          pass
latency            pass       read latency 10, spread 0
link_hazards       fail       ``register 00000096 read value 00000013, expected 00000011``,
                              ``link space at one macro, ports 0 1 2: DROP_LINK_FULL rose by 0,
                              expected 4``
fill               pass
=================  =========  ====================================================================

Every egress port sent a cell in every cycle of both four_single
windows, with at least 125 and 94 packets waiting in each queue. The
released cell of section 2.1 reached ``eg_valid`` exactly K + 10 cycles
after its credit beside the stream, and ties went to egress port 1 in
2 of 8 releases. The bursts of section 2.8 left in 32 consecutive cycles
both beside three streams and alone. The lone queue of section 2.9 met
every cycle from t + 14 to t + 33. At the limits of section 2.10 the
queue sent 6, 10, 14, 17 and 19 cells before its closing cell at limits
6 to 18, and all 20 cells at limits 20 and 24. The twelve runs took
22.4 s together.

The four_single run counted 22 cells in DROP_NO_CELL and 11 in
DROP_LINK_FULL, where the RTL with one read channel counted none for
want of a cell. The plan (section 7) expects four writes a cycle while
every partition has free cells, and whether a partition had run out of
free cells when these cells were dropped was not examined. The bench
accounts for counted drops and does not fail on them.

The link space case of section 2.3 was first derived from a link write
queue of 5 entries and then of 6, and is now derived from the queue of 8
entries that the interface states (section 7.1). At commit 1b3f087 the
case for 6 entries failed on the RTL with 8 entries as expected
(``DROP_LINK_FULL rose by 2, expected 4``, and packets 918 and 940 were
delivered where the case expected them refused). With the case for 8
entries all twelve runs pass. It is also the case that catches mutants
29 and 106.

Two cases were changed for this RTL, both faults of the bench. The
stream of the lone port in section 2.9 was first started by a
CREDIT_LIMIT write, and the released cell then came 4 cycles late (cycle
2666 against 2662), because the write's reply let the port run ahead.
The second paused queue of section 2.2 was first offered a cell every
other cycle, faster than a free chain hands out, and took 177 of the
193 free cells of each sub-bank (``register 00000094 read value
000000b1, expected 000000c1``) with FREE_COUNT correct. Both changes
pass on the RTL with one read channel as well.

With four chains the link parity error of section 2.2 is written into
the entry of cell 1, not cell 2, and each flush lost 63 cells, against
84 with three chains. The run's checks pass, but whether the bad entry
still ends at the bottom of the free chain was not examined.

--------------------------------------------------
6. Results on the Frozen RTL
--------------------------------------------------

The RTL was frozen at commit ed14f99. The bench of commit 3244959, which
holds the design's assertions off until the first reset has ended, was
run with ``make bench``, and all twelve runs pass in 21.6 s together.
Their figures are listed in the following table.

=================  ====================================================================
Run                Figures
=================  ====================================================================
uniform            accepted 3,995, delivered 3,984 cells per 1,000 cycles
single_queue       1,000 cells per 1,000 cycles
four_single        4,000 cells per 1,000 cycles (1,000 on every port), 4,000 at limit 28
credits_watchdog   drain waits 15 cycles alone and 243 behind a walk (bound 257)
latency            read latency 10, spread 0 over the 16 sub-banks
=================  ====================================================================

In the four_single run 12 cells were dropped for want of a free cell and
none for link write space. The partition's whole sign-off run 79 on
commit 03ae247 ran the same bench in its bench, gatesim, coverage and
mutant checks. The bench check passed 15 of 15 items, the gate-level
runs 24 of 24 from every start state, and coverage reached 100 % of the
partition's lines and branches. The mutant check caught 27 of 30
mutants (90 %) and 19 of 20 in control logic (95 %). Its survivors are
listed in the following table.

=========  =================================================================================
Survivor   Mutation
=========  =================================================================================
0          ``flip[29]`` of the decoder of word 3 on read channel 1 stuck at 0
9          bit 0 of the syndrome inverted in the column match of word 1 on read channel 0
25         bit 3 of a column constant inverted in the match of word 1 on read channel 1
102        the reset of ``return_valid`` of read channel 0 left out
=========  =================================================================================

The first three showed that single-bit correction was not exercised on
every bit of every word on both read channels, because the error sweep
enabled all four sub-banks and the allocator could send a cell to either
channel. The sweep now runs once per read channel (section 2.13), and a
mutant check of the partition with that bench (``--only
mutants,coverage,bench``, commit 3c6b6ce's bench) caught 30 of 30 and 19
of 20 in control logic. Survivor 102 is equivalent under the reset of at
least 16 cycles that the interface requires (section 3.6).

Before commit 3244959 the gate-level runs of both levels failed at the
first clock edge from random start states, in the run-ahead buffer's
overflow assertion (partition run 74) and in the partition's
``one_request`` assertion (slice run 75). Both assertions are disabled
while the reset inside the design is low, but that reset comes from a
synchronizer that itself starts random.
The assertions are now held off from the start of simulation until the
first reset has ended.

The bench of commit e4bd4d6, with the cases of sections 2.13 to 2.15,
was run by the partition's whole sign-off run 85 and the slice's run 86
(``--only``, every check but the constraint audits). Both bench checks
passed 15 of 15 items with the figures of the table above, and the
gate-level runs passed 24 of 24 on each level. The partition's mutant check
caught 30 of 30 (100 %) and 19 of 20 in control logic (95 %), with
survivor 102 left (section 3.6). The slice's caught 28 of 30 (93.3 %;
mutant 19, a scan enable held at 1, was proved equivalent by the check
and is not counted) and 16 of 20 in control logic (80 %), against bars
of 85 % and 70 %. Its survivors are listed in the following table; no
case catches the four that are not equivalent.

=========  =================================================================================
Survivor   Mutation
=========  =================================================================================
1          in a link port's push ordering, bit 1 of the order of a push held at 0; needs an
           urgent push of list 1 beside a second push in the same cycle
17         the registered reset of the ingress crossbar's ``wr_valid`` held at 1; equivalent
           under the reset of at least 16 cycles
98         ``~snap_go`` held at 1 in the start condition of a drain; proved equivalent by the
           property check (section 3.5)
100        in free list 14, the chain-bottom fetch compared with 0 in place of 1
106        a link port's choice of slot ignores a slot freed by a push in the same cycle
109        in free list 15, the chain-bottom fetch condition held true
=========  =================================================================================

The bench of commit c93a3bb, with the cases of sections 2.16 to 2.18
and the second-grant windows of section 2.7, was run by the partition's
whole sign-off run 100 and the slice's run 101 (``--only``, the bench,
coverage, gate-level and mutant checks, on the layout of run 96). Both
bench checks passed 15 of 15 items, and the gate-level runs passed 24 of
24 on each level. The figures are those of the table above, but 3,981
cells delivered per 1,000 cycles under uniform traffic and a drain wait
of 242 cycles behind a walk, and the single_queue run also gives
single_busy_per_kcycle of 1,000. The partition's mutant check caught 30
of 30 and 19 of 20, the slice's 28 of 30 and 16 of 20 (section 3.9).

The bench of commit 7a92416, with the allocator's mend and the cases of
sections 2.16 and 2.19 as they now stand, was run by the partition's
whole sign-off run 112 and the slice's run 116 (``--only``, the function
and logic checks with levels and goals, on the layout of run 113). Both
bench checks passed 15 of 15 items, and the gate-level runs passed 24 of
24 on each level. Uniform traffic took 3,989 and delivered 3,983 cells
per 1,000 cycles, and a drain behind a walk waited 242 cycles; every
other figure is that of the table above, with single_busy_per_kcycle of
1,000. The partition's mutant check caught 30 of 30 and 19 of 20, the
slice's 29 of 30 (96.7 %) and 19 of 20 (95 %), with survivors 17 and 98
(section 3.9). Coverage of the slice's lines was 99.71 % and of its
branches 99.18 %.

The bench of commit 864268b, with the allocator's sides by queue and
the cases of sections 2.16 and 2.19 as they now stand, was run by the
partition's whole sign-off run 121 and the slice's run 126 (``--only``,
the function and logic checks with levels and goals, on the layout of
run 123). Both bench checks passed 15 of 15 items, and the gate-level
runs passed 24 of 24 on each level. Uniform traffic took 3,989 and
delivered 3,977 cells per 1,000 cycles, and a drain behind a walk waited
243 cycles; every other figure is that of the table above, with
single_busy_per_kcycle of 1,000. The partition's mutant check caught 30
of 30 and 19 of 20, the slice's 29 of 30 (96.7 %) and 19 of 20 (95 %),
with survivors 17 and 98 (section 3.9); it caught mutant 106 in the
link_hazards run. Coverage of the slice's lines was 99.61 % and of its
branches 98.98 %. The 12 runs took 45 s together in the bench check,
above the 40 s that the sign-off command asks for.

The bench of commit d21edd1, with the case of section 2.21, was run by
the partition's whole sign-off run 129 and the slice's run 130
(``--only``, the function and logic checks with levels and goals, on the
layout of run 123 rebuilt from the same files). Both bench checks passed
15 of 15 items, and the gate-level runs passed 24 of 24 on each level.
Every figure is that of runs 121 and 126. The partition's mutant check
caught 30 of 30 and 19 of 20, the slice's 29 of 30 (96.7 %) and 19 of 20
(95 %), with survivors 17 and 98 (section 3.9), and coverage of the
slice's lines was 99.61 % and of its branches 98.98 %. The 12 runs took
58 s and 55 s together in the two bench checks, above the 40 s that the
sign-off command asks for.

The bench of commit 552f040 names the due lag of section 2.21 once and
waits 60 cycles after each trial's credit. It was run by the partition's
whole sign-off run 132 and the slice's run 133 (the same checks as run
130), with the same verdicts and figures as runs 129 and 130; the 12
runs took 58 s and 51 s together in the two bench checks.

The bench of commit 3914713, with the partial_busy draws of section 2.22
and the write-order counts of rounds 1 to 3 on the mended allocator, was
run by the partition's whole sign-off run 134 and the slice's run 138
(the same checks as run 130, on the layout of run 135). Both bench
checks passed 15 of 15 items, and the gate-level runs passed 24 of 24
on each level. Uniform traffic took 3,997 and delivered 3,987 cells per
1,000 cycles, a drain behind a walk waited 243 cycles, and
partial_busy_per_kcycle was 1,000; every other figure is that of the
table above, with single_busy_per_kcycle of 1,000. The partition's
mutant check caught 30 of 30 and 19 of 20, with survivor 102, and the
slice's 29 of 30 (96.7 %) and 19 of 20 (95 %), with survivors 17 and 98
(section 3.9); it caught mutant 106 in the link_hazards run and the one
allocator mutant of its draw (mutant 12, on the data injection's
select) in the errors run. Coverage of the slice's lines was 99.71 % and
of its branches 99.18 %. The 12 runs took 59 s and 63 s together in the
two bench checks, above the 40 s that the sign-off command asks for.
