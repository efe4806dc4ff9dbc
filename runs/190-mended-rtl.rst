=======================================================
190 Mended RTL, clock tree arguments and the new layout
=======================================================

1. RTL mends
============

Four defects of the top's RTL were mended, each with a bench case that
failed before its mend and passes after it. The commits are named in
the following table with the case's result before the mend.

.. table:: Mends and their cases

   =========================  =======  =======  ============================================
   Defect                     Case     Mend     Result before the mend
   =========================  =======  =======  ============================================
   Credit returned while a    19e787b  fce8e91  CREDIT_COUNT 20 at rest, expected 21; 28,
   limit write is on its way                    expected 27; no reply after CREDIT_LIMIT[0][7]
                                                written to 1 (7 errors, credits_watchdog)
   Strict priority            a4bd08c  88ba8e3  priority 6 sent while 20 cells of priority 7
                                                waited with credit (5 errors)
   One queue beside three     5942947  38aa4d1  997, 992 and 985 cells in the 1,000 cycles
   busy ports                                   (draws 19, 24 and 26)
   PFC counters after a       aebd852  44f28e2  pfc_xoff 40000000, 40001000 and 00000200
   waiting flush                                with every queue empty (errors run)
   =========================  =======  =======  ============================================

The credit block now compares each count with its own copy of the
limit, loaded at the edge that adds the limit's difference (264 flops).
The scheduler keeps a port's pick on its highest queue while that
queue's head chain is busy, so the port then takes no grant. A free
list's channel hold starts at 5 cells, counted with the cells on their
way, one above a list that keeps up with a stream of dequeues; the
property check of its FIFO still proves the bound of 8 entries. The PFC
counters of a flushed priority are cleared in the flush's snapshot
cycle, by a mask that clears every priority of a cycle.

The sign-off's design check allows twelve bench runs. The first run of
this record, run 91, stopped at ``fail bench/runs: 16 runs (at most
12)``, so the new cases were folded into the single_queue and
four_single runs (commit b3961ce). In the four-state simulator, with the
free list and scheduler as before their mends, the folded runs failed in
every draw and at every gap; with the mends they pass.

With the free list's hold at 5 cells a lone queue in neighbouring rows
of one sub-bank sends 48 cells in 48 cycles, where it sent four cells in
six cycles before (measured with an uncommitted copy of the bench).

2. Clock tree arguments
=======================

The slice's clock script set CTS_ARGS without sink clustering and
clock-net repair, which the partition's list keeps. Run 89 laid out the
netlist of the previous layouts twice from synthesis, once with each
argument list. The trees, the final DEFs and the extracted parasitics
were byte-identical, since the tree builder clusters sinks and repairs
clock nets in every case, and the clock script read 595.8 ps of
insertion, 90.7 ps of skew and port registers within 18.4 ps, as in run
87. The script now names both options (commit 6a60037).

3. Supply straps in the grid
============================

The M7 pair over each partition's pin centre, an ECO patch of run 87
(commit 430a947), is now drawn by the grid script. On the floorplan of
the same netlist the pdngen straps lie exactly where the ECO stage put
them, with 19 V6 and 17 or 18 V7 vias each. Run 90 laid that netlist out
with this grid. It routed with no violation, and the sign-off's grid and
IR checks passed (``--only ir,grid``, 1 h 4 min)::

   PASS  grid         7 of 7 items passed, 588 s
   PASS  ir           2 of 2 items passed, 3586 s

The drop was 1.91 % on VDD and 2.08 % on VSS, both at link macros, where
run 88 read 2.12 % and 2.08 %.

4. Layout of the mended RTL
===========================

Synthesis of the mended top gave 195,424 cells and 34,977 registers
(195,518 and 34,737 before). Run 93 laid it out with the LVT tree. The
tree builder made the tree one level deeper (path depth 6 to 16, was 5
to 15), with a fanout-1 buffer under the centre buffer on every branch,
so each partition's clock pin came about 29 ps later and the clock
script failed::

   FAIL insertion: 617.1 ps at most, limit 600 ps
   PASS skew: 95.0 ps over 53425 sinks, limit 100 ps

Runs 94 and 95 built the tree again from the placement of run 93 with
SLVT buffers, on the trunk alone and on the trunk and the whole tree.
The clock script's figures are listed in the following table.

.. table:: Clock tree buffers

   ===========================  ===========  ========  ===============
   Run and buffers              Insertion    Skew      Port registers
   ===========================  ===========  ========  ===============
   93, LVT                      617.1 ps     95.0 ps   11.8 ps
   94, SLVT trunk               593.7 ps     97.2 ps   16.2 ps
   95, SLVT trunk and tree      564.6 ps     93.4 ps   21.3 ps
   ===========================  ===========  ========  ===============

The trunk and tree now take SLVT buffers (commit 1e3b026). Run 96 laid
the slice out from synthesis with the committed files, at 8 threads,
and gave a DEF identical to that of run 95. Its router ended with no
violation and no antenna violation.

