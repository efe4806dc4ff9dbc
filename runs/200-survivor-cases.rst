=====================================================
200 Survivor cases and the slice's DRC on run 96
=====================================================

1. DRC, levels and goals on the layout of run 96
================================================

Run 103 judged the slice's DRC, levels and goals checks on the layout
of run 96 with ``--only`` at commit 07eb463, after run 102 had been
stopped before its DRC check ended. It ran with ``-j 4`` beside other
sign-off runs and ended::

   PASS  drc          3 of 3 items passed, 8389 s
   PASS  levels       1 of 1 items passed, 0 s
   ERROR goals        0 of 6 items passed, 0 s
         error bench_accepted_per_kcycle: this run measured no figure bench_accepted_per_kcycle; it has drc_stock_markers, drc_violations
   SIGNOFF FAIL tm_slice (not signed off): 2 passed; failed: goals

The deck ran on 388 of the die's 1,936 windows and found no violation,
and the GDS held every wire, via, pin and cell of the database. The
449,164 markers in the 14 rules that stock blocks break too are not
judged. The levels check read the partition's whole run 104. The goals
check compares the bench's figures, so it can only pass in a run that
also runs the bench, and it was run again with the bench in run 110.

2. Mutant survivors
===================

The slice's mutant check of run 101 left mutants 15, 100, 106 and 109
alive beside the equivalent mutants 17 and 98. The check names the line
and the instance of a mutant but not the pass of a loop, so each was
applied by hand to a copy of its RTL file outside the repository,
selected at run time, once for every pass that it could be in. Each
case below fails on every copy and passes on the RTL, at the run's own
seed and at other seeds (Slice Testbench, section 3.9).

.. table:: Survivor cases

   ======  ==========================  =======  ================================================
   Mutant  Case                        Commit   Copies caught, old bench and new
   ======  ==========================  =======  ================================================
   15      odd limits on every queue   a541b19  2 and 32 of 32 queues at seed 5; 32 of 32 at
                                                seeds 9, 13, 17, 21 and 25
   100     bad entry at the bottom of  9e73b1b  none and both lists, at seeds 7, 1, 2 and 3
   109     a free chain
   106     write order at link         743c401  none and 9 of 9 (each of eight entries and all
           macro 2                              together), at seeds 11, 5, 23 and 42
   105     drain snapshot beside a     2d53cbb  passed at seeds 5 and 18 with the old bench,
           splice                               fails at seeds 5, 18, 1, 2 and 3
   ======  ==========================  =======  ================================================

Mutant 15 leaves one queue's second-grant flag set after a double spend.
The odd-limit case released only queue 29, so the check's mutant, in
another queue, survived. The case now releases every queue at limits
of 3 and 7 while its port may take second grants. For egress port 0 the
limit write's reply is held back by a count of 0 on queue 7, and a
paused queue of egress port 1 gets one credit by the write just ahead
of the queue's own, so that another port has a cell in flight without
taking a read channel. A first draft ran a stream to another port
beside every release and caught 14 of the 32 copies at seed 5. A trace
of one release on egress port 0 showed the second grant withheld in
cycles in which the stream's port was granted, so the stream was
dropped for egress ports 1 to 3 and replaced for egress port 0.

The free-chain case of mutants 100 and 109 had injected its parity
error on the splice of cell 5, which with four queue chains writes the
entry of cell 1. That cell stays in the free list's FIFO, so in every
sub-bank the bottom of the chain held a good entry. The error now rides
on the splice of cell 6.

Run 105, with the odd limits on every queue, caught mutant 15, but
mutant 105 then survived. It keeps ``snap_length_added`` at 0, so a
drain snapshot leaves out the cells spliced into its queue in the cycle
before. Run 101 caught it by chance in the full-load drains, and the
later start of those drains took the coincidence away. The new case
sweeps a second packet across the drain's snapshot of a paused queue.

The mutant 106 case checks the rise of DROP_LINK_FULL and four queue
lengths exactly, with counts taken from the RTL. Its third round also
fixes the order among free-chain pushes, which the Slice Specification
leaves free, and only that round catches the copies in entries 6 and 7.

3. Sign-off runs
================

The sign-off runs of this record are listed in the following table.
Runs 107 and 108 were stopped about ten minutes in, when the mutant 105
case was added, and runs 109 and 110 repeated them.

.. table:: Sign-off runs

   ====  ============  ==================================  =======  ==========  ========================================
   Run   Level         Checks                              Commit   Time        Verdict and figures
   ====  ============  ==================================  =======  ==========  ========================================
   103   tm_slice      drc, levels, goals                  07eb463  2 h 30 min  DRC and levels passed; goals had no
                                                                                bench figures
   104   tm_partition  whole, ``--record``                 a541b19  46 min      SIGNOFF PASS, 27 passed; setup +62.5 ps,
                                                                                hold +13.4 ps
   105   tm_slice      design, bench, coverage, gatesim,   a541b19  62 min      5 passed; mutants 29 of 30 (96.7 %) and
                       mutants                                                  15 of 20 (75 %)
   106   tm_slice      clocks, sdc, constrained,           bd65ccf  34 min      stopped in its second timing session
                       exceptions
   109   tm_partition  whole, ``--record``                 9494f59  32 min      SIGNOFF PASS, 27 passed; setup +62.5 ps,
                                                                                hold +13.4 ps, IR drop 0.214 %, mutants
                                                                                30 of 30 and 19 of 20
   110   tm_slice      design, bench, coverage, gatesim,   9494f59  57 min      6 passed; mutants 29 of 30 (96.7 %) and
                       mutants, goals                                           19 of 20 (95 %)
   111   tm_slice      levels                              8533324  1 min       1 passed, on the partition's run 109
   ====  ============  ==================================  =======  ==========  ========================================

Run 106 tried the four checks that stand pending for the tool once more.
It extracted the parasitics in 3 min and then ran the timing sessions
that the audits read one at a time, 16 min for mode func at TT, as the
tool's memory estimate for a database of 429 MB allows. At these rates
the six timing sessions take about 1 h 40 min, and the two constraint
audits that follow, one port at a time, about 3.3 h each by the rate of
run 80. The run was stopped in its second timing session, and the four
checks stay pending.

Run 110 caught mutants 15, 100, 105, 106 and 109, each in the run of its
case. Its survivors are mutants 17 and 98, which section 3 of the Slice
Testbench argues equivalent, and the check proved mutant 19 equivalent.
Line coverage was 99.71 % and branch coverage 99.18 %, and the goals
check passed all six bench figures. The continuous-integration script
passed all 10 of its steps on a fresh clone of commit 9494f59, with the
same survivors in its slice mutant check. The partition's recorded
figures changed only in the drain wait behind a walk, 243 cycles where
run 100 gave 242.
