.. ============================================================================
.. plan.rst -- slice specification with floorplan and clocking
.. ============================================================================

==================================================
Filefish-TM Slice Specification
==================================================

--------------------------------------------------
1. Design
--------------------------------------------------

Filefish-TM is the shared-buffer traffic manager slice of a 25.6 Tb/s
data-center Ethernet switch. The chip carries 32 slices, and each slice
serves four 200GbE ports in each direction. In every cycle up to four
ingress ports each present one 256-bit cell. Cells are admitted or
dropped, written into a shared buffer of 4,096 cells and linked into one
of 32 output queues (four egress ports, eight priorities). Egress ports
take cells out under credit flow control. The slice is built in ASAP7
with one clock, ``clk``, at 1.0 GHz at the SS corner (0.63 V, 100 C).

The slice has two levels. The top, ``tm_slice``, holds the ingress
pipeline, admission, the crossbars, the queue manager with its link
memories, the scheduler, the management block and the egress pipeline.
The buffer partition, ``tm_partition``, holds four sub-banks of data
memory with their ECC. It is hardened once and placed four times.

The levels and their instances are listed in the following table. Cell
counts are estimates until placement.

===========  ================  ==========================  ==========  ==============================================
Level        Module            Instances                   Cells       Macros per instance
===========  ================  ==========================  ==========  ==============================================
Top          ``tm_slice``      1                           175,000     8 ``fakeregfile_128x64``
Partition    ``tm_partition``  ``u_part0`` .. ``u_part3``  14,000      8 ``fakeram_256x128``, 4 ``fakeram_256x64``
===========  ================  ==========================  ==========  ==============================================

With four sub-banks per partition (``SUB_BANKS`` = 4) the slice has about
231,000 cells and 56 macros. The first estimate was 18,000 top cells and
21,000 partition cells, 102,000 in all. Trial synthesis at ``SUB_BANKS``
= 4 gave 138,969 top cells and 8,954 partition cells, because the queue
manager and the 1,024-bit pipelines at 1 GHz need far more logic than
estimated, while the partition holds little beyond its port registers
and ECC. The estimates above are corrected from those counts and include
the second read channel of each partition and the egress run-ahead
buffers (section 6). Most of the top's growth over trial synthesis is in
the run-ahead buffers (about 10,900 flops with their write and read
selection), the egress selection from eight channels and the fourth
chain of every queue. ``SUB_BANKS`` may be lowered to 2 or 3, and
capacity and conflict-free throughput scale with it. Every port, format
and register that can be seen from outside is specified in the
Filefish-TM Interface Specification.

Synthesis of commit ed14f99 gives 195,518 top cells (34,737 flops) in
the build of run 72b and 11,726 cells (4,598 flops) per partition in run
69, so the slice holds 242,422 synthesized cells, 5 % above the estimate
of 231,000. The top exceeds its estimate by 20,518 cells (12 %).

The cell counts by unit are listed in the following table, from a
synthesis that keeps every module (``make size``, run 81, on the RTL of
commit ed14f99). Its totals equal those of the flat synthesis. A unit
holds the modules below it only where the table says so.

==========================================  ===========  ==========  ============  ==========
Unit                                        Synthesis    Flops       Placement     Run
==========================================  ===========  ==========  ============  ==========
``tm_partition``, one instance              11,726       4,598       18,696        81, 78
``tm_queue_mgr``, queue state and splices   57,355       7,356       not counted   81
``tm_link_port``, eight instances           34,990       2,472       not counted   81
``tm_egress``, egress and run-ahead         33,542       13,400      not counted   81
``tm_free_list``, sixteen instances         12,231       2,032       not counted   81
Rest of the top                             57,400       9,477       not counted   81
``tm_slice`` top, partitions excluded       195,518      34,737      239,773       81, 78
==========================================  ===========  ==========  ============  ==========

The five largest units spend their cells as follows. The queue manager
holds the head and tail of four chains for each of the 32 queues (3,072
flops), the lengths and the splice sums, and the selection of eight
chase results into the heads. Each link port holds a write queue of
eight entries (1,024 data and 576 address flops a port) with its
comparators for reads that meet waiting writes. The egress holds the
run-ahead buffers (10,680 flops of cell entries) and the selection from
eight read channels. A free list holds its recycle FIFO of 8 cells and
its chain state. In the partition, the response, check and return
registers of both read channels take 1,536 flops, and the sub-banks
register their SRAM inputs and outputs (2,512 flops). The rest of the
top is the ingress pipeline (7,205 cells), the top's own logic (10,319),
the control block's own logic (9,695), PFC (5,387), credit (5,124),
management (4,862), the scheduler (3,335), the ingress crossbars (3,219),
the watchdog (3,143), admission (2,574), the allocator (1,351), the
walker (532), the statistics counters (376), the read requests (152),
the clock gates (72), the link macro wrappers (53) and the reset
register (1). The placed counts include the tap cells and the buffers
that placement and timing repair add. No placed count by unit was made.

--------------------------------------------------
2. Function
--------------------------------------------------

2.1 Cells and packets
=====================

A cell carries up to 32 bytes with its start and end flags, byte count,
priority and egress port. A packet is the cells from a start cell to an
end cell on one ingress port. Ingress never stalls, so every decision
that cannot be met ends in a drop, and the drop is counted.

Ingress port 0 also carries management cells, marked by ``in_cfg``. They
read or write one register each and are answered on egress port 0 with a
reply cell marked by ``eg_cfg``.

2.2 Queues and buffer
=====================

The buffer holds 4,096 cells in 4 partitions of 4 sub-banks of 256 rows.
A queue is kept per egress port and priority, 32 in all. Queues and the
free list are linked lists in the link memory, one 16-bit entry per
cell. Cells of a packet are chained per ingress port while they arrive,
and the packet is appended to its queue when its end cell is accepted.
Packets from different ingress ports therefore never interleave in a
queue.

