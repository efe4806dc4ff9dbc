=====================================================
230 Watchdog due edge and the sign-off runs with it
=====================================================

1. A period counted one cycle long
==================================

The watchdog sets a queue's drain request when ``count + 1 >= period``,
after the queue has been paused for WATCHDOG_PERIOD cycles. A copy of
``rtl/tm_watchdog.sv`` outside the repository with ``>`` in place of
``>=`` makes every paused queue due one cycle late. The bench of commit
1ff74f3 passed all 12 runs on that copy, at their seeds, in the
four-state simulator: its drain cases read DRAINED tens of cycles after the due
cycle, and the drain waits of the testbench document's section 2.12
have no bound that one cycle crosses.

Commit d21edd1 ends the credits_watchdog run with the case of the
testbench document's section 2.21. The queue of egress port 2 at
priority 4 stands at a credit count of 0 with its one credit held at the
MAC, takes a one-cell packet on ingress port 1 sampled at edge s, and
gets the credit back at edge s + g. An uncommitted copy of the bench
swept g at WATCHDOG_PERIOD 1, 2, 3, 5, 20 and 200; the RTL drained the
queue from g = WATCHDOG_PERIOD + 5 on at each period and sent the cell
below it. The case runs g at WATCHDOG_PERIOD + 4 and + 5 at periods 1,
3, 20 and 200, and commit 5e4610e states that edge in the interface
specification, section 6.6. In the four-state simulator, seed 5::

   RTL:       summary: test credits_watchdog, 59396 cycles, ... 0 errors
              BENCH PASS
   > copy:    BENCH FAIL cycle 53975: WATCHDOG_PERIOD 1, cell at edge s, credit at edge s + 6: queue 20 not drained, expected it drained
              BENCH FAIL cycle 54448: WATCHDOG_PERIOD 3, cell at edge s, credit at edge s + 8: queue 20 not drained, expected it drained
              BENCH FAIL cycle 54985: WATCHDOG_PERIOD 20, cell at edge s, credit at edge s + 25: queue 20 not drained, expected it drained
              BENCH FAIL cycle 56248: WATCHDOG_PERIOD 200, cell at edge s, credit at edge s + 205: queue 20 not drained, expected it drained
              BENCH FAIL 4 errors

A second copy with ``count + 2 >= period``, due one cycle early at every
period but 1, fails the run with 3 errors, at periods 3, 20 and 200 and
gap period + 4 (``queue 20 drained, expected it to send its cell``).

The bench of commit 1ff74f3 ran the RTL's credits_watchdog run in
56,617 cycles, so the case adds 2,779. No RTL was changed.

2. Layout rebuilt
=================

The build folder was empty at the start of this work. ``make
final-tm_partition views-tm_partition`` and ``make eco-tm_slice`` at
NUM_CORES=8 rebuilt both levels from commit 1ff74f3's files, which
differ from those of runs 78 and 123 in no RTL, constraint or layout
setting. The slice's synthesis gave 193,427 cells and 35,023 registers,
and its repair stage resized 2,749 cells, inserted 1,982 hold buffers
and ended at +10.28 ps setup and +22.58 ps hold, as in run 123. The
layouts below are those of runs 78 and 123, rebuilt; their DEF files
were not compared with those of the earlier build, which were gone.

3. Sign-off runs
================

The sign-off runs on the bench of commit d21edd1 are listed in the
following table.

.. table:: Sign-off runs

   ====  ============  ==================================  =======  ==========  ========================================
   Run   Level         Checks                              Commit   Time        Verdict and figures
   ====  ============  ==================================  =======  ==========  ========================================
   129   tm_partition  whole, ``--record``                 d21edd1  34 min      SIGNOFF PASS, 27 passed; setup +62.5 ps,
                                                                                hold +13.4 ps, IR drop 0.214 %, mutants
                                                                                30 of 30 and 19 of 20
   130   tm_slice      lock, size, design, structure,      5e4610e  1 h 5 min   13 passed; mutants 29 of 30 (96.7 %)
                       equiv, bench, coverage, gatesim,                         and 19 of 20 (95 %), coverage 99.61 %
                       rtl, mutants, crossings, levels,                         of lines and 98.98 % of branches
                       goals
   ====  ============  ==================================  =======  ==========  ========================================

