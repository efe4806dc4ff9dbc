==================================================
130 Partition with two read channels
==================================================

1. Change
=========

The partition now has two read channels, split by bank[0]. Channel k
reads sub-banks k and k + 2, and each channel has its own port
registers, return bus, syndrome and ``rsp_`` registers, so both keep
the old depth of edges 2 to 8 for every sub-bank. An assertion in each
sub-bank (``g_bank[s].one_request``) fails when a write and a read name
it in one cycle. Synthesis of commit c671db2 gave 11,726 cells and 4,598
registers, against 8,966 and 3,698 before.

A scratch bench read all four sub-banks on both channels, 32 reads, and
each returned six edges after its port register. With a write and a
channel-1 read of sub-bank 3 in one cycle, the assertion failed in both
simulators and the read was lost::

   ERROR: rtl/tm_partition.sv:200: [ProcAssertFail] concurrent assertion failed
          Time: 5250  Scope: scratch_tb.dut.g_bank[3].one_request

2. Outline
==========

At 54 % the core is 14,045 + 2,701 / 0.54 = 19,047 um2. With each side
macro under a data macro, eight columns and four streets of 4 um need a
core 151.5 um wide, and 19,047 um2 at that width is lower than the
126 um column itself. The side macros therefore moved to a street of
their own in the middle, two high on each side of it, and every column
is one data macro high. The sizes are derived in the following table
from run 68a, which placed the new netlist in a first outline of
193.968 by 103.68 um.

.. table:: Partition size

   =================================================  =====================
   Quantity                                           Value
   =================================================  =====================
   Placed cell area, taps included (run 68a)          2,701 um2
   Of which in the port band                          1,657 um2
   Macro area, 8 x 16.72 x 84.0 + 4 x 16.72 x 42.0    14,045 um2
   Core at 54 %, 14,045 + 2,701 / 0.54                19,047 um2
   Data macro column, 312 rows                        84.24 um
   Port band, 1,657 um2 at 54 %, 58 rows              15.66 um
   Core height, 370 rows                              99.90 um
   Core width at 53 %, whole 0.432 um steps           191.808 um
   Die, core plus 1.08 um each side                   193.968 x 102.06 um
   Streets, (191.808 - 10 x 16.72 - 5 x 0.432) / 5    4.49 um
   =================================================  =====================

The width is taken at 53 % rather than 54 %, so that the spread of the
placer's repairs stays under the limit, and it is a whole number of
sites and M5 pitches. The 860 pins stay on the south edge in the east
half, from x = 104.268 to 186.732 um at a pitch of 0.096 um, with clk at
x = 137.58 um (pin 347). The response flags, scan and reset moved west of
clk so that it stays within 10 % of the middle of the group.

The width now exceeds the height by 91.9 um, against 23.5 um before,
so the slice's arms must differ by 183.8 um to keep it square.

3. Results
==========

The partition was taken to GDS on commit 108df5a (runs 68b and 68c) and
judged by ``signoff run signoff/tm_partition.toml --only
slack,electrical,clocks,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,size,equiv,rtl,structure``
(run 68d). All 15 checks passed::

   PASS  slack        36 of 36 items passed, 154 s
   PASS  clocks       10 of 10 items passed, 266 s
   PASS  drc          3 of 3 items passed, 357 s
   figures: synth_cells=11714 die_area_um2=19796 core_area_um2=19162
   cell_area_um2=3091.9 wire_length_um=3.6089e+05 period_ns=1
   setup_slack_ns=0.028589 hold_slack_ns=0.012272

The figures before and after are listed in the following table.

.. table:: Partition before and after

   ====================================  ==================  ==================
   Figure                                Run 63              Runs 68b to 68d
   ====================================  ==================  ==================
   Die (um)                              158.544 x 135.0     193.968 x 102.06
   Synthesized cells                     8,954               11,714
   Registers                             3,698               4,598
   Placed cell area                      2,088 um2           2,710 um2
   Utilization at placement              31.0 %              53.0 %
   Cell area, routed                     2,383 um2           3,092 um2
   Setup slack, func, SS                 +40.3 ps            +28.6 ps
   Hold slack, func, FF                  +12.1 ps            +12.3 ps
   Clock latency, mean, SS               --                  259 ps
   Clock skew                            --                  40 ps
   Port register skew                    --                  18 ps
   Clock slew, TT                        35.8 ps             34.4 ps
   DRC, judged rules                     0                   0
   ====================================  ==================  ==================

The worst setup path is the input ``wr_data[171]`` into its port
register, which carries two hold buffers for the fast corner. The
worst hold path is a scan link between two response registers. The
project's own checks on the routed partition passed: floorplan and scan
(18 of 18), equivalence of the placed netlist, the early run (placement,
sdc, constrained and exceptions), port budgets, scan shift through the
4 chains, flat timing (setup +23.9 ps, hold +13.7 ps) and the clock tree
(insertion 301.6 ps at most, 850 port registers within 14.6 ps of their
mean).

4. Not checked
==============

The bench, coverage, mutants, gatesim, power and IR drop need the slice
RTL with two channels, and were not run. The rtl check rests 21 of its
15,752 compare points (``lane_syndrome`` bits of both channels) on
random cycles rather than a proof. The whole sign-off run and the run
with ``--record`` wait for the slice.
