==================================================
180 Partition clock taps and the slice's sign-off
==================================================

1. Clock skew
=============

On the layouts of run 78 the project's clock script failed::

   FAIL skew: 101.6 ps over 53185 sinks, limit 100 ps

Its table of the earliest and latest sinks showed where the spread came
from. The earliest sinks were SRAM clock pins in partitions 2 and 3, at
494.3 ps, and the latest were registers of the egress run-ahead buffers
in the top, at 596.0 ps. Each partition's tree clocks its 12 SRAMs 214
to 220 ps after its pin and its registers up to 296 ps after it (record
170), so the partitions' SRAMs are the earliest sinks of both levels.
The partitions' latest registers came at 576.2 to 581.8 ps, 14 ps ahead
of the top's latest.

Each partition's clock pin is driven by a leaf buffer of its own, a
BUFx12f of LVT, with no other load. Its RVT twin has the same footprint
and pins, so a swap changes neither placement nor routing, and it moves
every sink of that partition by the same amount. The slice's ECO stage
(``flow/tm_slice/eco.tcl``) now swaps the four buffers before its timing
repair, so that the repair sees the new arrivals, and stops if a
partition's clock pin has no buffer of its own. The clock script on the
routed netlist of run 78 with only the four masters changed gave the
arrivals in the following table, at SS.

.. table:: Clock arrivals with the partition clock taps

   ====================  =======================  =======================
   Sinks                 Run 78, min to max (ps)  Swapped, min to max (ps)
   ====================  =======================  =======================
   Top                   555.5 to 596.0           555.3 to 595.8
   Partition 0           499.9 to 581.8           511.8 to 593.7
   Partition 1           498.8 to 580.6           510.6 to 592.4
   Partition 2           494.3 to 576.2           505.1 to 587.0
   Partition 3           494.6 to 576.4           505.4 to 587.3
   Skew over all sinks   101.6                    90.7
   ====================  =======================  =======================

Flat timing on the same netlist was unchanged: setup +16.5 ps in mode
func at SS, hold +15.9 ps at FF. The worst paths do not cross a
partition's edge.

Run 84 is the slice's ECO stage with the swap, at eight threads, on the
routed slice of run 78 (commit 4385db6). The partition's layout is that
of run 78. The stage's own reports, at the flow's corner, are listed in
the following table against those of run 78.

.. table:: ECO stage of the slice

   ====================================  ==============  ==============
   Figure                                Run 78          Run 84
   ====================================  ==============  ==============
   Worst setup before repair             +16.24 ps       +16.19 ps
   Worst hold before repair              +8.13 ps        +8.08 ps
   Hold buffers inserted                 11,435          11,439
   Nets routed again                     38,051          38,057
   Worst setup after repair              +17.31 ps       +17.26 ps
   Worst hold after repair               +22.18 ps       +22.18 ps
   DRC after routing                     0               0
   ====================================  ==============  ==============

The own checks (``make own-checks``) on the layouts of run 84 all
passed. Their figures are listed in the following table.

.. table:: Own checks on run 84

   ====================================  ======================================
   Check                                 Result
   ====================================  ======================================
   Clock insertion                       595.8 ps (limit 600 ps)
   Clock skew                            90.7 ps over 53,185 sinks (limit 100 ps)
   Port registers about their mean       18.4 ps about 564.5 ps (limit 30 ps)
   Flat timing, func                     setup +16.5 ps at SS, hold +15.9 ps at FF
   Flat timing, shift                    setup +5,156.4 ps at SS, hold +15.9 ps at FF
   Constraint coverage                   every port, register and endpoint
                                         constrained, both modes, both corners
   Scan shift                            24 chains, 53,129 flops
   Reset check                           no unknown control output after 16 cycles
   Partition port budgets                every port, modes func and shift
   Floorplan and scan checks             partition 53.0 %, SLVT 1.0 %; slice
                                         SLVT 10.5 %, channels none over 12 um
   ====================================  ======================================

