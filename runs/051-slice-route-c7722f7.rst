==============================================
051 Slice: first detailed route and sign-off
==============================================

1. Result
=========

The slice of run 50e, from the netlist of control commit c7722f7, was
routed in detail, finished to GDS with the routed partition's GDS merged,
and judged by the sign-off command's slack and electrical checks. The
detailed router closed without violations in about a minute. The figures
are listed in the following table.

.. table:: Routed slice, control commit c7722f7

   ==================================  ==================  ==================
   Figure                              Flow                Sign-off
   ==================================  ==================  ==================
   Setup WNS, func, SS                 -325.8 ps           -310.1 ps
   Setup TNS, func, SS                 -962.4 ns           --
   Setup WNS, func, TT                 --                  +36.2 ps
   Hold, func, SS                      --                  +1.9 ps
   Hold, func, FF                      +1.8 ps             +0.9 ps
   Router violations                   0                   --
   Cells, fill and taps aside          176,090             --
   Cell area, taps included            22,621 um2          --
   Utilization of the spine            43.0 %              --
   SLVT share                          24.7 %              --
   Wire length                         1,948,083 um        --
   ==================================  ==================  ==================

The sign-off run (``--only slack,electrical -j 2``) took 16 minutes for
each mode and corner. It was stopped after the three corners of the
functional mode, to free the threads for the netlist of control commit
8becbf8 (run 052), so the shift mode and the electrical check did not
finish and no verdict was printed. At SS its setup slack was 16 ps better
than the flow's, and no slew or capacitance limit was missed in the
functional mode's reports.

2. Paths
========

The worst path runs from the allocator's ``cell_first`` to the free
list's ``fifo_count`` in some 60 cells, as in the placements of runs 041
and 042, and every one of the worst paths lies in the control block. The
clock reaches the registers 592 ps after the corner pin at SS, 176 ps of
it in the trunk to the centre buffer.

3. Not checked
==============

- Clock, IR drop, routing, DRC and the other sign-off groups were not run.
  The flow's own drop analysis, with its own choice of sources, reported
  0.219 V on VDD, which is no sign-off figure.
