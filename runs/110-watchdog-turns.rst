==================================================
110 Constraint audits, chain hand-out and drain turns
==================================================

1. Slice sign-off of run 58c
============================

Run 58c is a whole sign-off run of the slice with ``--record`` at commit
1372df0, on the layout of run 58a (RTL 9860b23), with ``-j 4`` and a
patience of 4. It took 3 h 34 min. The constraint audits of the clocks,
sdc, constrained and exceptions checks, which ran past their time-out in
run 58b, finished in about 2 h 40 min and passed. The run ended::

   SIGNOFF FAIL tm_slice (not signed off): 27 passed; failed: levels; open: size

The levels check failed because the partition's run 65 was made at
commit 1791920, before the comment-only change of commit f45077f to the
free list, which is among the files of the partition's bench::

   fail tm_partition: build/signoff/tm_partition/report.json says PASS, but changed since: rtl/tm_free_list.sv

The partition's RTL and layout did not change, but the check asks for a
partition run on the same files. Every other check passed, except size,
which is pending. The record check wrote 18 figures, among them the three
that come from the audits, as listed in the following table.

.. table:: Figures of the constraint audits, run 58c

   ====================================  ==========================
   Figure                                Run 58c
   ====================================  ==========================
   Timed endpoints                       90,410
   Timing exceptions                     2
   Excepted endpoints                    0
   ====================================  ==========================

The other figures are those of run 58b, since the layout and the RTL are
the same: setup +17.1 ps at SS, hold +21.4 ps at FF, IR drop 2.16 % on
VSS and 1.73 % on VDD, power 428.5 mW. The mutant check again caught 28
of 30 and 20 of 20, with mutants 8 and 17 surviving, and DRC was clean on
the 305 windows drawn.

2. Hand-out from a free chain
=============================

Mutant 8 repeats the successor fetch of the free list of sub-bank 2 in
partition 2. A hand-applied copy of it showed that the list's chain then
hands out a cell every fourth cycle instead of every third. Commit
e046949 adds a case to the link_hazards run in which sub-bank 10 alone
takes a paused queue twice at two cells every seven cycles, the second
time from its chain, with exactly 16 cells dropped each time
(``doc/verification.rst``, section 2.5). The plan and the interface now
give the rate of one chain cell every third cycle.

The bench, coverage and mutant checks were run with ``--only`` and
``-j 2`` on a working tree with the content of commit e046949, as
listed in the following table.

.. table:: Mutant check with the chain hand-out case

   ====================================  ==========================  ==========================
   Figure                                Run 58c (commit 1372df0)    Commit e046949
   ====================================  ==========================  ==========================
   Mutants caught, all                   28 of 30                    29 of 30
   Mutants caught, control logic         20 of 20                    20 of 20
   Survivors                             8 and 17                    17
   Lines and branches covered            99.40 %, 98.68 %            99.40 %, 98.68 %
   Bench figures                         unchanged                   unchanged
   ====================================  ==========================  ==========================

3. Drains behind a walk
=======================

One trial bench had left queues that never sent when credit limits were
restored while watchdog drains were still running. The cause was found
in the queue manager. A queue that fell due for a drain was blocked at
once, and stayed blocked until its snapshot. Only one snapshot waits for
the walker, so a queue that fell due during a long walk stayed out of
the scheduler for the whole walk, although its credits had returned, and
was then drained whole, packets sent after the limit write included. The
interface allows two to four cycles of blocking. A scratch probe, not
kept, held one queue for 211 cycles in the new case, and under full load
with every limit restored held queues for up to 5,217 cycles.

Commit 81f1d77 starts drains one at a time, in turn among the due
queues, and only when no queue is blocked and the snapshot register is
free or handed to the walker in that cycle. A due queue stays
schedulable while it waits, and the watchdog drops the request of a
queue that stops being paused meanwhile. The interface, section 6.6, and
the plan, section 5.6, describe the new rule. The new case of the
credits_watchdog run (``doc/verification.rst``, section 2.6) failed on
RTL 9860b23 with::

   DRAINED rose by 248, expected 243
   packets 803 and 818 of queue 29, which got its limit back while due, did not both leave

