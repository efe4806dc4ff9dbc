.. ============================================================================
.. design_review.rst -- review findings, fixes and covering runs
.. ============================================================================

==================================================
Filefish-TM Design Review
==================================================

--------------------------------------------------
1. Scope
--------------------------------------------------

The specification was reviewed before any RTL was written. Concrete
cases were worked through it step by step: area and pin counts against
the floorplan, timing budgets across the boundaries and corners, the
clock and power plans, and the queue manager's own hazards. Only faults
that a failing case could show were kept. The specification was then
fixed, and its revised form was reviewed again for the changes. The
read-slack change of section 4 and the allocation rule of section 5
were reviewed in the same way.

Severity is serious where the case loses or corrupts cells, breaks a
stated target or cannot be verified, and minor where it costs margin or
area only. A finding is fixed when the specification has changed, and
held open when the case remains and is stated as a limit.

The bench runs named in the tables belong to the top-level testbench.
The Murphi models are the message model and the pipeline model of the
Queue Manager Protocol Model Checks. Both pass at their stated sizes. A
covering bench or layout run records its result in the run records, and
a row is closed only by that result.

--------------------------------------------------
2. Findings on the First Specification
--------------------------------------------------

The findings on the first specification are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Ports choose partitions in turn. A port draining one queue while
       the others have several backlogged priorities finds its head's
       partition free with probability (4 - k) / 4 in position k, so it
       gets about 0.63 cell per cycle.
     - serious
     - Ports with fewer candidates in free partitions chose first, and
       the case of four single-queue ports at once was stated as a
       limit of about 2.6 cells per cycle. That fix was wrong, because
       it put a figure in place of the requirement that every egress
       port sustain one cell per cycle with one active queue, also all
       four at once. The built design gave 3.25 cells per cycle in that
       case. The read-slack change (section 4) replaces the fix.
     - uniform, single_queue, four_single
   * - R2
     - Four packets end together for a short queue that is draining. The
       splice write to the tail loses its link macro twice while the
       tail is dequeued, and the chase read returns a stale pointer. A
       chain is lost and a cell is freed twice. A read and a write to
       other lanes of one word in one cycle do the same.
     - serious
     - Every link read is compared with the waiting writes of its macro
       entry by entry and takes the youngest match. A write to the word
       being read waits one cycle.
     - pipeline model (fails without forwarding), link_hazards
   * - R3
     - A free list in its chain phase pops its head, but the pop read
       loses its macro twice while the head's first packet-link write
       lands. A live cell is handed out twice and the free chain leaks.
     - serious
     - A chain cell is handed out only when its successor is held in a
       register. The recycled-cell FIFO is used before the never-used
       counter.
     - pipeline model (fails with an early pop), fill
   * - R4
     - Dequeue issue is an internal register, so a bench that sees only
       the ports cannot check the 10-cycle latency.
     - serious
     - K = 4 is stated. A credit in cycle t to a queue paused at a count
       of 0 gives ``eg_valid`` in cycle t + 14 for every sub-bank, with
       cells steered by BANK_ENABLE.
     - latency
   * - R5
     - Egress port 0 streams one queue at one cell per cycle. A
       management reply either overwrites a cell or waits forever for
       an idle slot.
     - serious
     - The reply is a port-0 candidate above every queue, takes the
       grant slot without a partition read and spends one credit of
       priority 7.
     - mgmt_load
   * - R6
     - A drain that reads cell data to find the next cell puts a second
       read on a partition's read port and a read and a write on one
       sub-bank.
     - serious
     - The link entry holds the next cell's ingress port and start flag,
       so a drain walks the link memory only, at the lowest link-read
       priority, and reads no data.
     - credits_watchdog
   * - R7
     - 32 cells are in a MAC when reset starts. Credits returned during
       reset are dropped and later ones push the restarted count past
       its limit, so the slice overruns the MAC.
     - serious
     - The slice is reset together with its MAC partners. Credits are
       ignored in reset, and counts restart at their limits and clamp
       there. The integration notes state the assumption.
     - reset, reset_min, credits_watchdog
   * - R8
     - With PFC_LOW 0, a count that falls to 0 never clears
       ``pfc_xoff``, because 0 < 0 is false.
     - serious
     - ``pfc_xoff`` clears at or below the low threshold, and the
       outcome with the high threshold below the low one is stated.
     - admission_pfc
   * - R9
     - An uncorrectable metadata error names a wrong ingress port and
       wraps another port's PFC counter. A link parity error sends a
       chain through a foreign cell, which is freed twice.
     - serious
     - PFC counters use the ingress port from the link entry and clamp
       at 0. A link parity error flushes the queue and counts the lost
       cells. A free-chain parity error empties the chain. Both error
       kinds can be injected.
     - errors
   * - R10
     - Counted from the corner pin, a ``pfc_`` register clocked at
       500 ps misses its 550 ps budget by about 180 ps and the ``eg_``
       registers by about 30 ps.
     - serious
     - Port budgets count from the mean clock arrival at the port
       registers, with every port register within 30 ps of that mean.
       The integration notes state it.
     - top sign-off timing, flat clock script
   * - R11
     - With two chains per queue the pointer chase takes three cycles,
       so one queue gets 0.67 cell per cycle. Removing the register
       puts about 900 ps of work in one cycle.
     - serious
     - Three interleaved chains per queue and per packet under
       construction, with registered link reads.
     - single_queue, pipeline model
   * - R12
     - Four link macros stacked in one arm need 134.4 um beside a
       partition about 142 um high that also holds a 126 um macro
       column and a port band.
     - serious
     - The link macros stand two abreast and two high by the centre of
       each vertical arm. The free lists and management block take the
       outer parts.
     - placement of both levels, floorplan check
   * - R13
     - A top register near a partition pin drives the partition's port
       register. At 100 ps skew hold misses by about 100 ps on 1,168
       bits.
     - minor
     - Top registers that drive a partition hang on its clock branch,
       with 30 ps skew budgeted at these pairs, and hold buffers are
       counted.
     - flat timing hold report at FF
   * - R14
     - The trunk's east leg ran on M7, which is vertical in ASAP7.
     - minor
     - The east leg runs on M6 in the arm with double width and
       spacing.
     - slice routing, floorplan check
   * - R15
     - With the link entry in macro 2p + s[1], four link macros are
       empty at ``SUB_BANKS`` = 2.
     - minor
     - The entry lies in macro 2p + s[0], word {s[1], r[7:2]}.
     - elaboration and synthesis at ``SUB_BANKS`` = 2