The buffer has eight read channels, two per partition. Channel k of
partition p reads only the sub-banks whose bank[0] equals k, and it
serves at most one read per cycle. The slice numbers it 2p + k.

2.3 Admission
=============

Admission is decided once per packet, on its start cell. The packet is
admitted when its queue is shorter than the free cell count shifted by a
signed exponent of its priority. A refused packet is dropped whole. A
packet whose later cell finds no free cell in an enabled sub-bank, or no
space in a link write queue, is discarded whole, and the cells already
written are freed.

2.4 Priority flow control
=========================

A counter per ingress port and priority holds the cells of that port and
priority in the buffer. The counters are decremented with the ingress
port held in the link entry, never with metadata read from the buffer,
and they clamp at zero. ``pfc_xoff`` is asserted above a high threshold
and cleared at or below a low threshold of each priority.

2.5 Credits
===========

Egress is credit based. A signed count per egress port and priority
starts at its programmed limit after reset, loses one per grant and
gains one per returned credit, clamped at the limit. A queue with cells
and a count at or below zero is paused.

2.6 Watchdog
============

A queue held paused for longer than the programmed period is drained.
The drain walks the queue through the link read ports at the lowest
link-read priority and frees its cells without reading data. When the
drain cuts a packet that egress has started, the queue sends a closing
cell once its credit count is above zero, so that the MAC sees the packet
end in error.

2.7 Management
==============

Management registers hold the admission exponents, PFC thresholds,
credit limits, watchdog period, a 16-bit sub-bank enable mask and error
injection controls. Status registers hold queue lengths, credit counts,
drop counts and error counts. A management cell gets one reply. When the
reply FIFO of 8 entries is full the cell is dropped and counted instead.

2.8 Errors
==========

Data cells are protected by SEC-DED over each 64-bit word. A corrected
cell is sent normally, and an uncorrectable cell is sent with ``eg_err``.
Link entries carry even parity. A parity error on a dequeue or drain
walk flushes the queue, counts the lost cells, sets a sticky status bit
and clears the four PFC counters of that priority. Lost cells return only
at reset. A parity error in a free chain empties that chain and lowers
the free count by its length. Data and link errors can be injected
through the management registers.

--------------------------------------------------
3. Memories
--------------------------------------------------

The macros are listed in the following table, from the kit's LEF and its
typical-only Liberty. Access times therefore are estimates. Every signal
pin lies on M4 along one vertical edge (the west edge in R0).

========================  ===============  ====================  ===============  ================
Macro                     Size (um)        Ports                 Clock to output  Setup and hold
========================  ===============  ====================  ===============  ================
``fakeram_256x128``       16.72 x 84.0     one read or write     218 ps           50 ps
``fakeram_256x64``        16.72 x 42.0     one read or write     218 ps           50 ps
``fakeregfile_128x64``    8.36 x 33.6      one read, one write   218 ps           50 ps
========================  ===============  ====================  ===============  ================

A cell address is 12 bits, {partition, sub-bank, row}. A sub-bank stores
a cell in one row of its two data macros (128 bits each) and its side
macro. The side macro holds the four SEC-DED check bytes of the data,
the 14 metadata bits and their own check bits. Encoding and decoding are
done inside the partition.

The link entry of a cell in partition p, sub-bank s and row r lies in
link macro 2p + s[0], word {s[1], r[7:2]}, lane r[1:0]. Every link macro
is therefore used at any ``SUB_BANKS``, and the link reads of one
partition never contend with those of another. Link macro 2p + k holds
exactly the entries of the cells of read channel k of partition p, so a
dequeue's data read and its link read use the same channel. Writes use the bit mask,
so one entry is written without a read of its word. Each link macro has
one read and one write per cycle.

Every macro sits behind a wrapper (``tm_data_ram``, ``tm_side_ram``,
``tm_link_ram``). The kit has no usable simulation model of
``fakeregfile_128x64``, so the project writes one from its LEF and
Liberty pins.

--------------------------------------------------
4. Pipelines
--------------------------------------------------

4.1 Read pipeline
=================

The read pipeline is listed in the following table. Edge 0 is the grant
register of the scheduler, and every sub-bank has the same depth. Each
long wire has a cycle of its own and carries no logic, and the SRAM
access ends in a register beside the macro.

=====  =======================================  ==========================
Cycle  Register                                 Place
=====  =======================================  ==========================
-1     scheduler selection                      spine centre
0      grant (queue, cell address, egress)      spine centre
1      read request                             spine, at partition pins
2      partition ``rd_`` port register          partition port band
3      sub-bank address register                beside the macros
4      SRAM access                              macro
5      read data register                       beside the macros
6      return bus register                      partition port band
7      ECC syndrome                             partition port band
8      ``rsp_`` port register, corrected        partition port band
9      run-ahead buffer entry                   spine centre, east of
                                                the vertical arm
10     ``eg_`` port register                    east edge
=====  =======================================  ==========================

Each of the eight read channels has this pipeline, and a partition's two
channels have the same depth. The grants, the reply grant and the
closing-cell grant travel beside the data in a delay line from cycle 0
to cycle 8. At edge 9 the responses of up to two grants of an egress
port, or its reply or closing cell, are written into the port's
run-ahead buffer (section 6.3). The buffer's head is loaded into the
``eg_`` register at edge 10. A cell that reaches an empty buffer in its
turn passes straight on, so a cell without contention reaches ``eg_``
ten cycles after its grant.

4.2 Write pipeline
==================

The write pipeline mirrors the read pipeline, as listed in the following
table. Allocation in cycle 0 and a grant in cycle 0 reach the SRAMs in
the same cycle 4, so the allocator never picks a sub-bank that either
read channel of that partition reads in the same cycle. A sub-bank
therefore never sees a read and a write in one cycle.

