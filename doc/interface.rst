.. ============================================================================
.. interface.rst -- ports, formats and registers of the slice
.. ============================================================================

==================================================
Filefish-TM Interface Specification
==================================================

--------------------------------------------------
1. Conventions
--------------------------------------------------

The slice has one clock, ``clk``, and every port is synchronous to its
rising edge. Cycle n is the clock period that follows rising edge n. An
input driven in cycle n is sampled at edge n + 1, and a register loaded
at edge n + 1 shows its value in cycle n + 1.

Buses of the four ports are flat vectors. Port i of a field W bits wide
occupies bits [W i + W - 1 : W i]. ``pfc_xoff`` bit 8 i + p belongs to
ingress port i and priority p. Queue q of egress port e and priority p
is numbered q = 8 e + p.

--------------------------------------------------
2. Slice Ports
--------------------------------------------------

The slice ports are listed in the following table. Budgets apply in the
functional mode and count from the mean clock arrival at the slice's
port registers (Filefish-TM Integration Notes, section 2).

=====================  =====  ======  ====================================================
Port                   Bits   Dir     Meaning
=====================  =====  ======  ====================================================
``clk``                1      in      clock, 1.0 GHz
``rst_n``              1      in      synchronous reset, active low
``in_valid``           4      in      a cell is present on the port
``in_sop``             4      in      start of packet
``in_eop``             4      in      end of packet
``in_bytes``           20     in      bytes in the cell minus one, 5 bits a port
``in_prio``            12     in      priority, 3 bits a port
``in_dest``            8      in      egress port, 2 bits a port
``in_data``            1024   in      cell data, 256 bits a port
``in_cfg``             1      in      the cell on ingress port 0 is a management cell
``pfc_xoff``           32     out     pause request per ingress port and priority
``eg_valid``           4      out     a cell is present on the port
``eg_sop``             4      out     start of packet
``eg_eop``             4      out     end of packet
``eg_bytes``           20     out     bytes in the cell minus one
``eg_prio``            12     out     priority of the cell
``eg_err``             4      out     the cell is in error
``eg_data``            1024   out     cell data
``eg_cfg``             1      out     the cell on egress port 0 is a management reply
``cr_valid``           4      in      one credit of one cell is returned
``cr_prio``            12     in      priority of the returned credit
``scan_en``            1      in      scan shift enable
``scan_in``            24     in      scan chain inputs
``scan_out``           24     out     scan chain outputs
=====================  =====  ======  ====================================================

The timing budgets are listed in the following table.

================  ===========================  ==========
Ports             Budget                       Edge
================  ===========================  ==========
``in_``           450 ps input delay           west
``pfc_``          550 ps output delay          west
``eg_``           400 ps output delay          east
``cr_``           500 ps input delay           east
``rst_n``         500 ps input delay           north
``scan_``         4,000 ps in shift mode       south
================  ===========================  ==========

Scan bits 7:0 are the top's eight chains, and bits 8 + 4p to 11 + 4p
are the four chains of partition p. The scan outputs are held low until
the chains are stitched.

--------------------------------------------------
3. Partition Ports
--------------------------------------------------

The partition ports are listed in the following table. Every input is
captured by a register at the pin and every output is driven by a
register.

=======================  =====  ======  ==================================================
Port                     Bits   Dir     Meaning
=======================  =====  ======  ==================================================
``clk``                  1      in      clock
``rst_n``                1      in      synchronous reset, active low
``wr_valid``             1      in      write a cell
``wr_bank``              2      in      sub-bank
``wr_row``               8      in      row
``wr_data``              256    in      cell data
``wr_meta``              14     in      cell metadata (section 4.2)
``wr_inject``            2      in      error injection into the written codewords
``rd_valid``             2      in      read a cell, one bit per read channel
``rd_bank``              2      in      bank[1] of the read sub-bank, one bit per channel
``rd_row``               16     in      row, 8 bits per channel
``rsp_valid``            2      out     read response, one bit per channel
``rsp_data``             512    out     cell data, corrected, 256 bits per channel
``rsp_meta``             28     out     cell metadata, corrected, 14 bits per channel
``rsp_corrected``        2      out     a single-bit error was corrected
``rsp_uncorrectable``    2      out     an uncorrectable error was found
``scan_en``              1      in      scan shift enable
``scan_in``              4      in      scan chain inputs
``scan_out``             4      out     scan chain outputs
=======================  =====  ======  ==================================================

