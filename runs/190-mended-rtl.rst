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