--------------------------------------------------
3. Findings on the Revised Specification
--------------------------------------------------

The findings on the revised specification are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 8 21

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Status
     - Covered by
   * - D1
     - Four egress ports, each with one active queue, get about 0.65
       cell per cycle each.
     - serious
     - One read per partition per cycle and placement fixed at write
       time left a port that loses a conflict unable to catch up. The
       read-slack change (section 4) gives every port the slack to
       catch up.
     - fixed
     - four_single (``four_single_queues_per_kcycle``)
   * - D2
     - A watchdog drain or link parity flush frees the rest of a packet
       whose start has already left, so the MAC never sees its end.
     - serious
     - The queue is blocked for the drain and owes a closing cell
       (``eg_eop`` and ``eg_err`` set), sent once its credit count is
       above 0.
     - fixed
     - credits_watchdog, errors
   * - D3
     - Link writes lose arbitration for several cycles while ingress,
       which cannot stall, keeps adding writes, and a write queue
       overflows.
     - serious
     - A cell is accepted only if every macro its link writes need has
       space, counting all writes of the cycle. Otherwise its packet is
       discarded whole. The queue holds 5 entries and an issue
       register, and its space is counted from the entries empty at
       the start of the cycle.
     - fixed
     - link_hazards
   * - D4
     - A free-chain push delayed in a write queue lands after a newer
       packet-link write to the same entry and overwrites it.
     - serious
     - The newest write to an entry wins, and older waiting writes to
       it are cancelled.
     - fixed
     - link_hazards, fill. The pipeline model keeps the rule, but at its
       size two writes to one entry never wait together, so it does not
       check it.
   * - D5
     - A link parity flush loses cells whose PFC counts are never
       decremented, so ``pfc_xoff`` of that priority can stay asserted.
     - serious
     - The flush clears the four ingress counters of that priority.
     - fixed
     - errors
   * - D6
     - Credit counters start counting before their limits can be
       programmed, and a later limit write leaves the count wrong.
     - serious
     - A limit write adds new minus old to a signed count. The reset
       limit is 32, and the integration notes require each MAC partner
       to buffer at least 32 cells per priority.
     - fixed
     - credits_watchdog, reset

