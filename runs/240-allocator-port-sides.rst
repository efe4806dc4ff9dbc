==============================================================
240 Allocator sides per port and partition, and a turned order
==============================================================

1. One queue beside two or three busy ports
===========================================

The allocator of commit 864268b gave each cell the other bank[0] than
the cell before it in its queue and took the partitions' pointer from
the two low bits of a 16-bit shift register at every cycle. With
bank[0] kept along each queue, it no longer alternates along the writes
that one partition receives. The busy ports' short queues read their
cells a few cycles after they are written, so when most of the cells
written to a partition in a short stretch lie on one of its two read
channels, those ports request that channel together, win it with fewer
cells in flight, and hold off a backlogged port whose head cell is on
it. That port then falls below one cell per cycle.

Commit 0ee675e adds the five partial_busy draws of the Slice Testbench,
section 2.22, to the single_queue run: a paused queue takes 1,200 cells
in one of five feeds while two or three other ingress ports keep the
other egress ports busy, and after its release the queue's egress port
must send a cell in each of the 1,000 cycles that begin 200 cycles
after the queue's first cell. On the allocator of commit 864268b the
run fails all five draws, in the four-state simulator at seed 2::

   BENCH FAIL cycle 148709: partial_busy draw 70: egress 3 sent 999 cells of queue [3][1] in the window of 1000 cycles, idle first in cycle 148185
   BENCH FAIL cycle 152941: partial_busy draw 211: egress 1 sent 999 cells of queue [1][4] in the window of 1000 cycles, idle first in cycle 152085
   BENCH FAIL cycle 156574: partial_busy draw 342: egress 2 sent 998 cells of queue [2][1] in the window of 1000 cycles, idle first in cycle 156271
   BENCH FAIL cycle 160206: partial_busy draw 1178: egress 1 sent 998 cells of queue [1][1] in the window of 1000 cycles, idle first in cycle 159703
   BENCH FAIL cycle 164438: partial_busy draw 224: egress 2 sent 998 cells of queue [2][2] in the window of 1000 cycles, idle first in cycle 164185
   BENCH FAIL 5 errors

An uncommitted copy of the bench ran the draw task for draw numbers 0
to 1,999 in the four-state simulator, each draw after a reset: 36 of
the 2,000 draws sent fewer than 1,000 cells (27 sent 999 and 9 sent
998), in all five feeds (8, 12, 6, 5 and 5 draws of feeds 0 to 4). The
five draws of the case were taken among them, one for each feed: 70,
211, 342, 1,178 and 224.

A monitor in a second copy counted, in blocks of 16 cycles, the cells
written to each partition's two read channels during each of the five
draws, and took the difference of the two counts per partition and
block. With the allocator of commit 864268b the largest difference was
9 to 12 cells in the five draws, and the mean 1.31 to 1.59; with the
mended allocator it was 3 or 4, and the mean 0.46 to 0.73 (4 in draw
211, whose feed has four ingress ports writing).

2. Trials
=========

Four rules were tried on copies of ``rtl/tm_allocator.sv`` in the sweep
copy of the bench, with the draws listed in the following table (four-state
simulator, one draw per reset).

.. table:: Allocator trials, partial_busy draws

   =====================================================  ===========  ===============
   Allocator                                              Draws        Below 1,000
   =====================================================  ===========  ===============
   bank[0] along each queue, pointer drawn every cycle    0 to 1,999   36
   (commit 864268b)
   bank[0] per port and partition, pointer drawn every    0 to 2,999   2 (draws 733
   cycle                                                               and 2,861, 999)
   bank[0] along the queue where the cell before it is    0 to 2,999   2 (draws 1,035
   in the same partition, else per port and partition,                 and 1,211, 999)
   pointer drawn every cycle
   bank[0] per port and partition, eight-step order       0 to 1,999   0
   unturned (commit 7a92416)
   bank[0] per port and partition, eight-step order       0 to 3,999   0
   turned for every eight steps (commit 3914713)
   =====================================================  ===========  ===============

A trace of draw 733 with sides per port and partition and the pointer
drawn every cycle showed no channel crowded for long: the backlogged
port ran at 19 cells in flight until, in the 50 cycles from cycle
1,676 of that run, the other three egress ports requested in most
cycles with fewer cells in flight and took 17 of its grant cycles on
channels that its head cells shared with them; 4 more found its head
cell not ready, and its cells in flight fell to 11. With the pointer drawn at every cycle, a
port's cells fall unevenly on the partitions over a few cycles. The
third rule also failed the four_single run (``burst into egress 1
beside three streams: 0 and 16 of 16 cells left in 300 cycles``) and
was not taken further. The unturned order fails the single_busy round with the
backlog in every eighth cycle (``runs/220-allocator-queue-sides.rst``).

