======================================================
006 Partition: clock tree, routing and sign-off timing
======================================================

1. Result
=========

The buffer partition was taken through the clock tree, routing and the
finishing steps, and its routed DEF was judged by the sign-off command
with the port budgets of the partition's SDC as limits (``--only
placement,grid,slack,electrical,routing,clocks``). All six checks pass.
The figures are listed in the following table.

.. table:: Routed partition, sign-off figures

   ==================================  ==============
   Figure                              Value
   ==================================  ==============
   Setup slack, func, SS               +34 ps
   Hold slack, func, FF                +16 ps
   Setup slack, shift, SS              +5,613 ps
   Clock latency (mean)                300 ps
   Clock skew                          29 ps
   Port register skew                  13 ps
   Clock slew                          32 ps
   Router violations                   0
   Placed cells                        15,009
   Cell area                           2,343 um2
   Utilization                         34.8 %
   Wire length                         270,480 um
   ==================================  ==============

The tree builder reported a latency of 256 to 323 ps and 67 ps of skew
before repair. Hold repair added 2,964 buffers after the tree and 1,018
after global routing, about one for each flop, mostly on the scan paths
and at the macros' data pins (50 ps hold). Global routing ended with an
overflow of 4,171 tracks, 4.7 % of the die above capacity, mostly on M6,
and detailed routing closed without violations.

2. Causes and fixes
===================

The first routing left three M4 spacing violations, each between the
abutting backs of two data macros of neighbouring sub-banks::

   violation type: Metal Spacing
     srcs: inst:g_bank\[2\].u_bank.u_data_low.u_ram inst:g_bank\[3\].u_bank.u_data_high.u_ram
     bbox = (40.1560, 49.6800) - (40.1760, 133.6800) on Layer M4

Neighbouring sub-banks now keep a gap of 0.432 um, which the row halos
cover, and the streets are 5.22 um wide. The routing then closed clean.

Sign-off then failed one electrical item, because ``scan_out[0]`` met
logic with no buffer. Port buffering runs before the chains exist, so the
stitching script now puts a buffer at each chain output. Its first try
left the new buffers off the supplies, and the placement gate stopped the
flow::

   Error: detail_place.tcl, 42 place_gate.tcl: 8 supply pins unconnected,
   such as scan_out_buffer_0/VDD scan_out_buffer_0/VSS ...

The script now ends with a global connect.

3. Not checked
==============

Antennas, IR drop, power, DRC and LVS were not run. The port budgets were
given to sign-off in a scratch copy of the partition's configuration,
since the committed one has no port entries yet. Equivalence of the
placed netlist passes (``make equiv-tm_partition``); the routed netlist
was not compared.