A partition has two read channels. Channel k reads only the sub-banks
whose bank[0] equals k, so ``rd_bank[k]`` carries bank[1] of its read,
and channel k occupies field k of ``rd_row``, ``rsp_data`` and
``rsp_meta`` (for example ``rsp_data[256 k + 255 : 256 k]``). The slice
numbers channel k of partition p as channel 2p + k, which is also the
link macro of the cells that it reads.

A read with ``rd_valid[k]`` high in cycle n gives ``rsp_valid[k]`` high
in cycle n + 7, for every sub-bank and both channels. A write with
``wr_valid`` high in cycle n reaches the SRAM at edge n + 3. A read of the
same row issued in cycle n + 1 or later returns the new data. A write
and the two reads must never name the same sub-bank in one cycle, and
the partition asserts that they do not.

``wr_inject`` values are listed in the following table. The bits are
flipped after ECC encoding, so the read of the cell reports the error.

=====  =============================================  =======================
Value  Action                                         Read reports
=====  =============================================  =======================
0      none                                           no error
1      one codeword bit flipped                       ``rsp_corrected``
2      two bits of one codeword flipped               ``rsp_uncorrectable``
=====  =============================================  =======================

--------------------------------------------------
4. Formats
--------------------------------------------------

4.1 Traffic cells
=================

A traffic cell is one 256-bit word with its sideband fields. The byte
count is the number of valid bytes minus one (0 to 31). All 256 data
bits are stored and returned unchanged, including those past the byte
count. The cell leaves on the egress port named by ``in_dest`` with the
same sop, eop, byte count and priority, and ``eg_err`` low unless an
uncorrectable error was found when it was read. A later cell of an open
packet leaves on its start cell's egress port with ``eg_sop`` 0 and its
start cell's priority, whatever its own ``in_sop``, ``in_prio`` and
``in_dest`` (section 6.1).

A cell sent with ``eg_err`` may carry wrong data. Its sop, eop, byte
count and priority are right unless the codeword of its metadata was
uncorrectable.

Outputs with ``eg_valid`` low hold ``eg_cfg`` low. Their other fields
may hold any value.

4.2 Metadata and link entry
===========================

The metadata stored beside a cell is listed in the following table, most
significant bit first (14 bits).

=========  ======  ======================================
Field      Bits    Meaning
=========  ======  ======================================
sop        13      start of packet
eop        12      end of packet
bytes      11:7    byte count minus one
prio       6:4     priority
egress     3:2     egress port
ingress    1:0     ingress port
=========  ======  ======================================

The link entry of a cell is listed in the following table (16 bits).
The entry of cell {p, s, r} lies in link macro 2p + s[0], word
{s[1], r[7:2]}, lane r[1:0], where lane L is bits 16 L + 15 : 16 L.

=========  ======  ===============================================
Field      Bits    Meaning
=========  ======  ===============================================
parity     15      even parity, equal to the XOR of bits 14:0
next_sop   14      the next cell starts a packet
ingress    13:12   ingress port of the next cell
next       11:0    next cell {partition, sub-bank, row}
=========  ======  ===============================================

4.3 Management cells
====================

A management cell is sent on ingress port 0 with ``in_valid[0]`` and
``in_cfg`` high. Its sop, eop, byte count, priority and destination are
ignored, and it is not a traffic cell. It may arrive between the cells
of a port-0 packet without disturbing that packet. Its fields are listed
in the following table.

