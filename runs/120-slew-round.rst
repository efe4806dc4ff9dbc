==================================================
120 Slew round of the repair stage
==================================================

1. Slew miss of run 59b
=======================

In run 59b one output of the slice was over the slew limit at SS::

   fail slew/func/SS: 1 pins over; worst hold109276/Y 0.4812 ns (at most 0.32)

The pin belongs to an HB1xp67 hold buffer that the repair stage added
in front of a link RAM. It drives four write-data pins of
``u_ctrl.g_link[5].u_link.u_ram.u_ram`` (``wdata_in[4]``, ``[20]``,
``[36]`` and ``[52]``). The hold repair chose the buffer on estimated
wires, and it cannot drive the extracted net within the limit.

2. Repair on extracted wires
============================

Commit 8c760b1 adds a second round to the repair stage
(``flow/tm_slice/eco.tcl``). After the timing repair is routed, the
slice is extracted again, and ``repair_design`` with slew and
capacitance margins of 10 % mends only the drivers over the limits.
Their cells are placed with every other cell locked, and their nets are
routed again. The round found the same pin::

   hold109276/Y                          320.00  483.85 -163.85 (VIOLATED)
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   eco.tcl: 3 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

The base layout of run 59a was kept, since synthesis gave the same
netlist, and only the repair stage, the final report and the GDS merges
ran again, with 8 threads (run 67a). The make target took under 8
minutes in all. The timing round is the same as in run 59a, as listed in
the following table.

.. table:: Repair stage, runs 59a and 67a

   ====================================  ==========================  ==========================
   Figure                                Run 59a                     Run 67a
   ====================================  ==========================  ==========================
   Cells resized for setup               354                         354
   Hold buffers added                    5,098                       5,098
   Slew round, cells resized and added   not run                     1 and 1
   Worst setup slack, final report, SS   --                          +8.1 ps
   Pins over the slew limit, final       1 (run 59b)                 0
   Detailed route violations             0                           0
   ====================================  ==========================  ==========================

The own checks on the layout of run 67a passed, as listed in the
following table.

.. table:: Own checks, runs 59a and 67a

   ====================================  ==========================  ==========================
   Check                                 Run 59a                     Run 67a
   ====================================  ==========================  ==========================
   Flat timing, func, setup SS           +8.2 ps                     +8.1 ps
   Flat timing, func and shift, hold FF  +12.6 ps                    +12.6 ps
   Clock insertion, all sinks            524.3 ps                    524.3 ps
   Clock skew, all sinks                 64.9 ps                     64.9 ps
   Port registers about their mean       14.7 ps                     14.7 ps
   Scan shift                            24 chains pass              24 chains pass
   Reset four-state check                0 unknown samples           0 unknown samples
   Floorplan and scan check              18 of 18                    18 of 18
   SLVT share, slice top                 9.2 %                       9.2 %
   ====================================  ==========================  ==========================

The row of run 67a in the runs table gives the final report's setup
slack and the flat timing's hold slack, both after repair. The row
``tm_slice:electrical`` was taken out of ``signoff/pending``
(commit 43cd9f6).

3. Mutant 96
============

Run 59b left control mutant 96 of the draw alive. It holds ``~snap_go``
at 1 in the start condition of a drain. Record 110 took it to let a
drain start in the cycle of another queue's snapshot. That reading was
wrong. The queue under snapshot is still held through its ``snap_go``
cycle, so the term ``hold == '0`` already keeps a drain from starting,
and the mutant is equivalent. ``make formal`` (commit 32d1781) proves
this on the queue manager in 28 s, and its copy without the hold term
fails at step 3. The mutant applied by hand to a copy of the RTL, not
kept, passed all 12 bench runs with the start condition never differing
(``doc/verification.rst``, section 3.5). No bench case was added.

4. Slice sign-off of run 67b
============================

Run 67b is a whole sign-off run of the slice with ``--record`` at commit
43cd9f6, on the layout of run 67a (RTL 81f1d77), with ``-j 4`` and a
patience of 4. It took 4 h 15 min, most of it the constraint audits,
which ran about 3 h 10 min, against about 2 h 40 min in run 58c. Every
check passed except size, which is pending. The run ended::

   PASS  electrical   13 of 13 items passed, 3281 s
   PASS  slack        36 of 36 items passed, 3292 s
   PASS  mutants      2 of 2 items passed, 10121 s
   PASS  drc          3 of 3 items passed, 10188 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN tm_slice (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

The levels check passed against the partition's run 66. The electrical
check found no pin over the limits. The worst slew at SS is 0.261 ns
(load_slew62557/Y), and the resized hold109276 now drives 16.3 fF
against its limit of 23.0 fF. The mutant check caught 29 of 30 and 19
of 20 in control logic, with mutants 17 and 96 surviving, both
equivalent (``doc/verification.rst``, sections 3.1 and 3.5). The record
check wrote 18 figures to ``runs/signoff.csv``. The main figures are
listed against run 58c in the following table.

.. table:: Slice sign-off figures, runs 58c and 67b

   ====================================  ==========================  ==========================
   Figure                                Run 58c (RTL 9860b23)       Run 67b (RTL 81f1d77)
   ====================================  ==========================  ==========================
   Verdict                               FAIL, levels; open size     OPEN, size
   Setup at SS, hold at FF               +17.1 ps, +21.4 ps          +16.2 ps, +21.2 ps
   Worst slew at SS                      0.272 ns                    0.261 ns
   IR drop, VSS and VDD                  2.16 %, 1.73 %              2.16 %, 1.73 %
   Power, uniform run, TT                428.5 mW                    427.5 mW
   Standard-cell area, top               23,124 um2                  23,036 um2
   Cells after synthesis                 139,096                     138,969
   Wire length                           1.937 m                     1.919 m
   Timed endpoints                       90,410                      90,430
   Coverage, lines and branches          99.40 %, 98.68 %            99.41 %, 98.71 %
   Mutants caught                        28 of 30, 20 of 20          29 of 30, 19 of 20
   DRC on the windows drawn              0 of 305                    0 of 305
   ====================================  ==========================  ==========================

The size check stays open at 138,350 cells in the top, buffers and ties
aside, against the 54,000 that it allows.