--------------------------------------------------
4. Findings on the Read-Slack Change
--------------------------------------------------

The read-slack change gives every egress port one cell per cycle with
four single-queue ports at once. Each partition has two read channels
split by bank[0], each queue four chains, and each egress port up to
two grants a cycle with a ranking, a cap of 20 cells and a run-ahead
buffer of 10 cells. The allocator alternates bank[0] along each ingress
port's cells. The changed specification was reviewed again, and the
cases were checked against a cycle model of the grant loop. The
findings are listed in the following table. The results in its last
column come from the partition layout of run 69 and the slice layout
and bench runs of run 72b, both on commit ed14f99, unless another run is
named.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 8 21

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Status
     - Covered by
   * - R16
     - An idle port with full credits gets two 16-cell packets in two
       queues. It takes two grants a cycle up to a cap of 18, the cells
       arrive two a cycle from edge 10 and leave one a cycle, so 10 are
       held at edge 18 against 8 entries, and two are lost because the
       read pipeline cannot stall.
     - serious
     - A cap of 20 cells granted and not yet in ``eg_`` (replies and
       closing cells included) and 10 buffer entries with two write
       ports. The ramp from idle and steady run-ahead both hold at most
       10.
     - fixed
     - four_single, burst into an idle port (two 16-cell packets into
       two queues of egress port 1), and the RTL's buffer overflow
       assertion. Run 72b: all 32 cells left in 32 consecutive cycles,
       both beside three streaming ports and alone, and the assertion
       did not fire in any of the 12 runs.
   * - R17
     - With the run-ahead buffers at the east end, all eight response
       channels (about 2,184 wires) cross the east half of the
       horizontal arm, 84 % of its M4 and M6 tracks in a 75 um arm.
     - serious
     - The buffers sit in the spine centre, east of the vertical arm,
       beside the partitions' pin groups. Only the four selected cells
       (about 1,100 wires) cross the east half, and the wire from the
       buffer to ``eg_`` has the last cycle to itself.
     - fixed
     - floorplan check and global route of the slice, flat timing.
       Run 72b: the run-ahead entries all lie east of the vertical arm,
       2,655 nets cross the arm among them (x = 336.1 um, 31.8 % of the
       tracks), global route left 3 tracks of overflow on 3 edges,
       detailed route DRC 0, and flat setup over both levels +9.4 ps.
   * - R18
     - Ingress 2 has 60 priority-5 cells queued above a high threshold
       of 48. A link parity flush loses about 56 of them, which are
       never walked, so ``pfc_xoff[21]`` stays asserted until reset.
     - serious
     - The flush clears the PFC counters of its priority at all four
       ingress ports. They undercount that priority's cells in other
       queues until it empties, and clamping at zero makes them exact
       again.
     - fixed
     - errors, PFC after a link parity flush (every ``pfc_xoff`` bit
       clear after the flush and after the remaining 12 cells leave).
       Passed in run 72b.
   * - R19
     - One port has one backlogged queue on an otherwise idle slice. Four
       chains drive it to its cap, and every later cell waits 7 cycles
       in the buffer, so grant to ``eg_`` takes 17 cycles without
       contention.
     - serious
     - A port takes a second grant only while another port holds a
       candidate or cells in flight. A lone port takes one cell per
       cycle, and every cell takes ten cycles.
     - fixed
     - latency, lone queue and lone port cases. Run 72b: the 20 cells
       of the lone queue left one a cycle from K + 10 cycles after the
       first credit (cycles 2400 to 2419), and the held cell of the lone
       port reached ``eg_valid`` exactly K + 10 cycles after its credit,
       also after a reply. Read latency 10 cycles with spread 0 over the
       16 sub-banks.
   * - R20
     - Four ingress ports send 2-cell packets in turn to the four egress
       ports. bank[0] alternates inside a packet but is random at every
       packet boundary, where the plan had shown no loss only under full
       alternation.
     - serious
     - The cycle model lost no cell in 360,000 cycles with alternation
       inside 2-cell packets, and about 1 in 20,000 cycles with random
       placement. The cap and buffer are raised together if the bench
       loses a cell. Out-of-order grants of any ready chain head with a
       reorder buffer are kept in reserve.
     - fixed
     - four_single, window at limit 32 (every queue fed from all four
       ingress ports with packets of 1 to 3 cells). Run 72b: 4,000
       cells per 1,000 cycles, 1,000 on every port, with a cell on
       every port in every cycle of the window. Twelve cells were
       dropped at ingress for want of a free cell, which the bench
       counts and does not fail on.
   * - R21
     - A credit limit of about 10 plus the MAC round trip lets a port
       hold no more cells than its pipeline, so nothing is buffered and
       the change gains nothing.
     - minor
     - The integration notes state the minimum limit per queue, the cap
       plus the credit loop through the MAC, 24 + R cycles for a MAC
       turnaround of R. The reset limit of 32 covers R up to 8.
     - fixed
     - four_single, window at limit 28, which is 24 + R for the
       bench's MAC model (R = 4). Run 72b: 4,000 cells per 1,000
       cycles.
   * - R22
     - An estimate of 165,000 top cells left out the egress selection
       from eight channels (about 5,400), the fourth chain (about
       1,800) and the larger buffers.
     - minor
     - The top estimate is 175,000 cells.
     - fixed
     - cell count by module at synthesis (run 150) and synthesis of
       the slice. Run 150: 198,704 top cells on commit 1af0fbd. Run
       72b: 195,518 top cells on commit ed14f99, 12 % above the
       estimate and below the 350,000 cells of the slice's limits.
   * - R23
     - A port whose request loses its channel falls back to its next
       queue in the same cycle, so the grants become eight dependent
       steps, about 70 gate levels in one cycle.
     - minor
     - Each port forms one request per slot from its highest-priority
       queue with credit, with no fallback in the cycle, so arbitration
       is two parallel rounds per channel.
     - fixed
     - timing of the routed slice. Run 78: setup +16.5 ps in the
       flow's final report and flat over both levels, so every
       scheduler path meets. The worst path runs from admission to the
       queue manager.
   * - R24
     - At a cut near the centre of a 75 um horizontal arm, ingress cells
       going east (1,080 wires), the west partitions' write ports (562),
       their read requests (40) and their responses (1,092) come to
       2,774 wires against 2,734 tracks on M4 and M6.
     - serious
     - The horizontal arm is 228.96 um as built, and the responses end
       at the centre. The arms are sized at placement so that the wires
       crossing any cut take at most 70 % of the M4 and M6 tracks.
     - fixed
     - floorplan check (cuts against 70 % of the tracks) and global
       route of the slice. Run 72b: fullest cuts 63.4 % of the
       horizontal arm and 43.8 % of a vertical arm, 3 tracks over on 3
       edges after repair, DRC 0.
   * - R25
     - The planned 5,100 um2 of partition cells is 0.36 um2 a cell at
       the corrected count, more than a flop. At the density of the
       built partition the cells take about 3,000 to 3,400 um2, about
       36 % of the planned outline, and the fixed width-to-height rule
       leaves a port band of 5 um.
     - serious
     - The height comes from the macro column and a real port band, the
       width from 54 % of the placed cell area, and the slice is kept
       square by the arm widths.
     - fixed
     - utilization check on the placed partition and the slice
       floorplan check. Run 69: 53.0 % of 5,117 um2 of free core
       (limit 54 %) in an outline of 193.968 by 102.06 um. Run 72b:
       square die of 433.08 um and every partition flush with its
       corner, 23 checks passed.

