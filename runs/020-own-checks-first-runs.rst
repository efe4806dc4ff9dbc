==========================================
020 First runs of the project's own checks
==========================================

1. Result
=========

The project's own checks were run on the RTL and on the routed partition of
run 006 (``6_final.v`` and ``6_final.spef``). The slice stopped in global
routing, so no check of the slice netlist, and no flat run across both
levels, has been made yet. The results are listed in the following table.

.. table:: First runs

   =============================  ===============================  ======  =============================================
   Target                         Input                            Result  Figure
   =============================  ===============================  ======  =============================================
   reset-xcheck                   RTL, slice and partition         PASS    0 unknown samples in 33 cycles
   reset-xcheck-tm_partition      partition netlist in slice RTL   FAIL    scan_out unknown, every other output known
   scan-shift-tm_partition        partition netlist                PASS    4 chains, 3,698 of 3,698 flops
   clock-tree-tm_partition        routed partition, SS             PASS    insertion 346.0 ps, skew 76.6 ps
   flat-timing-tm_partition       routed partition, SS and FF      PASS    setup +30.9 ps, hold +17.7 ps
   port-budgets                   partition netlist, SDC           PASS    18 port groups in each of func and shift
   scripts-selftest               five bad inputs                  PASS    each check failed as expected
   =============================  ===============================  ======  =============================================

2. Reset check
==============

The RTL bench holds rst_n low for the specification's 16 cycles from an
unknown start with idle inputs, then samples the control outputs of the
slice and of a partition instance in the last reset cycle and for 32 cycles
after it. On the RTL every sample is known.

With the routed partition netlist in place of the partition RTL, every
control output is known except scan_out::

   XCHECK slice scan_out unknown in cycle 16: ...xxxxxxxxxxxxxxxx00000000
   XCHECK partition scan_out unknown in cycle 16: ...xxxx
   XCHECK slice FAIL, 33 unknown samples
   XCHECK partition FAIL, 33 unknown samples

Each chain ends on a data flop, which has no reset, and in functional mode
its output goes straight to the scan_out pin. The RTL ties scan_out low, so
only the netlist shows it. Either the stitching must end each chain on a
flop that is reset, or scan_out must leave the list of control outputs with
a written reason. Until then the check fails for both netlists.

3. Scan shift
=============

The bench holds scan_en high, shifts a Thue-Morse pattern with a different
offset per chain into every scan_in at 100 MHz, and takes the first known
bit at scan_out as the chain length, since every flop starts unknown. At
least 64 further bits must then match without a miss, and the chain lengths
must add up to the scan flops of the netlist. The partition gave these
chains::

   SCAN chain  length  polarity  bits checked  mismatches
   SCAN     0     924  true                65           0
   SCAN     1     925  inverted            64           0
   SCAN     2     924  true                65           0
   SCAN     3     925  inverted            64           0
   SCAN SHIFT PASS: 4 chains, 3698 flops

A chain inverts exactly when its length is odd, as the scan flops have only
a QN output. The slice bench elaborates on the RTL and fails there with 24
broken chains, as it should while scan_out is tied low.

4. Clock tree and flat timing
=============================

Both scripts link the top netlist with one partition netlist for the four
copies and read each copy's SPEF under its instance path. Run on the
partition alone, they gave the following figures at SS with the SDC's
derates. Sinks are flop and macro clock pins. Clock gates are left out.

.. table:: Partition clock tree

   ==============  =====  ========  =========  ========
   Sinks           Count  Min (ps)  Mean (ps)  Max (ps)
   ==============  =====  ========  =========  ========
   All             3,710  269.5     329.8      346.0
   Port registers  568    328.7     339.2      346.0
   ==============  =====  ========  =========  ========

The earliest sinks are the macro clock pins (269.5 to 277.5 ps), and the
latest are the rsp_data port registers. Flat timing matched run 006 within
4 ps (setup +30.9 ps in func at SS, hold +17.7 ps at FF). Shift mode gave
+5,568 ps of setup and the same hold. A driver without parasitics counts as
a failure only when it has a load, because the side macros' unused outputs
(rd_out[63:52], 48 pins) are never extracted.

5. Bad inputs
=============

``make scripts-selftest`` gives each check one bad input and requires the
named failure::

   reset_xcheck fails as expected: RESET XCHECK FAIL after 0 reset cycles
   scan_shift fails as expected: SCAN SHIFT FAIL: 1 of 4 chains broken, 3509 of 3698 flops reached
   clock_tree fails as expected: no clock tree is built: clk drives 67 pins directly
   flat_timing fails as expected: top SPEF is missing: 'build/scripts/selftest/absent.spef'
   port_budgets fails as expected: 2 ports of tm_partition without a budget in mode func

The bad inputs are a run without any reset, the partition netlist with the
SI pin of its first listed scan flop tied low, the synthesized netlist (no
tree), an absent SPEF, and a copy of the partition SDC without wr_inject
among the budgeted inputs. The slice targets also fail now, because the
routed slice netlist does not exist.

6. Not run
==========

``make clock-tree``, ``make flat-timing``, ``make scan-shift-tm_slice`` and
``make reset-xcheck-tm_slice`` need the routed slice and were not run. The
slice figures for insertion delay, skew across the levels and flat timing
are therefore open. The cell models of the kit cover only the RVT cells, so
run-time copies renamed for LVT and SLVT stand in for them in the netlist
simulations.