With the change all 12 runs pass, and the bench figures are unchanged.
The partition's RTL did not change.

4. Slice layout of run 59a
==========================

The slice was synthesized from RTL 81f1d77 and laid out from its
floorplan with the repair stage (run 59a), in a build folder of its own.
Synthesis, the flow and the repair stage took about 8 minutes. The
figures are listed against run 58a in the following table.

.. table:: Slice layout, runs 58a and 59a

   ====================================  ==========================  ==========================
   Figure                                Run 58a (RTL 9860b23)       Run 59a (RTL 81f1d77)
   ====================================  ==========================  ==========================
   Worst setup slack before repair, SS   +1.0 ps                     -17.2 ps
   Worst hold slack before repair, FF    +0.9 ps                     +15.6 ps
   Endpoints under the repair margin     71                          914
   Global route overflow                 7 tracks                    4 tracks
   Detailed route violations             0                           0
   Hold buffers added by repair          5,888                       5,098
   ====================================  ==========================  ==========================

The repair stage resized 354 cells and ended at +9.9 ps against its
margin of 10 ps. The own checks on the repaired layout passed, as
listed in the following table.

.. table:: Own checks, runs 58a and 59a

   ====================================  ==========================  ==========================
   Check                                 Run 58a                     Run 59a
   ====================================  ==========================  ==========================
   Flat timing, func, setup SS           +9.4 ps                     +8.2 ps
   Flat timing, func and shift, hold FF  +12.6 ps                    +12.6 ps
   Clock insertion, all sinks            516.4 ps                    524.3 ps
   Clock skew, all sinks                 65.4 ps                     64.9 ps
   Port registers about their mean       11.6 ps                     14.7 ps
   Scan shift                            24 chains pass              24 chains pass
   Reset four-state check                0 unknown samples           0 unknown samples
   Floorplan and scan check              18 of 18                    18 of 18
   SLVT share, slice top                 8.7 %                       9.2 %
   ====================================  ==========================  ==========================

5. Sign-off of run 59b
======================

Run 59b ran every sign-off check of the slice on the layout of run 59a
except drc and the four constraint audits, with ``--only`` and ``-j 6``
on a working tree with the content of commit 81f1d77. It ended::

   SIGNOFF FAIL tm_slice (not signed off): 21 passed; failed: electrical; open: size

The electrical check found one pin over the slew limit at SS, the output
of a hold buffer that the repair stage added::

   fail slew/func/SS: 1 pins over; worst hold109276/Y 0.4812 ns (at most 0.32)

No repair of it has been run. The mutant check caught 29 of 30 and 19 of
20 in control logic. The new control survivor, mutant 96, holds
``~snap_go`` at 1 in the start condition of a drain (``start_free``), so
a drain may start in the cycle of another queue's snapshot. No run tells
that apart, and no test for it has been written. The main figures are
listed against run 58c in the following table.

.. table:: Slice sign-off figures, runs 58c and 59b

   ====================================  ==========================  ==========================
   Figure                                Run 58c (RTL 9860b23)       Run 59b (RTL 81f1d77)
   ====================================  ==========================  ==========================
   Setup at SS, hold at FF               +17.1 ps, +21.4 ps          +16.2 ps, +21.2 ps
   IR drop, VSS and VDD                  2.16 %, 1.73 %              2.16 %, 1.73 %
   Power, uniform run, TT                428.5 mW                    427.5 mW
   Standard-cell area, top               23,124 um2                  23,036 um2
   Wire length                           1.937 m                     1.919 m
   Coverage, lines and branches          99.40 %, 98.68 %            99.41 %, 98.71 %
   Mutants caught                        28 of 30, 20 of 20          29 of 30, 19 of 20
   Slew at SS                            pass                        1 pin over, open
   ====================================  ==========================  ==========================

The partition's run 66 on commit 81f1d77 gave ``SIGNOFF PASS
tm_partition: 27 passed`` with the figures of run 65, and the slice's
levels check passed against it in run 59b. Drc, the constraint audits
and the record check were not run on the layout of run 59a.
