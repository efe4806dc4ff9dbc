=========================================================
220 Allocator sides by queue and the slice laid out again
=========================================================

1. A queue fed in every eighth cycle
====================================

The allocator of run 113 kept each ingress port's last bank[0] for each
partition, and its partition pointer ran through the eight steps 0, 2,
1, 3, 2, 0, 3, 1. While every ingress port sends in every cycle, each
port's rank is fixed by the ports' pointer, so the partition that a port
is given is a fixed function of the step, and each port is given each
partition exactly twice in eight cycles. Its side in a partition flips
at each of those two visits, so the bank[0] given at a step is fixed as
well. A queue that takes its port's cell at one step in eight therefore
gets one partition for every cell, and one bank[0] wherever that side
has a usable sub-bank: its cells gather on one read channel, and its
egress port falls short when the queue is released beside three busy
ports.

Commit b99358f added a seventh round to each of the five single_busy
draws of the bench: queue 3 of egress port 0 takes 600 one-cell packets
from ingress port 0, one in every eighth cycle, with a one-cell packet
to queue 1 of egress port 0 in each cycle between, while ingress ports 1
to 3 send a cell every cycle to egress ports 1 to 3; 200 cycles after
the last of them the queue's limit is written to 32 while ingress port 0
offers it a cell every cycle. With the allocator of run 113 the
single_queue run fails in all five draws, in the four-state simulator::

   BENCH FAIL cycle 31562: single_busy round 6: egress 0 sent 849 cells in the 1000 cycles from its queue's first cell, idle first in cycle 30600
   BENCH FAIL cycle 59931: single_busy round 6: egress 0 sent 800 cells in the 1000 cycles from its queue's first cell, idle first in cycle 58946
   BENCH FAIL cycle 88487: single_busy round 6: egress 0 sent 855 cells in the 1000 cycles from its queue's first cell, idle first in cycle 87501
   BENCH FAIL cycle 116876: single_busy round 6: egress 0 sent 824 cells in the 1000 cycles from its queue's first cell, idle first in cycle 115899
   BENCH FAIL cycle 145505: single_busy round 6: egress 0 sent 835 cells in the 1000 cycles from its queue's first cell, idle first in cycle 144521

A monitor in an uncommitted copy of the bench counted the read channels
of the backlog cells that the allocator granted in the round of draw 3:
0, 0, 188, 411, 0, 0, 0 and 0 cells on channels 0 to 7 (599 cells), 514
of them on the channel of the cell before them in the queue.

2. The mend
===========

Commit 864268b keys bank[0] to the queue's order and takes the
partitions' pointer from a shift register (Filefish-TM Slice
Specification, section 6.5):

- Each cell takes the other bank[0] than the cell before it in its
  queue where a sub-bank of that value is usable. Inside a packet that
  is the ingress port's last cell, one bit per port. For a start cell it
  is the queue's last end cell, one bit per queue, set by the highest
  ingress port of a cycle, since end cells of one queue in one cycle are
  spliced lower port first.
- The partitions' pointer is the two low bits of a 16-bit
  maximal-length shift register (x^16 + x^15 + x^13 + x^4 + 1) that takes
  two steps a cycle, so it repeats after 65,535 cycles.

The side alone was tried first, on an earlier form of round 6 that
released the queue without the 200 cycles. With it round 6 sent 1,000
cells in all five draws, but a queue that took two-cell packets in
every eighth cycle sent 999 cells in two of five draws: by the RTL, the
packet's two cells alternate, the next packet's start cell takes the
side of the previous start cell, and every packet starts at the same
step of the pointer order, so every packet got the same two channels.
The shift register was added for that reason.

The same monitor counted 84, 66, 76, 77, 71, 84, 69 and 73 backlog cells
on channels 0 to 7 in round 6 of draw 3, with 3 on the channel of the
cell before them, and the single_queue run sends 1,000 cells in every
round of every draw.

An uncommitted copy of the bench ran round 6 in sets of five draws each,
in the four-state simulator, on the RTL of commit 864268b and on that
of run 113:

.. table:: Round 6 variants

   ==============================================================  =====  ==============  ==========================
   Variant                                                         Sets   Rounds at       Rounds at 1,000,
                                                                          1,000, 864268b  run 113
   ==============================================================  =====  ==============  ==========================
   backlog in every n-th cycle, n = 1 to 16                        16     80 of 80        70 of 80; n = 8 and 16
                                                                                          sent 821 to 911
   filler packets of random length, periods 4, 8 and 16            3      15 of 15        5 of 15; 809 to 890 at 8
                                                                                          and 16
   two- and three-cell packets of the queue every 6th and 8th      4      20 of 20        20 of 20
   cycle
   the queue on egress ports 0 to 3 at priorities 1, 3 and 6,      12     60 of 60        0 of 60; 791 to 891
   period 8
   a second ingress port sending one-cell packets to the queue at  7      35 of 35        35 of 35
   offsets 1 to 7 of the eight cycles, period 8
   ==============================================================  =====  ==============  ==========================

