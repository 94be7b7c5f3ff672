Spare cells at both levels
=========================

This run puts groups of spare gates into both levels for later fixes in metal alone, builds
both levels to GDS and runs the sign-off checks that spares can break. It started from commit
a67116f, in which each level's place stage adds its groups after global placement
(``flow/part/spares.tcl``, and ``flow/top/spares.tcl`` with the top's settings). The clock is
release 1.2's 0.8889 ns.

The commands were:

* ``make route-part views-part route-top THREADS=3 TOP_THREADS=3 TOP_WIDE_THREADS=3``;
* ``make check-spares`` and ``make check-spares-fault``;
* ``signoff run signoff/mte_part.toml --only structure,equiv,rtl,gatesim,placement,clocks,electrical,slack -j 3``
  into ``build/signoff-sp/part2`` (``part1`` was the same run on the first layout with spares,
  before each group was laid on an already legal placement, and also passed all eight);
* ``signoff run signoff/mte_top.toml --only structure,equiv,placement,electrical -j 3`` into
  ``build/signoff-sp/top1``, and ``--only slack,clocks -j 3`` into ``build/signoff-sp/top2``;
* ``make ci-part``, ``check-floorplan-part``, ``check-floorplan-top``, ``scan-shift-part``,
  ``scan-shift-top``, ``check-vt-mix-part`` and ``check-vt-mix-top`` on the new layouts.

For the comparison, the tree of commit 2cb3d1d was built with the same make command in a
scratch folder. Its partition GDS equals release 1.0's byte for byte, and its top has
release-05's design area, so the release figures below stand for the layouts without spares.

Groups and counts
-----------------

Each group holds two NAND2, two NOR2, two inverters, a buffer, an AO21, an AOI22, an XOR2 and
a plain flop, all RVT, with one TIELO cell that holds every input low. The place stage put
one group in each grid tile with at least 150 placed cells and the rest by the control units'
registers, until the spares reached 1.5% of the placed cells::

  spares: 15 groups of 11 cells and a tie in 4 x 3 tiles of 30.0 um, 180 cells, 1.47% of 12276 placed
  spares: 4 groups at the control units, farthest cell 2.3 um from its anchor
  spares: 21 groups of 11 cells and a tie in 5 x 4 tiles of 55.0 um, 252 cells, 1.50% of 16800 placed
  spares: 10 groups at the control units, farthest cell 2.2 um from its anchor

``make check-spares`` found every listed spare in the final DEF of its level:

=========================  ========  =======
cell                       mte_part  mte_top
=========================  ========  =======
``NAND2x1_ASAP7_75t_R``    30        42
``NOR2x1_ASAP7_75t_R``     30        42
``INVx1_ASAP7_75t_R``      30        42
``BUFx2_ASAP7_75t_R``      15        21
``AO21x1_ASAP7_75t_R``     15        21
``AOI22x1_ASAP7_75t_R``    15        21
``XOR2x1_ASAP7_75t_R``     15        21
``DFFHQNx1_ASAP7_75t_R``   15        21
``TIELOx1_ASAP7_75t_R``    15        21
total                      180       252
share of the routed cells  1.13%     1.36%
=========================  ========  =======

``make check-spares-fault`` saw the check fail on each planted fault in the partition's DEF::

  check_spares: FAIL mte_part: spare_g03_nor2_1 (NOR2x1_ASAP7_75t_R) is missing
  check_spares: FAIL mte_part: spare_g05_dff_1 stands 63.00 um from the anchor of spare_g05, over 5.0
  check_spares: FAIL mte_part: spare_g02_nand2_1/B is floating

Spare leakage at TT, from OpenSTA's ``report_power`` on each routed netlist with the TT
libraries, is 0.019 uW in a partition (0.13% of its 13.8 uW of standard-cell leakage) and
0.026 uW in the top (0.6% of its own 4.4 uW).

Cause and fix
-------------

The first top placement stopped in the spare script: a group anchored in the west channel
was legalized 20 um away, because the channel is the edge-stream fence and the legalizer
pushes other cells out of it. A group anchored on a fenced cell now joins that cell's fence.
The next try stopped at 5.3 um, since the top is legalized only after its repairs and the
spares were legalized together with every other cell. The script now legalizes the placement
first, so that the groups take the free sites nearest their anchors. The farthest spare then
stood 2.2 um from its anchor.

The spare flops are not dont_touch, since that stops the tree builder. Their clocks are tied
low, so they are on no clock net and no timing path, and neither the tree, the repairs nor
the hold repair touched them. The scan swap and the stitch come before the spares, so no
spare flop is on a chain. Every spare is locked (FIRM) once legalized. The repairs warn that
each tie holds too many pins, and leave the ties as they are, which is the intent.

Results
-------

=================================  ==============  ==============  ==============  ==============
figure                             part, release   part, spares    top, release    top, spares
=================================  ==============  ==============  ==============  ==============
setup slack (sign-off)             +27.4 ps        +25.5 ps        +56.0 ps        TOP_SETUP
hold slack (sign-off)              +10.0 ps        +8.9 ps         +12.4 ps        TOP_HOLD
setup slack, route stage SS        +19.0 ps        +1.9 ps         +42.1 ps        +90.5 ps
hold slack, route stage FF         +8.1 ps         +9.1 ps         +12.9 ps        +10.4 ps
cells (taps, fill, macros left     15,244          15,860          19,853          18,522
out)
design area                        5,300 um2       5,349 um2       45,857 um2      45,728 um2
=================================  ==============  ==============  ==============  ==============

Sign-off verdicts, each SIGNOFF PARTIAL as ``--only`` gives:

=============  ==============================================================================
run            checks
=============  ==============================================================================
part2          PASS structure, equiv, rtl, gatesim, placement, clocks, electrical, slack
top1           PASS structure, equiv, placement, electrical
top2           not recorded, the machine stopped before the run's verdict was read
=============  ==============================================================================

The partition's 616 further cells are the 180 spares and 436 more repair buffers, and its
setup slack at the route stage fell to +1.9 ps, but sign-off's extraction gives +25.5 ps.
The top's cell count fell, because it was built against the new partition's views and its
repairs inserted fewer buffers.

Not checked
-----------

No whole sign-off ran at either level: the partition's bench, mutants, power, drop, routing,
antenna, DRC, LVS, corners, parasitics, constraints and the project checks were not run on
these layouts, nor the top's gatesim, rtl, routing, DRC, LVS, power, drop and levels (which
needs a whole partition run). ``make check-part-gds`` fails, as it must, because the
partition's GDS is no longer release 1.0's. The power pages still give release-05's figures,
without the spares. The spare flops have no scan, and a fix that uses one must wire its clock
from a nearby leaf of the tree.
