==================================================
090 Slice whole sign-off run
==================================================

1. Result
=========

The slice has a verdict of one whole sign-off run for the first time. Both
levels were rebuilt from an empty build folder at commit 32c3318 (RTL
c656a1d), and the layout runs repeated the earlier ones figure for figure.
Run 64 repeated the partition's run 63, and runs 57a and 57b repeated the
slice's runs 56a and 56b. The slice's run then gave::

   SIGNOFF FAIL tm_slice (not signed off): 28 passed; failed: record; open: size;
   not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed except size, which is pending. The record
check failed only because ``runs/signoff.csv`` held no figures for the
slice yet. That check is new in version 1.6d of the sign-off command, and
its figures are written by a run with ``--record``. The figures it records
include ``timed_endpoints``, ``exceptions`` and ``excepted_endpoints``,
which come from the constrained and exceptions checks, so the recording
run must include their audits. That run was not made in this pass.

The partition's whole run on run 64 gave ``SIGNOFF PASS tm_partition: 28
passed``, with setup +40.3 ps at SS and hold +12.1 ps at FF, equal to
``runs/signoff.csv``.

2. Timing audits
================

The clocks, sdc, constrained and exceptions checks audit the constraints
one port at a time at SS. In this run the two modes were audited side by
side, func from 21:28 to 00:16 (2 h 48 min) and shift from 21:33 to 00:17
(2 h 44 min). The four checks passed with the figures listed in the
following table.

.. table:: Clock and constraint figures, run 57b

   ====================================  ==============
   Figure                                Value
   ====================================  ==============
   Clock latency to the registers, SS    489.8 ps
   Clock latency, TT and FF              374.9 and 309.5 ps
   Clock skew                            26.0 ps
   Port registers about their mean       11.9 ps
   Clock slew at TT                      28.4 ps
   Timed endpoints                       88,154
   Exceptions, excepted endpoints        2, 0
   sdc, constrained, exceptions items    20, 19 and 3, all passed
   ====================================  ==============

The sign-off command measures latency to the registers, and the project's
clock script measures insertion to every sink, the partitions' macros
included (529.1 ps). The script's figures on the rebuilt layout equal
those of run 56b.

3. Verdicts
===========

The verdict lines of the whole run, in the order in which the checks
ended, were::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  size         1 of 2 items passed, 43 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  placement    4 of 4 items passed, 193 s
   PASS  equiv        6 of 6 items passed, 941 s
   PASS  coverage     3 of 3 items passed, 977 s
   PASS  crossings    2 of 2 items passed, 1232 s
   PASS  electrical   13 of 13 items passed, 1724 s
   PASS  parasitics   3 of 3 items passed, 1728 s
   PASS  rtl          7 of 7 items passed, 1728 s
   PASS  slack        36 of 36 items passed, 1734 s
   PASS  corners      11 of 11 items passed, 1737 s
   PASS  bench        15 of 15 items passed, 1829 s
   PASS  macros       11 of 11 items passed, 2016 s
   PASS  lvs          7 of 7 items passed, 2469 s
   PASS  power        3 of 3 items passed, 3358 s
   PASS  gatesim      24 of 24 items passed, 3681 s
   PASS  ir           2 of 2 items passed, 4140 s
   PASS  routing      6 of 6 items passed, 6154 s
   PASS  drc          3 of 3 items passed, 11199 s
   PASS  mutants      2 of 2 items passed, 11408 s
   PASS  exceptions   3 of 3 items passed, 11870 s
   PASS  clocks       10 of 10 items passed, 11872 s
   PASS  constrained  19 of 19 items passed, 11872 s
   PASS  sdc          20 of 20 items passed, 11873 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for tm_slice: run once with --record, and commit it

The main figures of the run are listed in the following table.

.. table:: Slice figures, run 57b

   ====================================  ==============
   Figure                                Value
   ====================================  ==============
   Setup at SS, hold at FF               +9.0 ps, +20.8 ps
   IR drop, VSS                          2.16 % (15.1 mV)
   Power, uniform run, TT                426.6 mW
   Top cells, buffers and ties aside     134,748
   Placed cells, fill aside              173,364
   Wire length                           1.895 m
   Coverage, lines and branches          99.40 % and 98.68 %
   Mutants caught                        26 of 30, 19 of 20 in control logic
   ====================================  ==============

The run took 3 h 18 min at ``-j 4`` with no other layout job on the
machine, and its largest process peaked at 24.6 GB resident.

4. Later bench
==============

The bench changed after the whole run (commit 8707a5a). Its new cases in
the link_hazards run catch mutants 2, 29 and 106 in the simulator. The
checks that the bench feeds were run again on that commit, and the
verdicts are listed in the following table.

.. table:: Bench checks on commit 8707a5a

   ============  ================================  ================================
   Check         Slice                             Partition
   ============  ================================  ================================
   design        PASS, 14 of 14                    PASS, 14 of 14
   bench         PASS, 15 of 15                    PASS, 15 of 15
   coverage      PASS, 3 of 3                      PASS, 3 of 3
   gatesim       PASS, 24 of 24                    PASS, 24 of 24
   mutants       PASS, 28 of 30, 20 of 20          PASS, 100 %
   ============  ================================  ================================

The fill run's optional second pass (commit bc37edf, default one pass)
came later. On commit 04f822e the design, bench, coverage and mutant
checks passed again on both levels, with the slice's survivors still
mutants 8 and 17. Continuous integration on a fresh clone of commit
9889c30 gave 10 passed and 0 failed in 967 s.

A run with ``--record`` of the bench, size, placement, routing, power,
slack, constrained and exceptions checks was started to record the
slice's figures. It began the port-by-port audit for constrained and
exceptions, so it could not end within this pass, and it was stopped
after slack had passed. Nothing was recorded.

5. Not checked
==============

- The record check has no slice figures to compare, as section 1 states.
- DRC ran on 305 of the die's 1,521 windows, as the check draws them.
- The layout-dependent checks were not run again after commit 8707a5a,
  which changed only the bench and documents.