=====  ==========================================================
Cycle  Register
=====  ==========================================================
-3     I0, ``in_`` port registers at the west edge
-2     I1, admission decided and registered
-1     I2, allocation computed from the cycle's read selection
0      ``alloc_`` outputs of the control block, I3 data register
1      ingress crossbar register at the partition pins
2      partition ``wr_`` port register
3      sub-bank write register, ECC encoded, beside the macros
4      SRAM write
=====  ==========================================================

A cell sampled at edge e is in I0 in cycle e and reaches its crossbar
register in cycle e + 4.

4.3 Credit path
===============

A credit driven on ``cr_`` in cycle t is registered at the east edge in
cycle t + 1 and reaches the credit counter in t + 2. The scheduler
selects in t + 3 and grants in t + 4, so K = 4, and the cell is at the
egress port in cycle t + 14 when nothing else competes for its port or
channel. The management reply and the closing cell take the same path.

--------------------------------------------------
5. Queue Manager
--------------------------------------------------

5.1 Chains and dequeue
======================

Each queue is kept as four interleaved chains, so consecutive cells of
a queue lie on chains 0, 1, 2, 3, 0 and so on. A rotation pointer names
the chain that holds the queue's next cell, and it advances by one for
every cell selected, whether for a dequeue or a drain. A queue can give
up to two cells in one cycle, its next cell from the chain under the
rotation pointer and the cell after it from the following chain. The
second cell is taken only together with the first.

When the selection register is loaded at edge e with the head of chain
k, that register is the link read address in cycle e. The read data,
with forwarding from the link write queue, is registered at edge e + 1,
and the new head of chain k is loaded at edge e + 2. Chain k is busy
from edge e to edge e + 2 and cannot be selected meanwhile. If the
chain under the rotation pointer is busy the queue waits, because
taking another chain would break the order of the queue. A chain whose
cell is selected at edge e can therefore be selected again at edge
e + 3, and the four chains together give up to 4/3 cells per cycle from
a single queue with no unregistered path through the link macros. The
third above one cell per cycle is the slack with which a port catches
up after losing a read channel to another port. With three chains a
lost cycle would be lost for good.

A link read is needed only while the chain still holds a cell after
the dequeue, which is while at least four cells follow the dequeued
cell in the queue. Otherwise the entry is not used and its parity is
not checked.

A dequeued cell is released to its free list at the selection edge e. A
free-chain write of that cell can enter a write queue at edge e + 1 at
the earliest, after the cell's own link read in cycle e has been
compared with the waiting writes, so the read never sees it. The cell
can be allocated again three edges after its release at the earliest,
so its next SRAM write comes after the read of its grant. Note that the
pipeline model releases the cell later, when its link read returns at
edge e + 2, and does not cover the earlier release.

5.2 Splices and the tail rule
=============================

A packet under construction is built as four chains per ingress port,
with cell j of the packet on packet chain j mod 4. When its end cell is
accepted it is spliced onto its queue with up to four link writes, one
for each non-empty queue chain that it extends. The packet chains are
rotated at the splice so that the packet's first cell lands on the
queue's next append chain.
A queue chain that is empty takes the packet chain's head directly,
with no link write. The splice is made in the link stage, cycle 0 of
the end cell's write. A spliced cell is first visible to the scheduler
in cycle 1, so its selection is at edge 2 and its grant at edge 3 at the
earliest, and the SRAM write of every cell precedes any read of it. When several packets of one queue end in
one cycle they are spliced in ingress port order, lower port first. If
one of them is refused for want of link write space, the later ones of
that queue in that cycle are refused too, because their splices assumed
it.

The tail of a chain may be selected in the same cycle in which a splice
extends that chain, as the first or the second cell of the queue in
that cycle. The outcome depends on whether the splice extends chain k
in that cycle:

- If it does not, the selected cell was the last of chain k. The chain
  becomes empty at edge e, its link read result is discarded, and the
  chain is not busy. A later splice finds the chain empty and loads its
  head directly.
- If it does, the splice writes the link of the old tail into the write
  queue at edge e and moves the tail. The chain is busy, and its link
  read in cycle e finds the new link by forwarding or in the macro.

The link of a cell that has left as the tail of an emptied chain is
never written.

5.3 Free lists
==============

The free list is kept per sub-bank, 16 lists in all. A list hands out
recycled cells from a short FIFO first, then never-used cells from a
counter after reset, then cells from its linked chain. Reset therefore
needs no walk of the link memory.

A chain cell is handed out only when the chain holds one cell, or when
the successor of its head is already held in a register. A pop moves
the successor into the head, marks the successor register empty and
fetches the link of the new head. The fetch reads at a priority below
dequeues and above drains, and its result is used only if the fetched
cell is still the head and no push has filled the successor register
meanwhile.
The next pop waits for that fetch, so a list that hands out from its
chain alone gives at most one cell every third cycle.

A freed cell goes to the FIFO of 8 cells. When the FIFO holds two cells
or more, a cell is pushed onto the chain. The push writes the cell's link to the old head (only when
the chain is not empty), makes the cell the head and puts the old head
into the successor register at once, with no read. Each free list takes
at most one cell per cycle from dequeues and drains. The walker of
section 5.6 frees a cell only when the FIFO of its list holds one cell
or none.

The dequeues of one read channel can free a cell every cycle into the
two lists of its link macro, and the push of every such cell needs the
macro's one write per cycle. A push waits in the issue register while
the macro reads the word of its entry (section 5.4), and the chase of a
queue whose consecutive cells lie in neighbouring rows of one sub-bank
reads that word in most cycles, so the pushes fall behind. When the FIFO
of a list, counted with the cells selected and released for it that it
has not taken yet, reaches 5 cells, its channel therefore holds its
dequeues: the scheduler takes the channel as already granted, through a
register. A list that keeps up with a stream of dequeues holds 2 cells
with 2 more on their way, so it does not hold its channel. A lone queue
in neighbouring rows of one sub-bank sends 48 cells in 48 cycles, so it
is not held either (Filefish-TM Interface Specification, section 6.5).
The cell selected while the hold register fills still arrives, and cells
refused at the link stage may return meanwhile. A property check proves
that the FIFO's 8 cells leave room for them.