The mend, commit 3914713, keeps each port's last bank[0] per partition
and runs the partitions' pointer through the order 0, 2, 1, 3, 2, 0, 3,
1, turned modulo 4 by the shift register's two low bits, drawn anew for
every eight steps (Filefish-TM Slice Specification, section 6.5). A
second sweep copy ran the single_busy round of the Slice Testbench,
section 2.16, with the one-cell backlog in every n-th cycle, n from 1
to 16, in draws 0 to 9 of its traffic: all 160 rounds sent 1,000 cells
on the mended RTL and on the allocator that keeps sides per port and
partition with the pointer drawn every cycle. In the round of draw 3
with the backlog in every eighth cycle, 146 of the queue's 1,617 cells
(backlog and the cells offered in the window) lay on the channel of
the cell before them, against 6 with the allocator of commit 864268b,
and the round sent 1,000 cells.

The write-order rounds 1 to 3 at link macro 2 depend on which cells
reach partition 1, and their counts moved with the pointer: they now
read 30, 30 and 34 refusals (31, 33 and 23 before). Rounds 4 to 6 kept
their counts. A copy of the link port with the term of mutant 106 set
in one entry of macro 2, or in all eight, selected at run time, was run
in the link_hazards run at seeds 5, 11, 23 and 42: the RTL passes, the
copies of all entries but entry 3 fail at each seed with the same first
lines as on commit 864268b, and the copy of entry 3 passes
(Slice Testbench, section 3.10).

All 12 bench runs pass on commit 3914713 in the four-state simulator.
Uniform traffic takes 3,997 and delivers 3,987 cells per 1,000 cycles
(3,989 and 3,977 before), a drain behind a walk waits 243 cycles, and
every other figure is unchanged; the single_queue run gives
partial_busy_per_kcycle of 1,000. The draws add about 20,000 cycles to
that run, which now ends at 165,766 cycles.

3. Synthesis and layout
=======================

Synthesis of the mended top gave 196,250 cells and 35,010 registers
(193,427 and 35,023 before): the sides per port and per queue (36
registers) gave way to the sides per port and partition (16), the order's
step and turn (5) and the registered pointer (2), beside the 16-bit shift
register. Its estimate, before any repair, missed the clock by 504 ps
(178 ps before) on a path from ``cell_first`` of the allocator to a slot
of link macro 2's write queue.

Run 135 laid the slice out from that netlist with the layout files of
commit 79784e0 and the partition views of run 78, at 8 threads, in 16
min from synthesis to the repair stage's GDS. Global routing left one
track over on one gcell edge, and timing at that stage met the clock
(a minimum period of 997.0 ps). The router ended with no violation and
no antenna violation, and the flow's final report read -4.6 ps. The
repair stage read -17.5 ps of setup and +5.4 ps of hold on the extracted
wires, repaired both (12,223 cells resized and 11,880 hold buffers in
its first hold round), read +10.0 ps and +22.3 ps on the wires extracted
again, put 9 slew buffers on partition response nets (setup then
-5.6 ps), repaired setup by sizing, and in its last hold round resized
3,373 cells and inserted 1,911 hold buffers. It ended at +10.0 ps and
+22.8 ps, routed again with no violation, and the flow's final report
read +9.1 ps.

The project's own checks all passed on the layout of run 135, as listed
in the following table.

.. table:: Own checks on run 135

   ================================  ==============================================
   Check                             Result
   ================================  ==============================================
   Flat timing, mode func            setup +9.1 ps at SS, hold +15.9 ps at FF
   Flat timing, mode shift           setup +5,180.6 ps at SS, hold +15.9 ps at FF
   Clock script                      insertion 565.0 ps (476.2 ps earliest), skew
                                     88.9 ps over 53,458 sinks, port registers
                                     within 18.3 ps of their mean of 522.7 ps
   Scan shift                        24 chains, 53,402 flops
   Reset check                       no unknown sample, RTL and both netlists
   Floorplan and scan check          23 passed, SLVT on 10.1 % of 239,284 cells
   Partition port budgets            every port of both modes
   ================================  ==============================================

4. Sign-off runs
================

Run 134 was the partition's whole sign-off run with ``--record`` on the
bench of commit 3914713, on its layout of run 78 rebuilt unchanged; it
rewrote ``runs/signoff.csv`` with the new bench figures and the
partition's power of 76.07 mW on that bench's uniform workload. The
slice's checks ran with ``--only`` on the layout of run 135, in groups
side by side, each with its own output folder. The runs are listed in
the following table. Those from run 138 on ran at commit 60bd9ce, which
changes only documents after commit 3914713.