An earlier form of the copy released the queue without the 200 cycles,
while its egress port still sent queue 1's cells. On commit 864268b, 9
of the 95 rounds of the last two variants then sent 997 to 999 cells
(one with the queue on egress port 1 at priority 6, eight with a second
port), and the RTL of run 113 also lost 1 to 4 cells in 9 of the 35
rounds with a second port: the queue started with no cell in its
run-ahead buffer and lost its first grants to a port with fewer cells
in flight. That start is not the case of section 1, and the bench's
round 6 releases the queue 200 cycles after its backlog, once its
egress port is idle.

3. The write-order case
=======================

The write-order rounds at link macro 2 (Slice Testbench, section 2.19)
depend on which cells reach partition 1, and their counts moved. With
the counts that the RTL now gives, an uncommitted copy of the bench
printed the refusals and queue lengths of offsets 0 to 95 of the first
kind of round and 0 to 63 of the second, on the RTL and on the nine
hand-made copies of mutant 106 (the term set in one entry of macro 2,
or in all eight). No offset of the first kind told any copy from the
RTL, and offsets 24 to 33 of the second told the copies of entries 4
to 7 (16 to 18, 20 and 21 that of entry 6 alone), all at seed 11. The
first kind no longer fixes which cells reach macro 2, since the
partitions now follow the shift register.

A third kind of round was made so that no new cell lies in macro 2 at
all: sixteen paused queues of egress ports 2 and 3 take four single
cells each in sub-bank 6, a queue of 16 cells to be freed follows in
the same sub-bank, and with sub-banks 4 and 6 disabled all four ports
send 64 single cells to the sixteen queues, four a cycle, each needing a
splice link in macro 2. With one cell per queue, or three ports, no
cell was refused; with the 64 cells, offsets 0 to 13 told the copy of
all eight entries from the RTL, and offsets 2 and 6 together those of
entries 0, 1 and 2 as well. The case took those two rounds (commit
864268b). The copy of entry 3 fails none of the rounds; all others fail
at seeds 5, 11, 23 and 42, and the RTL passes at these seeds.

All 12 bench runs pass in the four-state simulator on commit 864268b.
Uniform traffic takes 3,989 and delivers 3,977 cells per 1,000 cycles
(3,989 and 3,983 on the RTL of run 113); every other figure is
unchanged.

4. Synthesis and layout
=======================

Synthesis of the mended top gave 193,427 cells and 35,023 registers
(194,046 and 34,992 before): the sides per port and partition and the
pointer with its step (21 registers) gave way to a side per port and
per queue and the 16-bit shift register (52). Its estimate, before any repair,
missed the clock by 178 ps (110 ps before). Synthesis run again into
another folder at the same thread count gave the same netlist, byte for
byte.

Runs 122 and 123 laid the slice out from that netlist with the
partition views of run 78, at 8 threads. Global routing left 5 tracks
over on 5 gcell edges, which the router cleared with no violation, and
setup at that stage read -15.2 ps and hold +20.0 ps; on the extracted
routed slice they read -10.5 ps and +17.3 ps. The repair stage drove
each partition's clock pin through the RVT twin of its leaf buffer and
repaired setup and hold, to +7.4 ps and +22.6 ps. Its slew round then
put 8 buffers on partition response nets, and the flow's final report
read -6.1 ps (run 122): the worst path ran from ``rsp_data[33]`` of
``u_part2``, through the new buffer and the inverters that the repair had
put on it, to an egress data register. The repair stage now times the
slice again after the slew round, repairs setup by sizing and threshold
swaps alone and hold as before (commit 79784e0; in run 123 it resized
2,749 cells and inserted 1,982 hold buffers), and reports the limits
again. Run 123 ended that round at
+10.3 ps and +22.6 ps, with no slew or capacitance violator and no
router violation, and the flow's final report read +9.8 ps.

Commit fcf36a3 gathers the repair stage's three extractions into one
procedure; the stage run again with it on the routed base of run 123
wrote the same DEF byte for byte and a GDS that differs only in the
timestamps of its records.

The project's own checks all passed on the layout of run 123, as listed
in the following table.

.. table:: Own checks on run 123

   ================================  ==============================================
   Check                             Result
   ================================  ==============================================
   Flat timing, mode func            setup +9.8 ps at SS, hold +15.9 ps at FF
   Flat timing, mode shift           setup +5,144.8 ps at SS, hold +15.9 ps at FF
   Clock script                      insertion 575.3 ps (489.8 ps earliest), skew
                                     85.5 ps over 53,471 sinks, port registers
                                     within 15.6 ps of their mean of 546.0 ps
   Scan shift                        24 chains, 53,415 flops
   Reset check                       no unknown sample, RTL and both netlists
   Floorplan and scan check          23 passed, SLVT on 10.5 % of 238,050 cells
   ================================  ==============================================

The partition's port budgets and floorplan check were not run again,
since the partition's netlist and layout did not change.