5.4 Link ports
==============

Both ports of every link macro are arbitrated each cycle. On the read
port dequeue chases come first, then free-chain successor fetches (lower
sub-bank first), then the walker.

A link write waits in a queue of 8 entries at its macro. In each cycle
one waiting write moves to an issue register, the oldest packet link or
splice first, then a free-chain push, and the issue register writes the
macro in the next cycle. An issue register whose word is read in that
cycle keeps its write for one more cycle, because the read cannot see
the lanes that the write does not change. Both the slot choice and the
macro write thus start from registers.

When a write enters the queue, every older waiting write to the same
entry is removed, so the newest write wins. The queue then holds at
most one write per entry, and issuing writes out of order is safe.
Without this rule a free-chain push of a cell, waiting at low priority,
could land after the same cell had been popped and linked into a packet.
The issue register is not searched by this rule. Its write is older than
any queue entry for the same entry and reaches the macro first.

Every link read is compared with every waiting write of its macro and
with the issue register in the cycle in which its address is presented,
entry by entry. It takes the matching queue entry, else the issue
register, else the macro word.

5.5 Link write space
====================

Ingress cannot stall, so link write space is checked when a cell is
accepted, in the link stage. The link writes requested in a cycle are
ranked per macro in this order: the packet link of port 0, the splice
writes of port 0 on chains 0 to 3, then the same for ports 1 to 3. A
write whose rank at its macro is not below the free space of that
queue refuses its cell, and the packet is discarded whole. The writes of
a refused cell still count for the later ones of the cycle, which errs
on the safe side.

The free space of a queue is the number of its entries that are empty
at the start of the cycle, at most 5. An entry that moves to the issue
register in the cycle, or whose write is overtaken by a newer write to
the same entry, is free from the next cycle on. The space therefore
comes from registers alone.

A cell writes one packet link from the fifth cell of its packet on
(the first four start the four chains) and, for an end cell, one link
per non-empty queue chain that its splice extends. An end cell can
therefore need five writes at one macro when the tails of its queue and
of its own packet chain all lie in one read channel, which is the case
whenever BANK_ENABLE leaves only that channel's sub-banks. The space of
a queue therefore counts up to 5, or such a cell would always be
refused. Free-chain pushes use
only the empty entries left by the packet links and splices requested in
the cycle, whether their cells are accepted or not. When the FIFO of a
free list holds 4 cells or more, one entry is reserved for its push
ahead of the packet links.

5.6 Drains, flushes and discards
================================

A queue is paused while it holds cells and its credit count is at or
below 0. When it has been paused for WATCHDOG_PERIOD cycles it is due
for a drain. Due queues start their drains one at a time and in turn,
when no queue is blocked and the snapshot register is free or handed to
the walker in that cycle. A queue that waits for its turn stays
schedulable, and one that stops being paused meanwhile is not drained.
Blocking a due queue at once, as the first RTL did, kept it out of the
scheduler for as long as the walker took for the drains ahead of it, so
a queue whose credits returned meanwhile could not send. A queue whose
drain starts is blocked. Two to four cycles later, when no dequeue of
it is in flight, its whole content moves to the walker in one cycle,
the queue restarts empty and is unblocked. QUEUE_LENGTH then counts only the cells spliced
since. A link parity error on a dequeue chase moves the remaining
content of that queue to the walker in the same way.

A drain or a flush acts only on cells that are not yet granted. Cells
already granted, whether in the read pipeline or in a run-ahead buffer,
leave first, and a closing cell that the queue owes follows them.

One walker frees the cells of drains, flushes and discarded packets, one
job at a time, with queue jobs first and then discards in ingress port
order. It follows the four chains in turn and reads one link entry per
cycle at the lowest link-read priority, with the same two-edge chase as
a dequeue. The last four cells are the chain heads already held, so
they need no read. DRAINED counts a cell when the walker frees it. On a
flush, the cells of a chain behind the entry with the parity error
cannot be reached, and the walker counts them as lost instead of
freeing them. A parity error on a walker read counts the rest of that
chain as lost in the same way.

5.7 Model check
===============

The rules of sections 5.1 to 5.5 are those of the message model and the
pipeline model of the Queue Manager Protocol Model Checks, with two
differences. The RTL releases a dequeued cell at its selection
(section 5.1), and it drains a queue by moving its content to the walker
at once, where the pipeline model walks the queue in place with the
dequeue's rotation pointer. The pipeline model has four chains, two
grants per cycle and two link macros for the two channels of a
partition. The models check cell ownership, link data, queue order and
deadlock at the smallest sizes at which requests collide, and that
document records their results and what they leave out. Five cells are
the fewest at which four chains wrap, so the model reaches splices of one
queue link write, and splices of up to four rest on the same per-chain
rules. At the model's sizes two writes to one link entry never wait
together, so the newest-wins rule of section 5.4 is kept but not checked
there. Removing forwarding, or handing out a free-chain cell before its
successor is held, each gives a counterexample, and both cases are bench
cases of the link_hazards and fill runs.

--------------------------------------------------
6. Scheduler
--------------------------------------------------

6.1 Grants
==========

In each cycle the scheduler grants up to two cells per egress port, in
queue order, and at most one read per read channel. A cell is read on
the channel of its address, which is 2p + bank[0], so both the data
read and the link read of a grant use that channel. The second grant of
a port in a cycle is the cell after its first grant in the same queue,
and it is given only when that cell lies on another channel.

Each port forms one request per grant slot before arbitration. The
request of slot 0 is the next cell, and that of slot 1 the cell after
it, of the port's highest-priority queue that holds cells, is not
blocked and has credit. A port whose request loses its channel does not
fall back to another queue in that cycle, so arbitration is two rounds
decided in parallel per channel. Every port's first grant is decided
before any second grant, and a second grant is given only together with
the first.

