==============================================
060 Partition: full sign-off of the routed GDS
==============================================

1. Result
=========

The partition was rebuilt from a clean build folder at commit b6c1427 (8,966
cells at synthesis), taken to GDS by ``make final-tm_partition``, and its
views were written from the routed database, one corner a session. The
whole sign-off, ``signoff run signoff/tm_partition.toml --record``, passed
26 checks and failed one, mutants. The run wrote the row of
``runs/signoff.csv``, against which later runs are held within 2 %.

.. table:: Sign-off figures of the routed partition

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   Setup slack, func, SS               +18.8 ps (``wr_data[98]`` to its port register)
   Hold slack, func, FF                +12.5 ps (``wr_meta[12]`` to its port register)
   Setup slack, shift, SS              +5,600 ps
   Port register skew, SS              17 ps (at most 50)
   Clock slew, TT                      56 ps (at most 60)
   IR drop, VDD and VSS                0.286 % and 0.196 % (at most 0.5 %)
   Power, uniform run, TT              74.3 mW
   Cells at synthesis (sign-off)       8,954 (at most 63,000)
   Cell area                           2,328 um2
   DRC, judged rules                   0 markers
   Equivalence                         3,698 of 3,698 registers, 273 of 273 outputs
   Coverage                            100 % of lines and branches
   Gate-level bench, synthesis and     24 of 24 runs
   final netlists
   Mutants                             20 of 30 caught, 66.7 % (at least 85 %)
   ==================================  ==============================

The verdict lines of the run were::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL tm_partition (not signed off): 26 passed; failed: mutants

2. Causes and open items
========================

The grid change of commit 18660d6 (feeds beside every macro, two strap
pairs per street) brought the IR drop from 0.501 % to 0.286 %, under the
partition's 0.5 % share of the 3 % limit.

Ten mutants survive, nine of them in the SEC-DED decoder
(``tm_ecc_decode``) and one in a data macro's write data. All of them
change only the corrected flag or a bit that the decoder corrects, so the
bench sees the right data and no error. The bench does not yet compare
the corrected and uncorrectable flags and counters with the errors that
it injects, bit by bit. A stuck read select (``rd_valid_q`` in sub-bank 3)
also survives. These need sharper checks in the errors and latency runs.

3. Second run
=============

The bench then planted stored-bit errors through the SRAM models in every
data, metadata and check-bit position, injected single and double errors
into each sub-bank alone, and compared the ECC counters at the end of every
run (commits ec03790 to 44a1c67). On the same routed partition, at main
commit 44a1c67 with the control block of commit 8b4db53, the whole sign-off
run with ``--record`` gave::

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tm_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

All 30 mutants were caught (20 of 20 in control logic), and the layout
figures were unchanged. The bench figures of the top's RTL became 4,000
accepted, 3,775 delivered and 3,250 with four single-queue ports per 1,000
cycles.

The LVS check traces metal and vias to the cells' pins, since the kit has
no LVS deck, and the DRC deck ran on 45 of the die's 224 windows.

4. Run on the frozen RTL
========================

After the allocator's stores and ranks were rewritten (commits 12eedbd and
c656a1d) and the bench gained the scheduler's ranking trials (commit
4028a58), the whole run was repeated on the same routed partition at main
commit 0e0d5b5 (run 62). It gave ``SIGNOFF PASS tm_partition: 27 passed``
with every figure of ``runs/signoff.csv`` unchanged.