--------------------------------------------------
5. Findings on the Allocation Rule
--------------------------------------------------

The allocation rule gives each ingress port the other bank[0] than its
last cell in the same partition and runs the partitions' pointer
through an order of eight steps, turned by a number drawn from a 16-bit
shift register for every eight steps (Filefish-TM Slice Specification,
section 6.5). Two earlier rules were worked through in the same way as
the plan: one that kept the same sides with the order unturned, and
one that gave each cell the other bank[0] than the cell before it in
its queue, with the pointer taken from the shift register's two low
bits at every cycle. The findings are listed in the following table.
The results in its last column come from the bench on commit 3914713 in
the four-state simulator, unless another run is named; the sweeps in
uncommitted copies of the bench are recorded in
``runs/240-allocator-port-sides.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 8 21

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Status
     - Covered by
   * - A1
     - One queue takes a one-cell packet from ingress port 0 in every
       eighth cycle while the other ports send every cycle. With an
       unturned order every cell of the queue is given the same step,
       so the same partition and the same bank[0]: its cells gather on
       one read channel, and its port sends about 800 to 850 cells per
       1,000 cycles.
     - serious
     - The order is turned by a number drawn anew for every eight
       steps, so the queue's cells are given the partitions at random.
     - fixed
     - single_queue, round 6 of each single_busy draw (backlog in every
       eighth cycle): 1,000 cells in all five draws. 160 rounds with the
       backlog in every n-th cycle, n from 1 to 16, in ten draws: 1,000
       cells in each.
   * - A2
     - With bank[0] kept along each queue, the cells that the busy
       ports write to one partition in a short stretch can lie mostly on
       one of its two channels, and those ports read them together a few
       cycles later, ahead of a backlogged port whose head cell is on the
       same channel. That port then falls below one cell per cycle.
     - serious
     - Each port alternates bank[0] within each partition, so the two
       channels of a partition differ by at most one cell per writing
       port over any stretch, whatever queues the cells belong to.
     - fixed
     - single_queue, the five partial_busy draws (Slice Testbench,
       section 2.22): 1,000 cells each, against 998 or 999 with the rule
       kept along each queue. 4,000 draws of the five feeds: 1,000
       cells each.
   * - A3
     - With the pointer drawn at every cycle, a port's cells in any
       eight cycles fall unevenly on the partitions, so the cells that
       the busy ports read together can crowd one partition's channels.
     - serious
     - The order gives each port every partition twice in eight cycles
       while all ports send; only the turn is drawn.
     - fixed
     - 4,000 draws of the five partial_busy feeds: 1,000 cells each;
       with the sides of A2 and the pointer drawn at every cycle, 2 of
       3,000 draws sent 999 cells.
   * - A4
     - A queue whose port sends every cycle while its own cells arrive
       at one step of every order gets, in each partition, the side that
       the port has at that step, which stays the same since the port
       visits the partition twice in every eight cycles. Its cells then
       lie on one channel of each partition, four in all, and two of
       them in a row share a channel when their partitions agree.
     - minor
     - None: the partitions are drawn afresh, so its cells spread over
       four channels, and a shared channel costs the port one second
       grant.
     - open
     - round 6 of each single_busy draw: 1,000 cells. In the round with
       the backlog in every eighth cycle of draw 3 of the 160, 146 of
       1,617 cells of the queue lay on the channel of the cell before
       them, and the round sent 1,000.
   * - A5
     - Consecutive cells of a queue that come from two ingress ports,
       or a start cell after another packet of the same port went
       elsewhere, share a channel when their partitions agree and the
       sides happen to match.
     - minor
     - None: the side of a cell follows its port's writes to the
       partition, which bounds the channels' difference; the port then
       takes one grant in that cycle and catches up with two later.
     - open
     - four_single (every queue fed from all four ports): 4,000 cells
       per 1,000 cycles, 1,000 on every port. partial_busy feeds 2 to 4
       (two ingress ports per queue): 1,000 cells in each draw.
   * - A6
     - The other bank[0] has no usable sub-bank in the cycle (read by
       its channel, no free cell, or disabled), so the cell takes the
       same side as the port's last cell there.
     - minor
     - None: taking the usable side keeps the cell; a refusal would
       lose it. BANK_ENABLE with one bank[0] value puts every cell on
       one channel per partition by design.
     - open
     - fill and link_hazards (sub-banks disabled): pass.
   * - A7
     - The turns repeat after 65,535 orders, so a queue fed at a period
       of 524,280 cycles, or a multiple, meets the same turn every time.
     - minor
     - None: at one cell in 524,280 cycles no queue builds a backlog
       that its port could fall behind on.
     - open
     - by reasoning on the shift register's period; no run.