A grant spends one credit of its queue, so a second grant needs a count
of 2 or more. The credit count, the hold of a queue and its closing cell
are checked by the scheduler, and the queue manager states only whether
its head cells are ready.

6.2 Ranking and cap
===================

Ports are ranked by their cells granted and not yet in their ``eg_``
register, fewest first, with a rotating order among ports that tie.
Management replies and closing cells count as cells. A port is granted
only while that count is below 20. It takes a second grant only while
another port holds a candidate or cells in flight. A port alone on the
buffer therefore takes one cell per cycle at most, meets no conflict,
and every cell of a backlogged queue reaches its ``eg_`` register ten
cycles after its grant.

The count is the grants of the port, replies and closing cells
included, less the cells loaded into its ``eg_`` register. A count that
lags by a register only overstates the cells in flight, which is safe
for the buffer bound of section 6.3.

6.3 Run-ahead buffers
=====================

Each egress port has a run-ahead buffer of 10 cells with two write
ports, placed in the spine centre east of the vertical arm, beside the
partitions' pin groups. The responses of a port's grants are written at
edge 9, and cells leave one per cycle in grant order, slot 0 before
slot 1 of a grant cycle. The wire from the buffer to the ``eg_``
register at the east edge has the last cycle of the read pipeline to
itself. A reply or closing cell enters the buffer like a cell, at the
depth of its grant.

With a cap of 20 the buffer holds at most 10 cells, both when a port
starts from idle with two grants per cycle and in steady run-ahead. A
port that lost a cycle to a channel conflict takes two cells in a later
cycle, and the fourth chain of its queue supplies them. The buffer
cannot push back on the read pipeline, so an overflow would lose
cells, and the RTL asserts that none occurs. The credit limit of each
queue must cover the cap and the credit loop through the MAC, or the
port can never run ahead. The minimum is given in the Filefish-TM
Integration Notes.

6.4 Replies and closing cells
=============================

The management reply ranks above every queue of egress port 0. It takes
the port's whole grant cycle with no partition read and spends one
credit of port 0, priority 7. A closing cell ranks above every queue of
its port, below the reply on port 0, and also takes the port's whole
grant cycle with no partition read. It spends one credit of its queue.

6.5 Allocation
==============

In each cycle the allocator gives the accepted cells distinct
partitions and, in each partition, a sub-bank that neither read channel
reads in the same cycle. Ports and partitions are matched in rotating
order. The ports' pointer turns by one each cycle. The partitions'
pointer runs through the order 0, 2, 1, 3, 2, 0, 3, 1, to which a turn
from 0 to 3 is added modulo 4. The turn is drawn anew for every eight
steps from the two low bits of a 16-bit maximal-length shift register
that takes two steps a cycle, and the turns repeat only after 65,535
orders. In the order every partition stands once at an even and once
at an odd step, and so does its distance from the ports' pointer, so
the cells of a lone port reach all four partitions, and while all four
ports send each port is given each partition twice in every order. A
queue whose cells arrive in step with the order, such as one cell in
every eighth cycle, is given partitions that move with the turn of each
order rather than always the same one.

Each ingress port takes the other bank[0] than its last cell in the
same partition, where a sub-bank of that value is usable. A partition
takes at most one cell a cycle, so the cells that one port writes to it
alternate between its two read channels wherever the other value is
usable, and over any such stretch of cycles the cells written to the
two channels of a partition differ by at most one for each ingress port
that wrote there, whatever queues the cells belong to. Cells of one cycle lie in distinct partitions and so on
distinct channels. The state is one bit for each ingress port and
partition. Two consecutive cells of a queue lie on different read
channels when their partitions differ, and when both are in one
partition, the second is the next cell of the same port there and the
other value is usable;
otherwise, as for cells of two ports in one partition, they can share
a channel, and the port then takes one grant in that cycle
(section 6.1).

--------------------------------------------------
7. Throughput
--------------------------------------------------

Under uniform random traffic every ingress port offers a cell every
cycle, with egress port and priority drawn uniformly. Writes reach four
per cycle while every partition has free cells. At 3.2 cells per cycle
each link macro sees about 0.4 reads and 0.4 writes per cycle, one of
each per cell spread over 8 macros.

Every egress port must sustain one cell per cycle with a single active
queue, also when all four ports do so at once. With one read per
partition and one grant per port, four single-queue ports gave about
2.6 cells per cycle in a cycle model of the grant loop with random cell
placement, and 3.25 in the bench (run 67b). A port that lost a conflict
kept its head cell and could not catch up. With eight channels, four
chains, the ranking of section 6.2 and a cap of 20, the same model
loses about 1 cell in 20,000 cycles at random placement, and none in
360,000 cycles when bank[0] alternates within packets of two cells and
is random between them. If the bench's four-single-queue run loses a
cell, the cap and the buffer are raised together.

The throughput targets are listed in the following table with the
bench results on the RTL of commit ed14f99 (run 72b), in cells per
cycle. The targets are those of ``SUB_BANKS`` = 4, and no target is set
or measured for 2 or 3. The bench run names are those of the Filefish-TM
Design Review.

================================================  =====================  ====================  ====================
Traffic                                           Target                 Bench run             Measured
================================================  =====================  ====================  ====================
Uniform random, in and out                        at least 3.2           uniform               3.995 in,
                                                                                               3.984 out
One active queue on one port, others busy         1.0 for that port      single_queue          1.000
Four ports, one active queue each                 1.0 for every port     four_single           4.000, 1.000 on
                                                                                               every port
================================================  =====================  ====================  ====================