==================  ==========================================
Bits of in_data     Meaning
==================  ==========================================
15:0                register word address
16                  1 for a write, 0 for a read
31:24               tag, returned in the reply
63:32               write data
==================  ==========================================

Other bits of ``in_data`` are ignored. The reply is sent on egress port
0 with the fields listed in the following table. Every other data bit is
0.

==================  ====================================================
Field               Value
==================  ====================================================
``eg_valid``        1
``eg_cfg``          1
``eg_sop``          1
``eg_eop``          1
``eg_bytes``        7
``eg_prio``         7
``eg_err``          1 only for an unmapped address
``eg_data[15:0]``   address
``eg_data[16]``     write flag
``eg_data[31:24]``  tag
``eg_data[63:32]``  register value after the access
==================  ====================================================

4.4 Closing cell
================

A closing cell ends a packet that a watchdog drain or a link parity
flush cut short after egress had sent its start. It has ``eg_valid`` 1,
``eg_sop`` 0, ``eg_eop`` 1, ``eg_err`` 1, ``eg_bytes`` 0, ``eg_prio``
equal to the queue's priority, ``eg_data`` 0 and ``eg_cfg`` 0. It
spends one credit of its queue.

--------------------------------------------------
5. Registers
--------------------------------------------------

Registers are 32 bits wide at word addresses. The register map is listed
in the following table. An unmapped address reads 0, ignores writes and
is answered with ``eg_err`` set. Bits not listed read 0. Counters are
16 bits, saturate, and are cleared by reset only. In the table e is the
egress port and p the priority.

===============  =========================  ======  ================  ====================================================
Address          Name                       Access  Reset             Meaning
===============  =========================  ======  ================  ====================================================
0x000            ID                         RO      0x46544D31        "FTM1"
0x001            BANK_ENABLE                RW      0x0000FFFF        bit 4p + s enables allocation in partition p, sub-bank s
0x002            WATCHDOG_PERIOD            RW      0                 [15:0] cycles paused before a drain, 0 is off
0x003            ERROR_INJECT               RW      0                 [1:0] data injection, [4] link parity injection
0x004            ERROR_STATUS               RW1C    0                 sticky error bits (section 8)
0x005            FREE_COUNT                 RO      1024 x SUB_BANKS  free cells of the 1,024 x ``SUB_BANKS`` in the buffer
0x010 + p        ADMIT_EXPONENT[p]          RW      0                 [3:0] signed exponent, -8 to 7
0x020 + p        PFC_HIGH[p]                RW      1024              [12:0] high threshold
0x028 + p        PFC_LOW[p]                 RW      768               [12:0] low threshold
0x040 + 8e + p   CREDIT_LIMIT[e][p]         RW      32                [7:0] credit limit
0x080 + 8e + p   QUEUE_LENGTH[e][p]         RO      0                 [12:0] cells in the queue
0x0A0            DROP_ADMIT                 RO      0                 cells dropped by admission
0x0A1            DROP_NO_CELL               RO      0                 cells dropped for want of a free cell
0x0A2            DROP_LINK_FULL             RO      0                 cells dropped for want of link write queue space
0x0A3            DROP_MGMT                  RO      0                 management cells dropped, reply FIFO full
0x0A4            ECC_CORRECTED              RO      0                 cells read with a corrected error
0x0A5            ECC_UNCORRECTABLE          RO      0                 cells read with an uncorrectable error
0x0A6            LINK_LOST                  RO      0                 queue and packet cells lost to link parity errors
0x0A7            DRAINED                    RO      0                 cells freed by watchdog drains
0x0C0 + 8e + p   CREDIT_COUNT[e][p]         RO      32                [9:0] signed credit count
===============  =========================  ======  ================  ====================================================

BANK_ENABLE bits of sub-banks that are not built (``SUB_BANKS`` below 4)
read 0. ERROR_INJECT field [1:0] (1 single, 2 double) is applied to the
next accepted traffic cell (the lowest-numbered port's cell when several
are allocated in one cycle), and field [4] to the next packet link or
splice write. Free-chain writes are never corrupted. Each field clears
itself when it is applied. Value 3 of field [1:0] injects nothing and
clears like 1 and 2. ERROR_STATUS bits are listed in section 8.