Commit 5e4610e changes only documents after d21edd1. An excerpt of the
verdict lines follows::

   PASS  bench        15 of 15 items passed, 1374 s                 (run 129)
           note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 1630 s
   PASS  mutants      2 of 2 items passed, 2043 s
   N/A   record       26 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tm_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  bench        15 of 15 items passed, 2318 s                 (run 130)
           note: the runs took 55 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 3385 s
   PASS  mutants      2 of 2 items passed, 3897 s
           note: survivor 17 (all): rtl/tm_ingress_xbar.sv:37: ...
           note: survivor 98 (control): rtl/tm_queue_mgr.sv:922: ...
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s

Run 129 wrote the same 26 figures to ``runs/signoff.csv`` as run 121,
and every bench figure of both runs equals that of runs 121 and 126:
3,989 and 3,977 cells per 1,000 cycles under uniform traffic, 1,000 on
one queue and in the single_busy rounds, 4,000 on four queues, drain
waits of 15 and 243 cycles, read latency 10 with spread 0. The slice's
mutant survivors are 17 and 98, as in run 126. The draw's two mutants
in the watchdog, 18 (a credit bit held at 1 in the pause condition) and
108 (the pause condition held at 0), were caught in the credits_watchdog
run; neither changes the compare. The 12 runs took 58 s and 55 s in the
two bench checks, against 45 s in run 126 on the bench before the case;
``make bench`` on this bench gave 56 s, 8.5 s of it in credits_watchdog.
The bench's share of that rise was not measured apart from the host's.

Commit 552f040 names the lag of 5 cycles once in the bench
(``DUE_LAG``), gives each trial a flag for the edge before it in place
of its gap, and waits 60 cycles after the credit, where the period had
been added a second time. In the four-state simulator at seed 5 the RTL
passes credits_watchdog in 58,948 cycles (2,331 more than the bench of
commit 1ff74f3), and the two copies fail with the same 4 and 3 errors.
That bench was run by the partition's whole run 132 (``--record``,
``SIGNOFF PASS tm_partition: 27 passed``, the same 26 figures written)
and the slice's run 133 (the checks of run 130: 13 passed, mutants 29 of
30 and 19 of 20 with survivors 17 and 98, coverage 99.61 % and 98.98 %,
gate-level runs 24 of 24, levels on run 132), with every bench figure as
in runs 129 and 130. The 12 runs took 58 s and 51 s in their bench
checks. Run 132 took 32 min and run 133 1 h 9 min; run 133 started while
run 132 was going and read its verdict in the levels check after run 132
had ended.

The continuous-integration script passed all 10 of its steps on a
fresh clone of commit 5e4610e with an empty home folder in 43 min
29 s, with the survivors 17 and 98 in its slice mutant check.

The slice's timing, DRC, power, IR, LVS and layout groups were not run
again: the rebuilt layout comes from the same files as run 123 and
ended its repair stage with the same figures, and their verdicts of runs
124, 125, 127 and 128 stand for it. The four constraint-audit checks were
started once more alone (``--only clocks,sdc,constrained,exceptions``,
run 131). As in run 106, it first exported the layout (5 min) and then
ran the timing sessions that the audits read one at a time, one
OpenROAD session in one thread (9.7 GB). The first of them, mode func at
TT, had not ended after 17 min 50 s, and the run was stopped 23 min
after its start: at the rates of runs 80 and 106 its four sessions and
two audits of about 3.5 h each could not end within the session. The
four checks stay pending for the tool.