The four-single-queue run feeds every queue from all four ingress ports
with short packets of odd and even length, so that consecutive cells of
a queue often come from different ports and can share a read channel
where their partitions agree (section 6.5). Its goal is 4,000 cells per
1,000 cycles, which it also meets at the minimum credit limit of 28 that
the bench's MAC model allows (Filefish-TM Integration Notes, section 4).
No cell was lost, so the cap and the buffer were not raised.

--------------------------------------------------
8. Floorplan
--------------------------------------------------

8.1 Slice
=========

The slice is square. The four partitions sit at its corners, flush with
its edges, around a cross-shaped spine. The partition is one LEF, placed
in the orientations listed in the following table.

============  ========  ===========
Instance      Corner    Orientation
============  ========  ===========
``u_part0``   NW        R0
``u_part1``   NE        MY
``u_part2``   SW        MX
``u_part3``   SE        R180
============  ========  ===========

The horizontal arm carries the west-to-east data flow. The ingress
registers and admission are at its west end, the ingress crossbar,
scheduler and queue tables at the centre, the run-ahead buffers at the
centre east of the vertical arm, beside the partitions' pin groups, and
the egress registers at its east end. The eight response channels end
at the run-ahead buffers, so only the four selected cells cross the
east half of the arm. The arm widths are derived in section 9.1. Next
to the centre each vertical arm holds four link macros,
two abreast and two high, with their pins facing a logic street between
them (MY on the west, R0 on the east). The north arm holds the link
macros of ``u_part0`` and ``u_part1`` (macros 0 to 3), and the south arm
those of ``u_part2`` and ``u_part3`` (macros 4 to 7). The outer parts of
the vertical arms hold the free lists and the management block.

The arms hold logic, so there is no plain channel between partitions.

8.2 Pins
========

The slice pins are placed on the edges listed in the following table. On
the west and east edges the pins are ordered by port, port 0 at the north
end, with each port's pins together, which is the port order of the
neighbouring blocks.

==========================================  ==============================
Pins                                        Edge
==========================================  ==============================
``in_``, ``pfc_``                           west, within the arm
``eg_``, ``cr_``                            east, within the arm
``clk``                                     north, at the NW corner
``rst_n``                                   north
``scan_en``, ``scan_in``, ``scan_out``      south
==========================================  ==============================

The partition pins lie on its edge facing the horizontal arm, in the half
next to the vertical arm, with ``clk`` in the middle of the group. The
pins of the second read channel lie in the same group on that edge,
next to the vertical arm, so that both response channels end at the
run-ahead buffers. The pins are placed symmetrically on the routing
grid so that the mirrored copies land on tracks. In the partition's
own frame the 860 pins lie on M5 along the south edge at a pitch of
0.096 um, from x = 104.268 to 186.732 um in the east half, with ``clk``
at x = 137.58 um.

8.3 Partition
=============

Inside the partition a port band along the pin edge holds the port
registers, ECC, the return buses of both channels and the balance
registers. Above it the data macros stand in columns facing vertical
logic streets (MY on the west, R0 on the east), sub-bank 0 nearest the
pins and sub-bank 3 at the outer corner. A sub-bank column of a data
macro over its side macro would be 126 um high, far more than the height
that section 9.1 derives, so the four side macros stand two high in a
street of their own in the middle of the partition. Every column is
then one data macro high, and the port band runs under all of them.
Macros keep R0 or MY orientation.

--------------------------------------------------
9. Sizes and Margins
--------------------------------------------------

9.1 Partition and slice
=======================

Partition utilization is the standard-cell area, taps included, over the
core area less the macro area, and its target is 54 %. The partition
outline is derived at RTL freeze from the placed cell area, not from a
per-cell estimate. Its height is set by the macro column and a port band
deep enough for the port registers, ECC and return buses. Its width then
follows from the core area at 54 %. The macro arrangement is changed
where the columns would leave more room than that.

The derivation is shown in the following table. The estimate takes the
second read channel into account, and the placed column is that of the
partition of commit ed14f99 (run 69). The first placement of the
partition with one read channel took about 2,100 um2 of cells in an
outline of 158.5 by 135 um, set by its macro columns, at 31 %.

====================================================  ================  ================
Quantity                                              Estimate          Placed
====================================================  ================  ================
Data macros, 8 x 16.72 x 84.0                         11,236 um2        11,236 um2
Side macros, 4 x 16.72 x 42.0                         2,809 um2         2,809 um2
Placed cell area with taps                            3,000 um2         2,710 um2
Cell region at 54 %                                   5,556 um2         5,019 um2
Core area at 54 %                                     19,600 um2        19,064 um2
====================================================  ================  ================

The outline follows from the placed column as listed in the following
table. Rows are 0.27 um high. The port band of 58 rows (3,004 um2 at
the final width) holds the 1,657 um2 of cells that the first placement
of the two-channel netlist put in it (run 68a), 55 % of its area. The
width is taken at 53 % rather than 54 %, so that the cells
that the later repair steps add stay under the limit, and it is rounded
up to whole steps of 0.432 um, which are whole sites and M5 pitches.

====================================================  ================
Quantity                                              Value
====================================================  ================
Data macro column, 312 rows                           84.24 um
Port band, 58 rows                                    15.66 um
Core height, 370 rows                                 99.90 um
Core width at 54 %, 19,064 um2 over 99.90 um          190.83 um
Core width at 53 %, in steps of 0.432 um              191.808 um
Free core, 191.808 x 99.90 less 14,045 um2            5,117 um2
Utilization, 2,710 over 5,117 um2                     53.0 %
Die, core plus 1.08 um on each side                   193.968 x 102.06 um
====================================================  ================

The partition is therefore 193.968 um wide and 102.06 um high. Its width
exceeds its height by 91.908 um, because the macros stand in one row of
columns.

The slice is square, and its side follows from two partitions and one
arm in each direction. With a partition of width W and height H, a
horizontal arm of height A and vertical arms of width B, the side is
2 W + B = 2 H + A, so the arms must differ by A - B = 2 (W - H). The
slice is kept square by the arm widths, not by the partition's shape.