5. Sign-off runs
================

Run 121 was the partition's whole sign-off run with ``--record`` on the
bench of commit 864268b, on its layout of run 78 rebuilt unchanged. The
slice's checks ran with ``--only`` on the layout of run 123, in groups
side by side, each with its own output folder. The runs are listed in
the following table.

.. table:: Sign-off runs

   ====  ============  ==================================  =======  ==========  ========================================
   Run   Level         Checks                              Commit   Time        Verdict and figures
   ====  ============  ==================================  =======  ==========  ========================================
   121   tm_partition  whole, ``--record``                 864268b  36 min      SIGNOFF PASS, 27 passed; setup +62.5 ps,
                                                                                hold +13.4 ps, IR drop 0.214 %, mutants
                                                                                30 of 30 and 19 of 20
   124   tm_slice      slack, electrical, parasitics,      864268b  2 h 19 min  4 passed; setup +17.6 ps at SS, hold
                       corners                                                  +21.7 ps at FF in mode func, setup
                                                                                +5,150.2 ps and hold +21.7 ps in mode
                                                                                shift
   125   tm_slice      drc                                 864268b  1 h 58 min  1 passed; 388 of 1,936 windows, no
                                                                                violation
   126   tm_slice      lock, size, design, structure,      864268b  1 h 3 min   13 passed; mutants 29 of 30 (96.7 %)
                       equiv, bench, coverage, gatesim,                         and 19 of 20 (95 %), coverage 99.61 %
                       rtl, mutants, crossings, levels,                         of lines and 98.98 % of branches
                       goals
   127   tm_slice      macros, power, ir, lvs              79784e0  1 h 7 min   4 passed; IR drop 2.12 % on VDD and 2.09 %
                                                                                on VSS, 460 mW at TT
   128   tm_slice      grid, placement, routing            79784e0  54 min      3 passed; no open, short or rule
                                                                                violation over 282,451 signal nets
   ====  ============  ==================================  =======  ==========  ========================================

An excerpt of the verdict lines in the logs of the slice's runs on the
layout of run 123, with each run's number added on the right of its
first line, follows::

   PASS  electrical   13 of 13 items passed, 8343 s                (run 124)
   PASS  parasitics   3 of 3 items passed, 8356 s
   PASS  slack        36 of 36 items passed, 8359 s
   PASS  corners      11 of 11 items passed, 8360 s
   figures: period_ns=1 setup_slack_ns=0.017581 hold_slack_ns=0.021675
   PASS  drc          3 of 3 items passed, 7051 s                  (run 125)
   PASS  equiv        6 of 6 items passed, 677 s                   (run 126)
   PASS  bench        15 of 15 items passed, 1164 s
   PASS  rtl          7 of 7 items passed, 2478 s
   PASS  gatesim      24 of 24 items passed, 3326 s
   PASS  mutants      2 of 2 items passed, 3767 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  power        3 of 3 items passed, 2371 s                  (run 127)
   PASS  lvs          7 of 7 items passed, 3003 s
   PASS  macros       11 of 11 items passed, 3464 s
   PASS  ir           2 of 2 items passed, 4011 s
   figures: power_mw=460.06
   PASS  placement    4 of 4 items passed, 163 s                   (run 128)
   PASS  grid         7 of 7 items passed, 866 s
   PASS  routing      6 of 6 items passed, 2993 s

Each run ended ``SIGNOFF PARTIAL tm_slice (not signed off)``, as every
run with ``--only`` does.

Runs 124 and 125 went side by side with the partition's run 121, and
run 126 took the place of run 121 when it had ended; run 127 followed
run 126, and the continuous-integration script ran beside them. Run 128,
whose routing check needs about 28 GB, waited until runs 124, 125 and
127 had ended.

The timing group's worst setup path at SS runs from a register of the
queue manager's lost-cell record (``lost_part``) to the free count; the
worst hold path at FF is a hop between two data registers of an ingress
port. The function group's mutant draw left survivors 17 and 98 alone,
as in run 116, and the check caught mutant 106 in the link_hazards run
and the one allocator mutant of the draw (mutant 12, on the data
injection's select) in the errors run. The rtl check proved all but 14
of 108,582 compare points, bits of the free count, which rest on 20,000
random cycles. The levels check read the partition's run 121, and the
goals check passed all six bench figures. The bench check noted that the
12 runs took 45 s together, above the 40 s that the command asks for.

The continuous-integration script passed all 10 of its steps on a
fresh clone of commit 79784e0 with an empty home folder in 45 min, with
the survivors 17 and 98 in its slice mutant check.

The hand-off views were built again by ``make handoff`` from the
partition's run 121 and the slice's layout of run 123 with the netlist
and SPEF files of run 124 (Filefish-TM Integration Notes, section 11).

A whole sign-off run of the slice was not tried: by the rates of run
106 its constraint audits alone need about 8 h, so the clocks, sdc,
constrained and exceptions checks stay pending for the tool.