--------------------------------------------------
6. Traffic Rules
--------------------------------------------------

6.1 Packets and drops
=====================

A packet is the cells from a start cell to an end cell on one ingress
port. A cell with sop low on a port with no packet open is dropped and
counted in DROP_ADMIT. While a packet is open on a port, the sop flag of
its cells is ignored, so a second start cell continues the open packet.
The queue of a packet is set by its start cell, and the destination and
priority of its later cells are ignored. Drops are counted per cell.

Admission is decided on the start cell. The packet is admitted when the
queue length is below the free cell count shifted left by e, or right by
-e for a negative e, with e the ADMIT_EXPONENT of the priority. The
queue length and free count used may be up to 4 cycles old. A refused
packet is dropped whole and counted in DROP_ADMIT.

A packet whose later cell finds no free cell in an enabled sub-bank is
discarded whole. Its cells already written are freed, and its remaining
cells are dropped. Every cell of it counts once in DROP_NO_CELL, the
cells already written when they are freed, so the counter reaches its
final value some cycles later. A packet whose cell finds no link write
queue space is handled the same way and counted in DROP_LINK_FULL. Cells
of a discarded packet that a link parity error makes unreachable count in
LINK_LOST instead of DROP_NO_CELL or DROP_LINK_FULL. While a discarded
packet of a port is still waiting to be freed, a new packet on that port
is dropped whole and counted with the earlier discard's cause. This can
happen only when two discards on one port follow each other closely.

A sub-bank whose never-used and recently freed cells are used up hands
out the cells of its free chain, one every third cycle at most. Cells
offered faster than that to such a sub-bank alone can find no free cell
offered, and are then dropped as above, while free cells remain. A cell
also finds no free cell when, in every partition left to it by the other
cells of its cycle, each enabled sub-bank with a free cell offered is read
in that cycle (section 7.2). With ``SUB_BANKS`` = 2 this is the case for
a partition whenever both of its channels read.

An accepted packet becomes visible to the scheduler when its end cell is
accepted and the packet is spliced onto its queue. Cells of one queue
leave in the order of their splices, and cells of one packet in their
arrival order.

6.2 Priority flow control
=========================

A counter per ingress port and priority holds the cells of that port and
priority in the buffer, from acceptance until they are dequeued, or
freed by a drain or discard. Its ``pfc_xoff`` bit is asserted when the
count is above PFC_HIGH and cleared when it is at or below PFC_LOW. If both hold (PFC_HIGH below
PFC_LOW), it is asserted. Otherwise it keeps its value. ``pfc_xoff``
follows a change of count or threshold within 8 cycles of the edge that
samples the accepted cell, the edge that samples the management write of
the threshold, or the grant that dequeues the cell. It is all ones during
reset.

6.3 Credits
===========

A signed count per egress port and priority starts at its CREDIT_LIMIT
after reset. Each grant lowers it by one and each credit on ``cr_``
raises it by one, up to the limit. A credit that would raise it above the
limit is ignored. A queue with cells and a count at or below 0 is
paused.

A write to CREDIT_LIMIT adds the new limit minus the old one to the
count, once. With a count of 5 and a limit of 32, a write of 10 gives a
count of -17, so the queue stays paused until 18 credits have returned.

6.4 Scheduler
=============

Each cycle up to two cells per egress port and one read per read
channel are granted. A cell is read on channel 2p + bank[0] of its
address. The rules that can be seen at the ports are the following.

- A port's request is the next cell, and for its second grant the cell
  after it, of its highest-priority queue that holds cells, is not
  blocked and has a credit count above 0 (2 or more for two cells).
  Priority 7 is the highest. A port whose request loses its channel to
  another port gets no cell of another queue in that cycle.
