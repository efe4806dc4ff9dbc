=====================================================
210 Allocator sides and the slice laid out again
=====================================================

1. One queue beside three busy ports
====================================

With a free list's channel hold starting at 5 cells, the single_busy
rounds of the bench could still fall short. The allocator alternated bank[0] along each
ingress port's cells, and its partition pointer added 2 each cycle while
the ports' pointer added 1. With every port sending, a port is then
given the partitions in turn, one a cycle, so its partition repeats
every four cycles in step with its side, and its cells lie on four of
the eight read channels. A queue fed by one port then offers its egress
port only those four channels, and the other ports' cells can share
them: in round 0 of draw 19 the monitor below found 126 of 1,213
cycles in which every cell written lay on channels 0, 3, 4 and 7.

A monitor in an uncommitted copy of the bench counted the read channel
of every cell that queue 3 took while paused. In single_busy round 0
of draw 19, the first after a reset, channels 0 to 7 got 31, 268, 267, 32,
32, 267, 267 and 31 cells. In the later rounds the ports' sides had
drifted apart and the counts were more even. The same copy ran the
single_busy rounds of draws 0 to 119 in the four-state simulator, 720
rounds in all. Two fell short, both first rounds after a reset: draw 3
with 997 cells and draw 8 with 995.

Three allocators were tried on copies of the RTL with the monitor. The
counts of queue 3's cells in round 0 of draw 19 and the outcome
of the 720 rounds are listed in the following table.

.. table:: Allocator variants

   ==========================================  ==================  ==============================
   Variant                                     Cells of queue 3    Rounds of draws 0 to 119
                                               on each channel
   ==========================================  ==================  ==============================
   side per port, pointer adds 2 (before)      31 to 268           718 of 720 at 1,000
   side per port and partition, pointer adds   149 or 150          not run
   2
   side per port, pointer runs eight steps     149 or 150          384 of 384 at 1,000 (64 draws)
                                                                   when stopped, for want of cores
   side per port and partition, pointer runs   149 or 150          720 of 720 at 1,000
   eight steps (mended)
   ==========================================  ==================  ==============================

With the side kept per port and partition alone, the cells of all ports
together still fell unevenly on the partitions: in round 1 of draw 19
partitions 1 and 3 took about 1,420 cells on each channel and
partitions 0 and 2 about 1,740, as before the mend. A pointer that adds
2 each cycle gives a lone port partitions 0 and 2 only, by the RTL. With the new
order alone, by its table, a port that sends every second cycle is
given partitions 0, 1, 2 and 3 in turn, and a side kept per port
follows them in step again. With both changes the cells of round 1
lay evenly, 1,581 or 1,582 on each channel. Both changes went into the
RTL: each port keeps its last bank[0] per partition, and the partition
pointer runs through 0, 2, 1, 3, 2, 0, 3, 1 (plan, section 6.5). In
both orders, of the partition and of its distance from the ports'
pointer, every partition stands once at an even and once at an odd
step.

Draws 3 and 8 joined the bench's single_busy draws in commit 29accbb,
and every run's cycle budget grew from 80,000 to 140,000 cycles for
them. With the allocator as it was, the single_queue run fails with::

   BENCH FAIL cycle 6937: single_busy round 0: egress 0 sent 997 cells in the 1000 cycles from its queue's first cell, idle first in cycle 6820
   BENCH FAIL cycle 28456: single_busy round 0: egress 0 sent 995 cells in the 1000 cycles from its queue's first cell, idle first in cycle 28275

and passes with the mend of commit 7a92416.

The write-order case at link macro 2 depends on which cells reach
partition 1, and its counts moved with the mend. The counts that the
RTL now gives catch the copies of mutant 106 in entries 0 and 3 to 7
and all eight, but not those in entries 1 and 2. The counts of every
offset from 0 to 31 were printed on the RTL and on those two copies,
and offsets 0 and 1 told both from the RTL, so the case took a round at
offset 1 (Slice Testbench, section 3.10). All nine copies fail at seeds
5, 11, 23 and 42, and the RTL passes.

All 12 bench runs pass in the four-state simulator. Uniform traffic
takes 3,989 and delivers 3,983 cells per 1,000 cycles (3,995 and
3,981), and a drain behind a walk waits 242 cycles (243). Every other
figure is unchanged.

2. Synthesis and layout
=======================

Synthesis of the mended top gave 194,046 cells and 34,992 registers
(195,424 and 34,977 before); the 15 new registers are the sides per
port and partition and the pointer's step. Its estimate, before any
repair, missed the clock by 110 ps on a path from ``cell_first`` of the
allocator to a link write slot; that of the previous netlist missed it
by 78 ps.

Run 113 laid the slice out from synthesis with the committed files at 8
threads in 16 min, with the partition views of run 78. Global routing
left one track over on one gcell edge with free tracks beside it, and
timing at that stage had 16.1 ps of slack. The router ended with no
violation and no antenna violation. The repair stage read +11.1 ps of
setup and +10.8 ps of hold on the extracted wires, drove each
partition's clock pin through the RVT twin of its leaf buffer (setup
then -7.1 ps), and ended at +18.8 ps and +22.5 ps with 8 slew buffers
on partition response nets, routed again with no violation.

The project's own checks all passed on the layout of run 113, as listed
in the following table.

