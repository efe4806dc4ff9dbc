==========================================
003 Floorplan check on a damaged partition
==========================================

1. Result
=========

The floorplan and scan check (``make check-LEVEL``) was run once on a copy
of the placed partition of run 001 in which one data macro was turned to
R180 and the SI pin of one scan flop was disconnected. It failed as it
should, with exit status 1. The same check passes 18 of 18 items on the
undamaged database.

2. Report
=========

The failing lines were these::

   FAIL macros_in_core: 12 macros, outside: {g_bank\[2\].u_bank.u_data_low.u_ram}
   FAIL keep_outs: 1243 cells on macros
   FAIL macro_orientation: wrong: {g_bank\[2\].u_bank.u_data_low.u_ram R180}
   FAIL scan_inputs: open SI: {check_data\[18\]$_DFF_P_}
   FAIL scan_chains: 4 chains hold 2839 of 3698 scan flops. {chain 0 stops after 65 flops}
   12 passed, 5 failed

Turning the macro about its origin moved it off its column, which the
check also reports as a macro outside the core and as cells under it.

A database path that does not exist gives ``FAIL run: cannot run:
ORD-0007`` and exit status 1, so a check that cannot run never passes.