- Cells of one queue are granted in queue order. A second grant in a
  cycle is given only with the first, to the next cell of the same
  queue, on another channel.
- Ports are ranked by their cells granted and not yet in their ``eg_``
  register, fewest first, and every port's first grant is decided before
  any second grant. Among ports with equal counts the order is free.
- A port is granted only while that count, management replies and
  closing cells included, is below 20. It takes a second grant only
  while another port has a candidate or cells in flight.
- A queue gives at most two cells in a cycle and at most four in any
  three consecutive cycles, because each of its four chains can give a
  cell every third cycle.
- The management reply ranks above every queue of egress port 0, and a
  closing cell above every queue of its port. Either takes the port's
  whole grant cycle.

Cells leave each egress port one per cycle in grant order, the first
grant of a cycle before the second. A paused queue is no candidate.
The credit limit that lets a port use the cap is given in the
Filefish-TM Integration Notes, section 4.

6.5 Latency
===========

A credit that makes a paused queue eligible, driven on ``cr_`` in cycle
t, gives the grant in cycle t + K with K = 4, and ``eg_valid`` of the
cell in cycle t + 14, when nothing else competes for the port or the
read channel. This holds for every one of the 16 sub-banks, with no spread.
The testbench steers the queue's cells into one sub-bank with
BANK_ENABLE, pauses the queue at a count of 0 (for example with
CREDIT_LIMIT 1 and one cell sent), queues one cell and returns one
credit. The bench reports ``read_latency_cycles`` as the ``eg_valid``
cycle minus t minus K, which must be at most 10, and
``read_latency_spread_cycles`` over the sub-banks, which must be 0. The reply and the closing cell follow the
same timing from the credit or announcement that releases them.

When one port alone has cells in the slice and no other port has cells
in flight, it is granted one cell per cycle at most, so none of its cells
waits in the run-ahead buffer. While consecutive cells of its queue lie
on different read channels, every cell keeps the latency above, and a
backlogged queue on an idle slice sends one cell per cycle without a
gap. When consecutive cells lie on one read channel, the free-chain
writes of the freed cells wait while the chase reads the same link
words, and the channel's free lists can then hold its dequeues. A queue
whose cells lie in neighbouring rows of one sub-bank (BANK_ENABLE leaving
one sub-bank) still sends one cell per cycle, so 48 backlogged cells take
48 cycles, and cells released by one credit a cycle keep the latency
above.

6.6 Watchdog
============

A queue that is paused counts the cycles it stays paused, and the count
restarts when it is not. The count runs only while WATCHDOG_PERIOD is
not 0. When the count reaches WATCHDOG_PERIOD the queue is due for a
drain, and a queue whose count has reached a newly written period is due
at once. At the ports, with WATCHDOG_PERIOD not 0 and no other traffic
in the slice, a queue with no cell and a credit count of 0 that takes a one-cell packet whose
cell is sampled at edge s and then the credit that lifts its count above
0 at edge c, is drained if c is at least s + WATCHDOG_PERIOD + 5 and
sends its cell if c is earlier. Drains start one at a time, and the due queues take turns. A
drain starts when no queue is blocked and the walker has taken the drain
or flush before it, so a due queue can wait while earlier drains are
walked at about one cell a cycle. It is not blocked while it waits.

The wait is bounded as follows. Let the queue fall due in cycle d, let R
be what is left at d of the walk under way, A the number of drains
started before its own, and W the longest walk among them. A walk of n
cells takes n + 1 cycles while its link reads are granted. After each
start the turn moves past the queue it started, so it reaches the
waiting queue after at most 31 other starts, and A is at most 31. A
drain starts when the walker has taken the snapshot before it, and the
next snapshot is offered four cycles after the previous one was taken, so
the queue's drain starts by cycle d + R + A x (W + 4). The walker's link reads have the lowest priority, so under full
read load W has no fixed bound, and each link parity flush adds one walk
to the wait. A discard walk starts only while no snapshot waits.