The project's own checks on run 96 all passed (``make own-checks``).
Flat timing gave setup +11.5 ps at SS and hold +15.9 ps at FF in mode
func, and setup +5,172.2 ps and hold +15.9 ps in mode shift, with every
port, register and endpoint constrained. The 24 scan chains shift 53,369
flops, the reset check found no unknown output, every partition port
has a budget, and the floorplan check passed (SLVT on 10.4 % of the
placed cells).

5. Sign-off runs
================

Run 92 was the partition's whole sign-off run with ``--record`` on the
bench of commit b3961ce, and run 100 repeated it on the bench of commit
c93a3bb, which adds the cases of section 6. Both ended::

   SIGNOFF PASS tm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with setup +62.5 ps at SS, hold +13.4 ps at FF, an IR drop of 0.214 %,
and 30 of 30 mutants and 19 of 20 in control logic caught, as in run 85.
The partition's recorded figures changed only in the bench: cells
delivered under uniform traffic 3,981 per 1,000 cycles (3,984), the new
single_busy_per_kcycle of 1,000, and a drain behind a walk of 242 cycles
(243).

A whole run of the slice does not fit a session (record 180, section 3),
so every check of the slice but the four pending ones was run with
``--only`` on the layout of run 96, in three groups side by side, each
with its own output folder. The tool's memory estimate admits one of its
OpenROAD sessions at a time within a run, and three runs together stayed
below 36 GB of the machine's 47 GB; five did not (run 99 below). The results are listed in the
following table.

.. table:: Slice sign-off runs on the layout of run 96

   ====  ===================================================  ==========  ==========================================
   Run   Checks                                               Time        Verdict and figures
   ====  ===================================================  ==========  ==========================================
   97    slack, electrical, parasitics, corners               1 h 49 min  4 passed; setup +18.0 ps at SS and hold
                                                                          +21.2 ps at FF in mode func, setup
                                                                          +5,187.0 ps and hold +21.2 ps in mode
                                                                          shift
   98    lock, size, design, structure, equiv, bench,         33 min      11 passed; mutants 27 of 30 (90 %) and
         coverage, gatesim, rtl, mutants, crossings                       16 of 20 (80 %)
   99    placement, macros, grid, routing, power, ir, drc,    1 h 5 min   lvs, grid, power, placement and ir passed;
         lvs, levels, goals                                               ended by the out-of-memory killer
   102   routing, drc, macros, levels, goals                  stopped     macros and routing passed; DRC not ended
   101   design, bench, coverage, gatesim, mutants            33 min      5 passed; mutants 28 of 30 (93.3 %) and
                                                                          16 of 20 (80 %)
   ====  ===================================================  ==========  ==========================================

The kernel's out-of-memory killer ended run 99 about 1 h 5 min in, when
the partition's run 100 and the slice's run 101 had been started beside
it and its own process held 12.6 GB, so it gave no verdict. Its routing,
DRC and macro checks were under way. Run 102 ran the checks that it had
not finished, alone beside the continuous-integration checks. Its macro
check passed after 25 min and its routing check after 1 h 8 min
(``PASS  routing      6 of 6 items passed, 4054 s``). The run was
stopped at the end of the session before its DRC, levels and goals
checks ended, so the slice's DRC stands unjudged by sign-off on this
layout.

Run 97 ended ``SIGNOFF PARTIAL tm_slice (not signed off): 4 passed``,
run 98 ``11 passed`` and run 101 ``5 passed``. The IR drop of run 99 was
2.12 % on VDD and 2.10 % on VSS. The rtl check proved 34,963 of 34,977
registers' next states and left 14 of 108,444 compare points to 20,000
random cycles, as before.

6. Survivors
============

Run 98's mutant check left mutants 3 and 15 alive beside the survivors of
run 86. Mutant 3 withholds the second grant of queue 30 (egress port 3,
priority 6). The four_single windows stream that queue, but the ranking
keeps its port at about 11 cells in flight while the other ports run
ahead to 20, so it won every channel and never needed a second grant.
The four_single run now also streams every queue beside two ports held
to 8 credits, which win every shared channel, so a streaming port keeps
its ``eg_`` register busy only with second grants (commit 0d8c0de). A
copy of the scheduler with queue 30's second grant held off fails it
(``egress 3 idle in 17 of 160 cycles with its queue backlogged``), and
run 101 caught mutant 3.

Mutant 15 takes the default branch for the second-grant flag after a
double spend. The credits_watchdog run now releases a backlogged queue
by odd limits of 3, 5 and 7 with every credit held while its port takes
second grants (commit c93a3bb). A hand-made copy of the credit block
whose flag ignores a double spend fails that run with ``queue 29 sent 4
cells on 3 credits with every credit held``, and fails the bench before
that case too, but run 101 still lists mutant 15 as a survivor. The
difference between the check's mutation and the copy was not found.
