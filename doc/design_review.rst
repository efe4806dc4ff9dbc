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
fixed, and its revised form was reviewed again for the changes.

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
     - Ports with fewer candidates in free partitions choose first. With
       four single-queue ports at once the slice serves about 2.6 cells
       per cycle. That case has no fix (section 3, row D1).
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
     - No fix. One read per partition per cycle and placement fixed at
       write time leave a port that loses a conflict unable to catch
       up. The figure is stated as a limit against the target
       that each egress port sustain one cell per cycle with one of its
       queues active.
     - open
     - four_single (``four_single_queues_per_kcycle``)
   * - D2
     - A watchdog drain or link parity flush frees the rest of a packet
       whose start has already left, so the MAC never sees its end.
     - serious
     - The queue is blocked for the drain and owes a closing cell
       (``eg_eop`` and ``eg_err`` set), sent with its next credit.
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