The constraint coverage is new in flat timing (commit 9ede1bb): each
run fails when the timer reports a port without a delay, a register
without a clock, an unconstrained endpoint or a loop. On a partition SDC
that leaves the two ``wr_inject`` inputs without a budget it failed as
intended (``make scripts-selftest``)::

   FAIL flat timing: 4 unconstrained items in mode func at the slow corner

The clock skew row is gone from ``signoff/pending``.

2. Partition sign-off
=====================

Run 85 is the partition's whole sign-off run with ``--record`` at
``-j 4`` on commit e4bd4d6, on the layout of run 78 and the bench that
the slice's survivors brought (record 170, section 6). The partition's
files are the same at the later commits of this record. It took 20 min
and ended::

   SIGNOFF PASS tm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup was +62.5 ps at SS, hold +13.4 ps at FF, the IR drop 0.214 % on
VSS, and the mutant check caught 30 of 30 (100 %) and 19 of 20 in
control logic (95 %). Its 25 recorded figures equal those of run 79, so
``runs/signoff.csv`` did not change.

3. Why the slice's whole run does not fit a session
===================================================

The sign-off tool runs a large OpenROAD session only while its memory
estimate fits 80 % of the machine's memory, and one always may run. It
estimates 22 bytes for each byte of the routed database in each session
and 60 bytes for its own process. The slice's database is 438 MB, so its
own share is 26.3 GB and one session 9.6 GB, and the room on this
machine of 50.7 GB is 40.5 GB: one session at a time. In run 80 the six timing
sessions (two modes at three corners) therefore ran one after the other
for 2 h 34 min, and the constraint audit of mode shift started only
after them. That audit traces every one of the 2,251 ports over the
whole flat top, twice. It had written its SDC after 17 min and passed
1,704 ports of its first pass after another 75 min, about 2.6 s a port,
when the run was stopped. The audit of mode func would have followed
it. At these rates a whole run takes more than 9 h, and a session lasts
8 h. In run 58c the slice had 139,000 cells at synthesis, and its whole
run took 3 h 34 min (record 110).

So the slice's clocks, sdc, constrained and exceptions checks, which
all read the audits, stand in ``signoff/pending`` with reasons that
start with ``tool:``. The own checks that stand in are the clock script
(port registers about their mean) and the constraint coverage of flat
timing. Nothing of the project's stands in for the sdc check's
comparison of budgets, drivers and loads with the specification's,
beyond the SDC as written. The slice's SDC holds no timing exception.

4. Slice sign-off without the audits
====================================

Run 86 ran every other check of the slice with ``--only`` at ``-j 8``
on commit 7ed4780, on the layouts of run 84, with ``--record``. It was
stopped after 3 h 5 min, during its routing check, once its IR drop
check had failed (below), so it gave no verdict line and recorded
nothing. The results of the checks that ended are listed in the
following table.

.. table:: Checks of run 86

   ============  ========  ==================================================
   Check         Verdict   Figures and notes
   ============  ========  ==================================================
   lock          PASS      2 of 2
   size          PASS      2 of 2
   design        PASS      14 of 14
   structure     PASS      6 of 6
   equiv         PASS      6 of 6
   bench         PASS      15 of 15
   coverage      PASS      3 of 3
   gatesim       PASS      24 of 24
   rtl           PASS      7 of 7; 15 of 107,724 compare points rest on
                           20,000 random cycles
   mutants       PASS      28 of 30 (93.3 %, one more proved equivalent),
                           16 of 20 in control logic (80 %)
   drc           PASS      3 of 3, on 388 of the die's 1,936 windows
   lvs           PASS      7 of 7
   crossings     PASS      2 of 2
   placement     PASS      4 of 4
   electrical    PASS      13 of 13
   parasitics    PASS      3 of 3
   slack         PASS      36 of 36; setup +22.3 ps at SS, hold +20.9 ps at FF
                           (func); shift setup +5,149.0 ps
   corners       PASS      11 of 11
   grid          PASS      7 of 7
   power         PASS      3 of 3; 0.461 W at TT on the uniform workload,
                           each partition counted at its own run's 76.16 mW
   macros        PASS      11 of 11
   ir            FAIL      VDD 3.82 % (26.8 mV), VSS 2.81 % (19.7 mV),
                           limit 2.5 %, both at the centre of ``u_part0``
   routing       --        stopped before it reported
   levels,       --        not reached
   goals,
   record
   ============  ========  ==================================================