.. table:: Sign-off runs

   ====  ============  ==================================  ==========  ========================================
   Run   Level         Checks                              Time        Verdict and figures
   ====  ============  ==================================  ==========  ========================================
   134   tm_partition  whole, ``--record``                 40 min      SIGNOFF PASS, 27 passed; setup +62.5 ps,
                                                                       hold +13.4 ps, IR drop 0.214 %, mutants
                                                                       30 of 30 and 19 of 20
   136   tm_slice      slack, electrical, parasitics,      44 min      stopped: the kernel killed its session
                       corners                                         of mode func at FF for want of memory
   137   tm_slice      drc                                 2 h 19 min  1 passed; 388 of 1,936 windows, no
                                                                       violation
   138   tm_slice      lock, size, design, structure,      1 h 19 min  13 passed; mutants 29 of 30 (96.7 %)
                       equiv, bench, coverage, gatesim,                and 19 of 20 (95 %), coverage 99.71 %
                       rtl, mutants, crossings, levels,                of lines and 99.18 % of branches
                       goals
   139   tm_slice      macros, power, ir, lvs              12 min      stopped to free memory
   140   tm_slice      clocks, sdc, constrained,           34 min      stopped when memory ran short: its first
                       exceptions                                      timing session ended in 24 min, the
                                                                       second was running
   141   tm_slice      slack, electrical, parasitics,      2 h 38 min  4 passed; setup +15.0 ps at SS, hold
                       corners                                         +21.7 ps at FF in mode func, setup
                                                                       +5,197.5 ps and hold +21.7 ps in mode
                                                                       shift
   142   tm_slice      macros, power, ir, lvs              15 min      stopped: the kernel killed its main
                                                                       process for want of memory
   143   tm_slice      macros, power, ir, lvs              1 h 18 min  4 passed; IR drop 2.12 % on VDD and
                                                                       2.09 % on VSS, 461 mW at TT
   144   tm_slice      grid, placement, routing            1 h 8 min   3 passed; no open, short or rule
                                                                       violation over 281,926 signal nets
   ====  ============  ==================================  ==========  ========================================

Runs 136, 137 and 140 went side by side with the partition's run 134
and the layout's own checks, and run 138 followed run 134, since its
levels check reads that run. With runs 139 and 138 and the
continuous-integration script added, the machine's 50.7 GB ran short:
a guard stopped run 140 when less than 5 GB was left, and the kernel
then killed run 136's session of 9.5 GB. Run 139 and the
continuous-integration script were stopped, and run 141 repeated run
136. Run 142 was started beside runs 137, 138 and 141 and lost its main
process of 12 GB to the kernel; run 143 repeated it once run 138 had
ended. The continuous-integration script was started again once runs
137 and 138 had ended, and stopped once more when run 143's main
process grew to 25 GB beside run 141.

An excerpt of the verdict lines in the logs of the slice's runs on the
layout of run 135, with each run's number added on the right of its
first line, follows::

   PASS  drc          3 of 3 items passed, 8322 s                  (run 137)
   PASS  equiv        6 of 6 items passed, 628 s                   (run 138)
   PASS  coverage     3 of 3 items passed, 2160 s
   PASS  bench        15 of 15 items passed, 2972 s
   PASS  rtl          7 of 7 items passed, 3164 s
   PASS  gatesim      24 of 24 items passed, 4251 s
   PASS  mutants      2 of 2 items passed, 4704 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 9475 s                (run 141)
   PASS  parasitics   3 of 3 items passed, 9496 s
   PASS  slack        36 of 36 items passed, 9502 s
   PASS  corners      11 of 11 items passed, 9506 s
   figures: period_ns=1 setup_slack_ns=0.014993 hold_slack_ns=0.021701
   PASS  lvs          7 of 7 items passed, 2307 s                  (run 143)
   PASS  power        3 of 3 items passed, 3326 s
   PASS  macros       11 of 11 items passed, 4123 s
   PASS  ir           2 of 2 items passed, 4670 s
   figures: power_mw=461.16
   PASS  placement    4 of 4 items passed, 494 s                   (run 144)
   PASS  grid         7 of 7 items passed, 906 s
   PASS  routing      6 of 6 items passed, 4073 s

Each run ended ``SIGNOFF PARTIAL tm_slice (not signed off)``, as every
run with ``--only`` does.

The timing group's worst setup path at SS runs from ``offer_valid`` of
free list 5 to the FIFO count of free list 8; the worst hold path at FF
is a scan hop between two registers of the allocator's ``alloc_meta``.
The function group's mutant draw left survivors 17 and 98 alone, as in
runs 126 and 133; it caught mutant 106 in the link_hazards run and the
one allocator mutant of the draw (mutant 12, on the data injection's
select) in the errors run. The rtl check proved all but 14 of 108,543
compare points, bits of the free count, which rest on 20,000 random
cycles. The levels check read the partition's run 134, and the goals
check passed all six bench figures. The bench checks noted that the 12
runs took 59 s (run 134) and 63 s (run 138) together, above the 40 s
that the command asks for.
