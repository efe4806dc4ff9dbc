==========================================
001 Partition: first placements
==========================================

1. Result
=========

The buffer partition was taken from synthesis to detailed placement four
times in a row, each run changing one thing. The last run places with no
setup violation at the slow corner under ideal clocks. The figures are
listed in the following table.

.. table:: Partition placements

   ===  ==========================================  =========  ==========  ==============
   Run  Change                                      WNS (ps)   TNS (ps)    Worst endpoint
   ===  ==========================================  =========  ==========  ==============
   1a   first run                                   -32.2      -96.4       ``ram_wside``
   1b   FAx1 barred                                 0          0           none
   1c   logic streets opened                        -15.4      -343.8      ``scan_en`` to SE
   1d   scan port budgets of 200 ps                 0          0           none
   ===  ==========================================  =========  ==========  ==============

2. Causes and fixes
===================

In run 1a the worst paths ran from the write port register through the ECC
encoder into the sub-bank write register. Synthesis had built the parity
trees of full adders, and three FAx1 in series took 396 ps at SS::

   wr_data_q[66]$_DFF_P_/QN (SDFHx1)       108.2  108.2
   _11927_/Y (INVx1)                        130.4  238.5
   _11995_/Y (AO32x1)                        85.1  324.0
   _11999_/SN (FAx1)                        125.3  449.3
   _12003_/SN (FAx1)                        135.2  584.9
   _12014_/SN (FAx1)                        185.1  770.1
   g_bank[2].u_bank.ram_wside[11]/D         959.1   slack -32.2

FAx1 is now barred in synthesis and in layout, which added 494 cells and
removed the violation (run 1b).

The picture of run 1b showed the logic streets between the macro columns
empty. The macro placer had covered every narrow channel with a soft
blockage, so the sub-bank registers were placed in the port band, far from
their macros. The tap step now removes those blockages (run 1c), and the
registers stand beside their macros.

Run 1c then showed the flow's own scan paths as the worst. The flow leaves
scan_en free so that shift paths get hold repair, and with the 650 ps data
budget the scan enable tree to 3,698 flops and the chain ends had too
little time. Scan ports now get 200 ps outside shift mode (run 1d). In the
sign-off func mode scan_en is held low by case analysis.

3. Not checked
==============

Hold was not repaired, as the flow repairs it after the clock tree. At
placement the worst hold slack is -11 ps, at a write data pin of a data
macro (50 ps hold in its typical-only Liberty). Routing, DRC and IR drop
were not run.