Each arm is sized so that the wires crossing any cut of it take at most
70 % of the tracks of its two upper routing layers, M4 and M6 across the
horizontal arm and M5 and M7 across a vertical arm. Each pair has
pitches of 48 and 64 nm, so an arm offers 36.5 tracks per um, and 25.5
at 70 %. The busiest cut of the horizontal arm lies at the east end of
the west partitions' pin groups. It is crossed by the ingress cells going
east (1,080 wires), the write ports of the west partitions (566), their
read requests (40) and their responses on the way to the run-ahead
buffers (1,092), 2,778 wires in all, which need at least 108.9 um. The
busiest cut of a vertical arm, next to the horizontal arm, is crossed by
the link write sources shared by the four link ports of that arm, their
dequeue, walk and return buses and the buses of its free lists to the
centre, 1,144 wires, which need at least 44.8 um. Because A - B is
183.8 um, the vertical arm sets the side, and the horizontal arm is far
wider than its wires need.

The side is a whole number of rows and sites and an odd multiple of half
an M5 pitch, so that the mirrored partitions' pins land on tracks. Both
conditions hold for odd multiples of 1.08 um, and the least one above
2 W + 44.8 = 432.74 um is 401 x 1.08 = 433.08 um. The outline of the
slice is derived in the following table.

====================================================  ================
Quantity                                              Value
====================================================  ================
Partition width W                                     193.968 um
Partition height H                                    102.06 um
Slice side, least odd multiple of 1.08 um             433.08 um
Vertical arm B, side less 2 W, at least 44.8 um       45.144 um
Horizontal arm A, side less 2 H, at least 108.9 um    228.96 um
Difference A - B, equal to 2 (W - H)                  183.816 um
====================================================  ================

The slice is therefore 433.08 um square. The placed slice of run 72b has
this outline, and its fullest cuts take 63.4 % of the tracks of the
horizontal arm (x = 239.1 um) and 43.8 % of those of a vertical arm
(y = 101.1 um). Its cells take 30.8 % of the 106,126 um2 of free core.
The slice with one read channel per partition was 383.40 um square, with
a horizontal arm of 113.4 um and vertical arms of 66.3 um (run 67a).

9.2 Pin edges
=============

The west edge carries 1,109 pins (1,077 ``in_`` and 32 ``pfc_``) and the
east edge 1,089 (1,073 ``eg_`` and 16 ``cr_``). They must lie within the
horizontal arm, because the top routes over a partition only on M7. On
every second track of M4 (48 nm pitch) and M6 (64 nm pitch) an edge
offers 18.2 sites per um, so the west pins need at least 61 um of arm,
well inside the 228.96 um of section 9.1.

A partition has 860 pins (283 write, 20 read, 546 response and 11 clock,
reset and scan), all on M5 tracks. At every second track (0.096 um) the
group is 82.464 um long, and it fits in the half of the pin edge next to
the vertical arm, which is 96.984 um long.

9.3 Long wires
==============

Every long wire has a register stage of its own, as listed in the
following table. Lengths are estimates from the floorplan. An RVT flop
at SS takes about 90 ps from clock to output at a moderate load and
about 30 ps of setup (the kit's Liberty), so a stage leaves about 850 ps
for its wire after 30 ps of setup uncertainty. That is the budget of
every row.

========================================  ==========  ========  ==================
Wire                                      Length      Stages    Cycles
========================================  ==========  ========  ==================
West edge to spine centre, ingress        170 um      3         I0 to I3
Spine centre to partition pins            60 um       1         0 to 1
Port band to far sub-bank, write          170 um      1         2 to 3
Port band to far sub-bank, read address   170 um      1         2 to 3
Far sub-bank to port band, read data      170 um      1         5 to 6
Partition pins to spine centre, east      60 um       1         8 to 9
Spine centre to east edge, egress         170 um      1         9 to 10
========================================  ==========  ========  ==================

The write register in cycle 3 also takes the ECC encoding, and the SRAM
stages take the macro's 218 ps access (typical only, an estimate) plus
a wire of a few micrometres to the register beside the macro. Near
sub-banks get balance registers so that every sub-bank has the same
depth.

9.4 Read latency
================

The latency from the grant to the ``eg_`` register is 10 cycles for every
sub-bank (section 4.1). The far sub-bank sets this figure, because each
of its two crossings of the partition needs a whole cycle. Added
pipelining would lengthen every path alike and cannot shorten it.

9.5 Port budgets
================

Port budgets count from the mean clock arrival at the slice's port
registers, and every port register must lie within 30 ps of that mean.
The margins left are listed in the following table, after 30 ps of setup
uncertainty and the 30 ps spread.

==============  ==============  ====================================
Port group      Budget          Left for register and wire
==============  ==============  ====================================
``in_``         450 ps input    490 ps
``cr_``         500 ps input    440 ps
``eg_``         400 ps output   540 ps
``pfc_``        550 ps output   390 ps
==============  ==============  ====================================

Counted from the corner pin instead, a ``pfc_`` register clocked at
500 ps would miss its budget by about 180 ps. The chip integration
assumption behind the mean is stated in the Filefish-TM Integration
Notes.

9.6 IR drop
===========

The drops of the two levels add at a partition cell, so the 3 % static
IR-drop limit is shared out as 0.5 % in the partition grid and 2.5 % in
the top grid. The partition share is small because its grid is short
and dense. The top grid carries the current of the whole slice from the
bumps. The macro power assumed is 3 mW per ``fakeram_256x128`` and
1.5 mW per other macro, 30 mW per partition and 12 mW for the link
macros. The logic power comes from the activity of the uniform run.
The slice's grid crosses each partition's M6 supply pins with M7 straps
every 10.8 um, and with one more strap of each rail over the pins'
centre, where the drop analysis feeds the partition's current. Without
that pair the top's drop was 3.82 % on VDD (run 86).

9.7 Threshold voltages
======================

RVT is the base threshold. LVT and SLVT are used on critical paths, with
SLVT on at most 35 % of the cells of each level.

--------------------------------------------------
10. Clocking
--------------------------------------------------

The clock pin is on the north edge at the NW corner, where the chip's
spine tap shared with the neighbouring slice enters, 7.04 um from the
west edge. A trunk with double spacing runs south on M7 over ``u_part0``
to the horizontal arm, about 102 um, and east on M6 along the arm to the
centre, about 210 um, with a buffer halfway along that leg. From the
centre a balanced tree reaches the four partition clock pins, which lie
symmetrically near the centre, and the spine's own registers and
macros. The top sinks are delayed to match the partition pin arrival
plus the partition's internal insertion delay.

The partition's tree is built from LVT buffers (BUFx4, BUFx8 and
BUFx12f). With the flow's default buffers its routed insertion was 376 ps
behind the partition pin and its sinks spread over 95 ps, which left the
slice at 615 ps of insertion. With LVT buffers the partition takes 281 ps
and its sinks spread over 63 ps.

