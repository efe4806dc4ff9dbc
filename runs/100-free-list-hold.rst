==================================================
100 Free-list hold and the recording run
==================================================

1. Change
=========

A free list's recycle FIFO of 4 cells overflowed in the fill run on the
RTL of commit c656a1d, and a second pass of the run's per-partition fills
took only 1,016, 1,016 and 1,008 of 1,024 cells from partitions 0 to 2
(``doc/verification.rst``, section 3.4). Commit 9860b23 holds a
partition's dequeues while a FIFO of one of its lists holds 4 cells or
more and deepens the FIFOs to 8 cells (plan, section 5.3). The fill run
now takes each partition's cells three times. The twelve bench runs pass
(``make bench``), and the fill run with the hold removed fails with 344
errors.

The partition's RTL did not change, so its layout was kept. Only the
slice was synthesized and laid out again.

2. Build
========

The first rebuild of the slice after the RTL change ran synthesis and
then only the GDS merge: the layout flow is told not to remake anything on
account of the synthesis results, so the new netlist was taken into the
old routed layout. Commit 25c3c4f makes a netlist or SDC that differs in
content from the flow's copy remove the level's layout results, and the
slice then ran every stage from the floorplan (run 58a), in 5 min 50 s at
``NUM_CORES=8`` with the repair stage.

.. table:: Slice synthesis and layout, run 58a

   ====================================  ==========================  ==========================
   Figure                                Run 57a (RTL c656a1d)       Run 58a (RTL 9860b23)
   ====================================  ==========================  ==========================
   Worst setup slack before repair, SS   -28.0 ps                    +1.0 ps
   Worst hold slack before repair, FF    +6.8 ps                     +0.9 ps
   Global route overflow                 2 tracks                    7 tracks
   Detailed route violations             0                           0
   ====================================  ==========================  ==========================

The repair stage left 0 setup violations at its own margin (10.1 ps) and
added 5,881 hold buffers, mostly on scan inputs, as before. The project's
own checks on the repaired layout all passed, as listed in the following
table.

.. table:: Own checks, run 58a

   ====================================  ==========================
   Check                                 Result
   ====================================  ==========================
   Flat timing, func, setup SS, hold FF  +9.4 ps, +12.6 ps
   Flat timing, shift, hold FF           +12.6 ps
   Clock insertion, all sinks            516.4 ps (limit 600 ps)
   Clock skew, all sinks                 65.4 ps (limit 100 ps)
   Port registers about their mean       11.6 ps (limit 30 ps)
   Scan shift                            24 chains, 35,642 flops
   Reset four-state check                PASS, 0 unknown samples
   Floorplan and scan check              18 passed, 0 failed
   SLVT share, placed slice              8.7 % of 166,285 cells
   ====================================  ==========================

3. Partition sign-off
=====================

The partition's whole run with ``--record`` (run 65) gave ``SIGNOFF PASS
tm_partition: 27 passed`` and wrote its figures to ``runs/signoff.csv``.
The layout figures equal those of run 64 (setup +40.3 ps at SS, hold
+12.1 ps at FF). The bench's delivered cells per 1,000 cycles went from
3,775 to 3,788 and the partition's power from 74.28 to 74.30 mW. The
mutant check caught 30 of 30 in the whole draw and 20 of 20 in control
logic, with one argued equivalent and two set aside by the command.

4. Slice whole run with ``--record``
====================================

The slice's whole run with ``--record`` (run 58b, commit 1791920 with the
layout of run 58a, ``-j 4``) started at 02:19 and ended at 06:28. It gave::

   SIGNOFF FAIL tm_slice (not signed off): 24 passed; failed: clocks, sdc,
   constrained, exceptions, record; open: size; not applicable: frozen,
   antenna, rebuilt, faults

The clocks, sdc, constrained and exceptions checks did not run to an end.
Their audit of the constraints at SS, one port at a time in one thread,
ran past its time-out of 180 minutes (60 minutes at a patience of 3) in
both modes, so each of the four ended in ``ERROR``. In run 57b the same
audits took 2 h 48 min and 2 h 44 min on the layout of RTL c656a1d with
the same constraints. ``signoff/tm_slice.toml`` now has a patience of 4.
No verdict of those four checks stands for this layout.

The record check wrote the 15 figures that the run measured to
``runs/signoff.csv``. The three that come from the audits
(``timed_endpoints``, ``exceptions`` and ``excepted_endpoints``) were not
measured and are not recorded. The check failed because the pending row
``tm_slice:record`` had nothing left under it, and the row was removed.

Every other check passed except size, which is pending. The main figures
are listed in the following table.

.. table:: Slice figures, run 58b

   ====================================  ==========================  ==========================
   Figure                                Run 57b (RTL c656a1d)       Run 58b (RTL 9860b23)
   ====================================  ==========================  ==========================
   Setup at SS, hold at FF               +9.0 ps, +20.8 ps           +17.1 ps, +21.4 ps
   IR drop, VSS and VDD                  2.16 %, --                  2.16 %, 1.73 %
   Power, uniform run, TT                426.6 mW                    428.5 mW
   Top cells, buffers and ties aside     134,748                     138,237
   Standard-cell area, top               --                          23,124 um2
   Wire length                           1.895 m                     1.937 m
   Coverage, lines and branches          99.40 % and 98.68 %         99.40 % and 98.68 %
   Mutants caught                        26 of 30, 19 of 20          28 of 30, 20 of 20
   DRC, windows drawn                    clean on 305 of 1,521       clean on 305 of 1,521
   ====================================  ==========================  ==========================

The surviving mutants are 8 and 17, as on commits 8707a5a and 04f822e
(``doc/verification.rst``, section 3). Continuous integration on a fresh
clone of commit 1791920, run on this machine during run 58b, gave 10
passed and 0 failed in 18 min.

5. Verdict lines of run 58b
===========================

The verdict lines of the slice's run, in the order in which the checks
ended, were::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   OPEN  size         1 of 2 items passed, 39 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 100 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  grid         7 of 7 items passed, 235 s
   PASS  bench        15 of 15 items passed, 920 s
   PASS  equiv        6 of 6 items passed, 1067 s
   PASS  coverage     3 of 3 items passed, 1107 s
   PASS  crossings    2 of 2 items passed, 1309 s
   PASS  power        3 of 3 items passed, 2072 s
   PASS  macros       11 of 11 items passed, 2214 s
   PASS  rtl          7 of 7 items passed, 2336 s
   PASS  gatesim      24 of 24 items passed, 2634 s
   PASS  electrical   13 of 13 items passed, 2693 s
   PASS  parasitics   3 of 3 items passed, 2697 s
   PASS  slack        36 of 36 items passed, 2703 s
   PASS  corners      11 of 11 items passed, 2705 s
   PASS  lvs          7 of 7 items passed, 2754 s
   PASS  ir           2 of 2 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 8781 s
   PASS  drc          3 of 3 items passed, 10039 s
   ERROR sdc          0 of 1 items passed, 13735 s
   ERROR exceptions   0 of 1 items passed, 13735 s
   ERROR clocks       0 of 1 items passed, 13735 s
   ERROR constrained  0 of 1 items passed, 13735 s
   PASS  routing      6 of 6 items passed, 14898 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s

Each of the four ERROR lines read::

   error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/tm_slice/timing/func/SS/audit.log
