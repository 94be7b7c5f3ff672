Partition clock tree and the SRAM clock pins
============================================

The partition's tree is built behind the root clock gate ``u_ctl.u_root_gate.u_icg``
from ``build/mte_part/repair.odb``, with clock wires priced as M5 and the skew bound at
60 ps. The first question was how to clock the ten SRAMs (18 clock pins). Every trial
below read the slow and fast corners together and was timed on placement estimates.

Trials
------

Taking the SRAM clock pins off the gated net before the tree and hanging each on the
nearest leaf afterwards clocked the SRAMs late. A leaf that took two accumulator banks
carried 50 fF more, and the banks' pins came nearly 60 ps after the registers that feed
them. At the fast corner::

   91.1   91.1   clock network delay (propagated)   u_fail_acc.current_word[91]$_DFF_P_/CLK
  148.0  148.0   clock network delay (propagated)   u_fail_acc.u_bank1.u_macro/wclk
  -45.3   slack (VIOLATED)

The SRAM inputs need 50 ps of hold, so 711 of them missed hold at the fast corner, and
hold repair stopped at its buffer limit (RSZ-0508, 2,991 buffers) with 52 ps still
missing. A buffer of each SRAM's own, hung one or two levels above the nearest leaf, did
better but still left the far banks 10 to 35 ps short of hold at the fast corner, because
the feed net runs from the south root to the north bank row.

Leaving the SRAM pins on the tree gave each one a buffer of its own, balanced with the
registers, and the smallest hold misses into the SRAMs.

============================================  ===========================  ==================
SRAM clocking                                 worst hold into an SRAM, FF  hold buffers added
============================================  ===========================  ==================
hung on the nearest leaf                      -45 ps                       2,991 (limit)
own BUFx12f on the leaf's parent net          -10 to -31 ps                not run
own BUFx12f two levels above the leaf         -10 to -35 ps                not run
on the tree as the builder leaves them        -2 to -16 ps                 1,520
============================================  ===========================  ==================

Decision
--------

The SRAM clock pins stay on the tree (``flow/part/cts.tcl``). Setup into the SRAMs had
110 to 220 ps to spare and their read paths over 500 ps in every trial, so hold was the
only figure at stake.

Result
------

=========================  ============  ============
figure                     before tree   after tree
=========================  ============  ============
setup WNS, SS              +51.0 ps      +18.8 ps
hold WNS, SS / FF          not timed     +35.7 / +10.1 ps
tree latency, skew         ideal         179 to 189 ps, 9 ps
design area                5,087 um2     5,242 um2
=========================  ============  ============

Hold repair aims at a 10 ps margin. Before repair, 503 endpoints missed hold. About 270
of them, in every trial, were paths from input ports, whose minimum delay of -5 ps
against the mean clock arrival asks for some 20 ps of wire and buffer before the first
register.