The mutant survivors are 1 and 17 of the draw over all modules and 98,
100, 106 and 109 of the control draw, as in run 83. The slack figures
are the worst of the slack check's reports.

The IR drop failed. The drop analysis loads each partition's power at
the centre of each of its M6 supply pins, which run across the
partition's whole width, 0.288 um wide. The analysis gives M6 0.38 ohm
a square, so a pin has 1.32 ohm/um. Its current file showed 4.5 mA in
the 3.08 um of pin between that centre and the nearest VDD strap on M7
(x = 100.064 um over ``u_part0``), about 18 mV of the 26.8 mV. The
slice's grid next to the partition stood at 0.6968 V, 3 mV below the
supply, and the average drop over the die was 0.9 mV. The nearest VSS
strap was 2.22 um from the centre. The last measured top drop, 2.16 % in run
57b, was on the partition of one read channel.

The ECO stage now adds, over each partition, an M7 strap of each supply
whose nearest strap lies more than 1 um from the pins' centre
(``flow/tm_slice/partition_straps.tcl``, commit 430a947). Each new strap
is 0.544 um wide like the others, centred 0.432 um from the pins' centre
(VDD west, VSS east), and takes copies of the V6 and V7 vias of the
supply's nearest strap over the same partition, 35 to 37 of them. The
script stops if a new strap would meet any other shape on M7. No
signal is routed on M7 over a partition. The straps belong in the
slice's grid script; they were added in the ECO stage so that the routed
slice and the checks of run 86 stay valid, and a full layout of the
slice should draw them with the grid. Run 87 is the ECO stage with
these straps at eight threads. All eight straps were added. The DEF's
components, pins and nets are the same as in run 84. The flow's
extraction differs in one net's capacitance (12.811 against 12.805 fF),
and sign-off's extraction of run 88 from that of run 86 in nine nets,
each by at most 0.01 fF, so the timing of run 86 stands for run 87.
The own checks on run 87 gave the figures of run 84 (section 1).

Run 88 ran the layout and power checks of the slice again on the layout
of run 87, with ``--only`` at ``-j 8`` on commit 430a947. Its results
are listed in the following table.

.. table:: Checks of run 88

   ============  ========  ==================================================
   Check         Verdict   Figures and notes
   ============  ========  ==================================================
   bench         PASS      15 of 15
   placement     PASS      4 of 4
   grid          PASS      7 of 7
   lvs           PASS      7 of 7
   power         PASS      3 of 3; 0.461 W
   macros        PASS      11 of 11
   ir            PASS      VDD 2.12 % (14.8 mV, at the centre of ``u_part0``),
                           VSS 2.08 % (14.6 mV, at a link macro), limit 2.5 %
   drc           PASS      3 of 3, on 388 of the die's 1,936 windows
   routing       PASS      6 of 6
   levels        PASS      1 of 1, against the partition's run 85
   goals         PASS      6 of 6
   ============  ========  ==================================================

It took 1 h 27 min and ended::

   SIGNOFF PARTIAL tm_slice (not signed off): 11 passed; not run: lock, design, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, antenna, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, faults, record

Between runs 86 and 88 every check of the slice has passed but the four
that read the constraint audits and the record check: the netlist and
timing checks on the layout of run 84, the layout, power and IR checks
on the layout of run 87.

5. Not run
==========

- No whole sign-off run of the slice, for the reason of section 3, and
  so no sign-off verdict of the slice.
- The constraint audits of the slice on the layouts of runs 84 and 87.
- The routing check on the layout of run 84, and the record check of the
  slice, so ``runs/signoff.csv`` still holds the slice's figures of run
  58c.
- The timing, gate-level and mutant checks on the layout of run 87, whose
  netlist and signal wires are those of run 84.