Top registers that drive a partition's inputs hang on the branch that
feeds that partition's clock pin. Their skew to the partition's port
registers is budgeted at 30 ps, and hold at the partition pins is closed
with a counted number of buffers.

The clock targets are listed in the following table. They are measured
from the corner pin by the project's flat clock script across both
levels, and the figures are those of the routed slice of run 123 (RTL of
commit 864268b) at SS.

===============================================  ==========  ====================
Target                                           Limit       Run 123
===============================================  ==========  ====================
Insertion delay to every flop and macro clock    600 ps      575.3 ps
Skew over partitions and top                     100 ps      85.5 ps
Port registers about their mean arrival          30 ps       15.6 ps
===============================================  ==========  ====================

The slice's trunk and tree are built of SLVT buffers from BUFx4 to
BUFx16f, except the leaf buffer that drives each partition's clock pin,
which is the RVT twin of the tree's buffer and clocks every sink of a
partition about 11 ps later at SS. Inside a partition the SRAMs are
clocked 214 to 220 ps after its pin and the registers up to 296 ps, so
the SRAMs are the earliest sinks of both levels, and the partitions'
latest registers are the latest sinks at 575.3 ps. With LVT buffers the
top's tree of run 93 was one level deeper than before and reached 617.1
ps. With the stock tree cells (run 72b) the insertion was 715.1 ps. The
variants tried are given in the run records of the slice's closure (run
78), of the partition clock taps (run 84) and of the mended RTL (runs 93
to 95).

--------------------------------------------------
11. Reset
--------------------------------------------------

``rst_n`` is synchronous and active low, with a minimum length of 16
cycles. It is registered near its pin and again inside each partition.
The reset path has two register stages, and every valid bit is cleared in
the first cycle in which reset arrives, so 16 cycles leave a wide margin
for the chip reset tree. The MAC partners are reset together with the
slice.

Reset clears every queue and every packet under construction, restarts
the free lists at their never-used counters (free count 1,024 x
``SUB_BANKS``, 4,096 at ``SUB_BANKS`` = 4), sets the
credit counts to their limits, clears the PFC counters, watchdog timers,
reply FIFO, link write queues, run-ahead buffers and the counts of cells
in flight, and returns every register to its reset value. The contents of the data, side and link macros are kept but never
read before they are written again.

While reset is asserted no port accepts a transfer, credits are ignored,
the egress outputs are idle and ``pfc_xoff`` is all ones. A cell in the
first cycle after reset is accepted.

--------------------------------------------------
12. Scan
--------------------------------------------------

The slice has full scan. Scan flops are swapped in after the floorplan
and stitched by location after global placement. Scan shift runs at
100 MHz. The chains are listed in the following table, and every chain
has a slice pin of its own.

===========  ======  =========================================
Level        Chains  Slice pins
===========  ======  =========================================
Top          8       ``scan_in[7:0]``, ``scan_out[7:0]``
Partition p  4       ``scan_in[11+4p:8+4p]``, same for out
===========  ======  =========================================

Clock gates are ICG cells behind ``tm_clock_gate``, with their test
enable on ``scan_en``. Every wide register bank is gated by its valid.

--------------------------------------------------
13. Power Grid
--------------------------------------------------

The partition grid uses M1 and M2 rails and M5 and M6 straps. M5 straps
run over the macros to reach their M4 supply pins, and the partition's
supply pins are on M6. The top's straps are listed in the following
table. M7 straps join the top's M6 straps and the partitions' M6 pins to
an M8 and M9 mesh, which covers the die because no signal is routed
above M7. Partitions route signals on M1 to M6 and the top on M1 to M7.

=====  ==========  ============  =========================  ==========
Layer  Width (um)  Spacing (um)  Pitch of a pair (um)       Direction
=====  ==========  ============  =========================  ==========
M5     0.12        0.072         5.4                        vertical
M6     0.288       0.096         5.4                        horizontal
M7     0.544       0.32          10.8                       vertical
M8     2.0         1.0           6.0                        horizontal
M9     2.0         1.0           6.0                        vertical
=====  ==========  ============  =========================  ==========

M8 and M9 straps are 2.0 um wide, the deck's widest, with the 1.0 um
spacing that it asks between wide wires. M9 has the sheet resistance of
M7 (0.40 ohm a square in sign-off), so a mesh of 1.6 um straps on a 25 um
pitch dropped 11.2 % on VDD.

The slice is fed from bump sites on a 50 um pitch for each rail, nine
rows of nine VDD sites and nine rows of eight VSS sites over its
433.08 um side, with each row alternating VDD and VSS every 25 um. Each
site is a 16 um pad that joins the M9 straps of its rail lying under it. Sign-off takes the pads as feed
points every 2 um along those straps (``signoff/tm_slice.bumps.toml``,
written by ``scripts/bump_sources.py``).