The testbench measures the wait from the due cycle to the fall of the
queue's ``pfc_xoff`` bit, which follows when its cells are freed. A
two-cell queue drained alone waits ``watchdog_wait_alone_cycles``. A
three-cell queue that falls due while a 240-cell drain is walked, with no
other due queue ahead of it, waits ``watchdog_wait_behind_walk_cycles``, and the
bench fails the run if that wait exceeds 241 cycles of the walk ahead
plus the wait alone and one cycle for the third cell. The bound with due
queues ahead in turn is not tested. A due queue that stops being paused before its
drain starts is not drained, and its count restarts. Once its drain has
started, the queue is blocked for two to four cycles, and then the
cells present at that point and not yet granted are taken from it,
freed without being read and counted in DRAINED as they are freed.
Cells already granted are sent as usual. QUEUE_LENGTH drops to
the cells spliced since, and those stay in the queue. If the queue's next
cell does not start a packet, egress has an open packet, so the queue
owes a closing cell. It is sent once the queue's credit count is above 0,
before any other cell of it.

6.7 Management
==============

Every management cell gets one reply, in the order of the cells. Replies
wait in a FIFO of 8 entries, which counts replies granted but not yet
sent. A management cell that finds the FIFO full is dropped without a
reply and counted in DROP_MGMT. A reply spends one credit of egress port
0, priority 7, and waits while that count is at or below 0.

When no other reply waits and CREDIT_COUNT[0][7] is above 0, the reply
to a management cell sampled at edge s has ``eg_valid`` high in cycle
s + 16 if egress port 0 has no cell in flight, and in cycle s + 26 at the
latest, also with the port at its cap of 20 cells in flight.

--------------------------------------------------
7. Requests that Meet
--------------------------------------------------

The outcome wherever two requests meet on one address or resource is
listed below.

7.1 Queue and link memory
=========================

A splice and one or two dequeues of one queue in one cycle are all
carried out. The dequeues work on the queue as it was before the
splice, so the spliced cells are first eligible in the next cycle and
are sent after every cell that was in the queue.

When several packets for one queue end in one cycle, they are spliced in
ingress port order, lower port first, and leave in that order. If one
of them is refused for want of link write queue space, the later ones
for that queue in that cycle are refused too and counted in
DROP_LINK_FULL.

A link read that meets a waiting write to the same entry returns the
youngest waiting write. A write to the word that is read in the same
cycle waits one cycle. Two writes to one entry leave the newest, and an
older write still waiting is cancelled.

A link write that finds no room in its link write queue (8 entries, of
which at most 5 are taken in one cycle), counting every write of the
cycle, is never lost. The cell that needs it is
refused and its packet is discarded whole (section 6.1).

7.2 Buffer memory
=================

The allocator never picks a sub-bank that either read channel of the
partition reads in the same cycle, so a sub-bank never sees a read and a
write in one cycle. The two channels of a partition read sub-banks of
different bank[0], so they never meet. Cells in one cycle are written to
distinct partitions. Each cell takes the other bank[0] than the last
cell of its ingress port in the same partition where a sub-bank of the
other value is free, enabled and not read in that cycle.

7.3 Egress port 0
=================

Under full load on egress port 0 a management reply takes the port's
grant cycle ahead of every queue. The queue's cells are delayed by one
cycle, and no cell is lost or reordered. Management cells under full load on
ingress port 0 take the port's slot, and the traffic cell that the MAC
would have sent there waits at the MAC.

A management reply and a closing cell owed by a port-0 queue may both
be ready in one cycle. The reply is sent first, and the closing cell
follows before any other cell of its queue.

7.4 Management write against traffic
====================================

A write in a management cell sampled at edge e takes effect in the cycle
after it is decoded, and reaches every use of the register between
cycle e + 1 and cycle e + 4. Traffic cells sampled at edge e - 2 or
earlier are handled wholly with the old value, and cells sampled at edge
e + 4 or later wholly with the new value. A cell sampled between them
may see either value at each stage. The reply to a read shows the
register in one cycle of that window, and the reply to a write shows the
value after the access.

