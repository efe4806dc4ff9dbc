.. ============================================================================
.. integration.rst -- integration notes for the chip
.. ============================================================================

==================================================
Filefish-TM Integration Notes
==================================================

--------------------------------------------------
1. Design
--------------------------------------------------

Filefish-TM is one slice of the switch's traffic manager. The chip
carries 32 slices, and each slice serves four ingress and four egress
MACs of 200GbE. The slice is a hard macro of two levels, the top
``tm_slice`` and four placements of the buffer partition
``tm_partition``. It has one clock, ``clk``, at 1.0 GHz, and one
synchronous reset, ``rst_n``. Its ports and registers are specified in
the Filefish-TM Interface Specification, and its floorplan and clocking
in the Filefish-TM Slice Specification.

--------------------------------------------------
2. Clock and Port Budgets
--------------------------------------------------

The clock enters at the NW corner from the chip clock spine tap that the
slice shares with its neighbour. The chip balances the slice's clock
tree with its neighbour's from that tap, so the slice's own insertion
delay (at most 600 ps) is not seen at its ports.

The port budgets therefore count from the mean clock arrival at the
slice's port registers, and every port register arrives within 30 ps of
that mean. The budgets and pin edges are listed in the Filefish-TM
Interface Specification, section 2. The chip must launch and capture the
neighbouring MAC registers against the same mean arrival.

--------------------------------------------------
3. Reset
--------------------------------------------------

``rst_n`` must be driven by the chip reset, synchronous to ``clk`` and
held low for at least 16 cycles. The slice must be reset together with
its MAC partners, so that no cell or credit is in flight between them
when reset ends. The slice ignores credits while reset is asserted and
restarts every credit count at its reset limit, so a credit that a MAC
returns across the end of reset would let the slice overrun that MAC.

During reset the egress outputs are idle and every ``pfc_xoff`` bit is
asserted. A cell offered in the first cycle after reset is accepted.

--------------------------------------------------
4. Egress MACs
--------------------------------------------------

Every credit count starts at 32 after reset, the reset value of its
CREDIT_LIMIT. Until the limits are programmed the slice may therefore
send 32 cells of each priority to an egress MAC without a returned
credit. Each MAC partner must buffer at least 32 cells per priority.
A later limit write changes the count by the new limit minus the old
one, so a limit may be lowered while cells are in flight.

An egress port runs ahead of read conflicts by holding up to 20 cells
granted and not yet sent, and only a queue with enough credits can keep
them in flight. Let R be the MAC's credit turnaround, the cycles from a
cell's ``eg_valid`` to the ``cr_valid`` of its credit when the MAC can
pass the cell on at once. A credit on ``cr_`` in cycle t allows a grant
in cycle t + 4, so a cell's credit is spent again R + 4 cycles after the
cell leaves, and a cell granted with the port at its cap leaves 20
cycles after its grant. The minimum limit per queue is derived in the
following table.

=====================================================  ===============
Quantity                                               Cycles
=====================================================  ===============
Grant to ``eg_valid``, port at its cap of 20           20
``eg_valid`` to ``cr_valid``, MAC turnaround           R
``cr_valid`` to the next grant (K)                     4
Minimum CREDIT_LIMIT per queue                         24 + R
=====================================================  ===============

With a limit below 24 + R a single-queue port cannot hold its cap, and
it loses throughput after read conflicts. The reset value of 32 covers
a turnaround R of up to 8 cycles. A MAC with a longer turnaround must
have the limits of its queues raised to at least 24 + R, and must buffer
that many cells per priority.

A closing cell (``eg_sop`` low, ``eg_eop`` and ``eg_err`` high, no
bytes) ends a packet that a watchdog drain or a link parity flush cut
short. After a link parity error the slice cannot tell whether a packet
was open, so a closing cell may also arrive with no packet open. Each
egress MAC must accept it then as an empty packet in error.

--------------------------------------------------
5. Pins
--------------------------------------------------

The pin edges are listed in the following table. On the west and east
edges the pins are grouped by port, port 0 at the north end, which is the
port order of the neighbouring MACs. All of them lie within the
horizontal arm in the middle of each edge, whose height is set at the
slice's placement (Filefish-TM Slice Specification, section 9.1).

==========================================  ==========  =====================
Pins                                        Edge        Layers
==========================================  ==========  =====================
``in_``, ``pfc_``                           west        M4, M6
``eg_``, ``cr_``                            east        M4, M6
``clk``                                     north       at the NW corner
``rst_n``                                   north
``scan_en``, ``scan_in``, ``scan_out``      south
==========================================  ==========  =====================

The order of the pins inside a port group is set by the pin placement
script of the slice, which is not built yet.

--------------------------------------------------
6. Power
--------------------------------------------------

The slice is fed from bump sites on a 50 um pitch for each rail, eight
rows over its 383.4 um side, with VDD and VSS sites alternating every
25 um along a row and the first VDD site 16.7 um from the west and south
edges. Each site needs a pad of at least 16 um over the slice's M9 straps. The static IR-drop limit
of 3 % of the supply is counted from the bumps and is shared as 2.5 % in
the top grid and 0.5 % in the partition grid. The drop in the chip's grid up
to the bumps is not part of that limit. Signal routing uses M1 to M7, and
M8 and M9 carry the top's power mesh.

--------------------------------------------------
7. Scan
--------------------------------------------------

The slice has 24 scan chains, eight in the top and four in each
partition, with one pin pair a chain. Scan shift runs at 100 MHz with
``scan_en`` high. The chip must hold ``scan_en`` low in functional
mode, because it also forces every clock gate on. The scan outputs are
held low until the chains are stitched.

--------------------------------------------------
8. Hand-off Views
--------------------------------------------------

The views delivered for each level are listed in the following table.
The Makefile target that builds them and the folder it writes them to
are not built yet. The constraints of both levels are kept in the
repository and cover the functional and scan shift modes in one file a
level. No other view has been delivered.

==============  ==============================================  =================
View            Content                                         Status
==============  ==============================================  =================
GDS             partition, and the assembled slice              not built yet
LEF             abstract of the partition and of the slice      not built yet
Liberty         timing of the partition and of the slice        not built yet
Netlist         routed Verilog netlist of each level            not built yet
SPEF            extracted parasitics of each level              not built yet
SDC             constraints of each level, both modes           in the repository
==============  ==============================================  =================

The slice is not signed off. Until it is, every figure in the views is
an estimate, and the timing of the memories rests on the kit's
typical-only models.
