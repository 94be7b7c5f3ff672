First synthesis and the sizing parameter
========================================

Both levels were synthesized at full size with ``COLUMNS_PER_CYCLE`` at 4, at the SS corner,
LVT and RVT with SLVT allowed, every flop a DFFHQN with a scan twin. The partition run is
``make synth-part`` on commit 29b8b17, and the top run is ``make synth-top`` with the four
partitions as black boxes, on commit b4f4598 and again on ae51e77 after the timing fixes
below.

=============  ===============  ======  =========  ==============================
level          plan (estimate)  cells   registers  area (um2, with SRAMs)
=============  ===============  ======  =========  ==============================
``mte_part``   22,000           11,966  2,832      4,676 (2,969 of it SRAM)
``mte_top``    14,000           11,366  3,448      22,882 (with four partition views)
``mte_top``    14,000           11,802  4,000      23,995, after the band registers
=============  ===============  ======  =========  ==============================

Trial builds of the partition's datapath at the other legal values gave 10,980 cells at 2
columns per cycle and 11,953 at 3 (a synthesis without the final port budgets). Every legal
value leaves the partition near half the plan's estimate, and 4 comes nearest, so
``COLUMNS_PER_CYCLE`` stays at 4 and the record takes 256 cycles. No logic was added to reach
the estimate. The whole design is 4 x 11,966 + 11,802 = 59,666 cells against the plan's
102,000. The partition's outline is therefore sized from its own count, at 53% with the scan
flops, taps and SRAMs, and the SRAMs now take most of its core.

What went unchecked
-------------------

The slacks that synthesis prints are by fan-out alone before repair, and were only read as a
guide; placement timing is in the placement records.