A write of 1 to an ERROR_STATUS bit clears it. An error seen in the same
cycle sets it again.

7.5 Flow control and credits at their limits
============================================

The ``pfc_xoff`` outcome at the thresholds is given in section 6.2,
including thresholds of 0 and 8191 and a high threshold below the low
one. A credit at the limit is ignored. A limit write adds the difference
once, whatever the count. A credit and one or two grants of one queue
that reach the count in the same cycle all take effect. If the count was
at the limit before them, the credit is ignored and the count ends one
or two below the limit.

A credit that arrives for a queue while it is drained raises the count
as usual. The closing cell, if one is owed, is the queue's first grant
after the drain.

7.6 Drains and flushes with an open packet
==========================================

A watchdog drain or a link parity flush of a queue whose next cell does
not start a packet, or is unknown after a parity error, sends a closing
cell (section 4.4) once the queue's credit count is above 0, before any
other cell of it. A closing cell therefore can follow a packet that had
already ended, after a parity error. The MAC must then treat it as an
empty packet in error.

A link parity flush blocks the queue, frees the cells that can still be
reached, counts the lost ones in LINK_LOST and sets ERROR_STATUS bit 0.
It also clears the four PFC counters of the queue's priority, one per
ingress port, when it takes the queue's cells. They clamp at zero when
the cells they counted are freed later.

7.7 Reset in mid-traffic
========================

The slice is reset together with its MAC partners, so no credit is
outstanding when reset ends. While reset is asserted, no port accepts a
transfer and ``cr_`` is ignored. From the first edge that samples
``rst_n`` low, ``eg_valid`` and ``eg_cfg`` are low and ``pfc_xoff`` is
all ones. A cell sampled at the first edge after
``rst_n`` rises is accepted. Credit counts restart at 32, the reset
value of CREDIT_LIMIT, so each MAC partner must buffer at least 32
cells per priority.

7.8 Two grants, buffered cells and drains
=========================================

Two grants of one port in a cycle leave ``eg_`` in consecutive cycles,
the first grant's cell first. A grant that a port wins while its earlier
cells wait in its run-ahead buffer leaves after them. A management reply
or a closing cell takes the port's whole grant cycle, so no cell of a
queue is granted to that port in that cycle, and it leaves in its grant
order like a cell.

A watchdog drain or link parity flush acts only on cells that are not
yet granted. Cells already granted, in the read pipeline or in a
run-ahead buffer, are sent first, and a closing cell owed by the queue
follows them. A grant and a drain start of one queue in the same cycle
leave the granted cells to be sent and the rest to the drain.

A port with 20 cells granted and not in ``eg_`` gets no grant until one
leaves. No cell is lost to a full run-ahead buffer, and the RTL asserts
that none overflows.

--------------------------------------------------
8. Errors
--------------------------------------------------

The error bits and counters are listed in the following table.

================================  ===================  =====================  ==================================
Event                             ERROR_STATUS bit     Counter                Effect
================================  ===================  =====================  ==================================
Link parity error on a walk       0                    LINK_LOST              queue flushed (section 7.6)
Free-chain parity error           1                    none                   chain emptied, FREE_COUNT lowered
Corrected data error              2                    ECC_CORRECTED          cell sent normally
Uncorrectable data error          3                    ECC_UNCORRECTABLE      cell sent with ``eg_err``
================================  ===================  =====================  ==================================

The ECC counters count every event of a cycle, up to one per read
channel. Cells lost by a flush or an emptied free chain return only at
reset.

--------------------------------------------------
9. Reset
--------------------------------------------------

``rst_n`` must be held low for at least 16 cycles. Reset returns every
register to the value in section 5, empties every queue, sets FREE_COUNT
to 1,024 x ``SUB_BANKS`` (4,096 at ``SUB_BANKS`` = 4), clears the PFC
counters, the watchdog timers, the reply FIFO and the link write queues,
and leaves the memory contents as they were.