.. table:: Own checks on run 113

   ================================  ==============================================
   Check                             Result
   ================================  ==============================================
   Flat timing, mode func            setup +3.3 ps at SS, hold +15.9 ps at FF
   Flat timing, mode shift           setup +5,154.6 ps at SS, hold +15.9 ps at FF
   Clock script                      insertion 571.2 ps (484.1 ps earliest), skew
                                     87.2 ps over 53,440 sinks, port registers
                                     within 16.1 ps of their mean of 533.8 ps
   Scan shift                        24 chains, 53,384 flops; the partition's 4
                                     chains, 4,598 flops
   Reset check                       no unknown sample, RTL and both netlists
   Floorplan and scan check          23 passed, SLVT on 10.1 % of 238,108 cells;
                                     the partition's 18 passed
   Port budgets                      every partition port of both modes
   ================================  ==============================================

3. Sign-off runs
================

Run 112 was the partition's whole sign-off run with ``--record`` on the
bench of commit 7a92416, on its layout of run 78 rebuilt unchanged. The
slice's checks ran with ``--only`` on the layout of run 113, in groups
side by side, each with its own output folder. The runs are listed in
the following table.

.. table:: Sign-off runs

   ====  ============  ==================================  =======  ==========  ========================================
   Run   Level         Checks                              Commit   Time        Verdict and figures
   ====  ============  ==================================  =======  ==========  ========================================
   112   tm_partition  whole, ``--record``                 7a92416  26 min      SIGNOFF PASS, 27 passed; setup +62.5 ps,
                                                                                hold +13.4 ps, IR drop 0.214 %, mutants
                                                                                30 of 30 and 19 of 20
   114   tm_slice      drc                                 7a92416  1 h 52 min  1 passed; 388 of 1,936 windows, no
                                                                                violation
   115   tm_slice      slack, electrical, parasitics,      7a92416  2 h 11 min  4 passed; setup +13.6 ps at SS, hold
                       corners                                                  +21.6 ps at FF in mode func, setup
                                                                                +5,155.6 ps and hold +21.6 ps in mode
                                                                                shift
   116   tm_slice      lock, size, design, structure,      02ea86e  53 min      13 passed; mutants 29 of 30 (96.7 %)
                       equiv, bench, coverage, gatesim,                         and 19 of 20 (95 %), coverage 99.71 %
                       rtl, mutants, crossings, levels,                         of lines and 99.18 % of branches
                       goals
   117   tm_slice      placement, macros, grid, routing,   02ea86e  34 min      grid and placement passed; ended by the
                       power, ir, lvs                                           out-of-memory killer
   118   tm_slice      macros, power, ir, lvs              02ea86e  1 h 3 min   4 passed; IR drop 2.12 % on VDD and 2.09 %
                                                                                on VSS, 458 mW at TT
   119   tm_slice      routing                             02ea86e  47 min      1 passed; no open, short or rule
                                                                                violation over 269,395 signal nets
   ====  ============  ==================================  =======  ==========  ========================================

An excerpt of the verdict lines in the logs of the slice's runs on the
layout of run 113, with each run's number added on the right of its
first line, follows::

   PASS  drc          3 of 3 items passed, 6686 s                  (run 114)
   PASS  electrical   13 of 13 items passed, 7849 s                (run 115)
   PASS  parasitics   3 of 3 items passed, 7868 s
   PASS  slack        36 of 36 items passed, 7875 s
   PASS  corners      11 of 11 items passed, 7878 s
   figures: period_ns=1 setup_slack_ns=0.013572 hold_slack_ns=0.021643
   PASS  rtl          7 of 7 items passed, 2482 s                  (run 116)
   PASS  gatesim      24 of 24 items passed, 2665 s
   PASS  mutants      2 of 2 items passed, 3159 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  grid         7 of 7 items passed, 708 s                   (run 117)
   PASS  placement    4 of 4 items passed, 798 s
   PASS  lvs          7 of 7 items passed, 1401 s                  (run 118)
   PASS  power        3 of 3 items passed, 2497 s
   PASS  macros       11 of 11 items passed, 3260 s
   PASS  ir           2 of 2 items passed, 3770 s
   PASS  routing      6 of 6 items passed, 2800 s                  (run 119)

Each run ended ``SIGNOFF PARTIAL tm_slice (not signed off)``, as every
run with ``--only`` does.

Runs 112, 114 and 115 went side by side at first. When run 112 had
ended, run 116 and the continuous-integration script took its place,
and when the script had ended, run 117 took the layout group. Its routing check held 27.6 GB in the sign-off
command's own process beside the timing group's session of 9.7 GB and
the DRC run's 7.3 GB, and the kernel's out-of-memory killer ended it
about 34 min in, after its grid and placement checks had passed. Its
processes had been given a higher out-of-memory score, so the other
runs went on. Run 118 took the rest of the group but routing, and run
119 the routing check once the timing group had ended.

The timing group's worst setup path at SS runs from ``rst_n`` to a
port-valid register of ingress, with the input's budget of 500 ps; the
worst hold path at FF is a scan-chain hop between two data registers of
an egress port.

The function group's mutant draw left survivors 17 and 98 alone, as in
run 110, and the check caught mutant 106 in the link_hazards run. The
rtl check proved all but 15 of 108,489 compare points, bits of the free
count, which rest on 20,000 random cycles. The levels check read the
partition's run 112, and the goals check passed all six bench figures.

The continuous-integration script passed all 10 of its steps on a
fresh clone of commit 02ea86e in 43 min, with the survivors 17 and 98
in its slice mutant check.

The hand-off views were built again by ``make handoff`` from the
partition's run 112 and the slice's layout of run 113 with the netlist
and SPEF files of run 115 (Filefish-TM Integration Notes, section 11).

A whole sign-off run of the slice was not tried: by the rates of run
106 its constraint audits alone need about 8 h, so the clocks, sdc,
constrained and exceptions checks stay pending for the tool.
