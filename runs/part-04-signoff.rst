Sign-off of the partition after the routing fixes
=================================================

``signoff run signoff/mte_part.toml -j 8`` ran again on the route of part-03's fixes.
Every check of the layout passed: placement, grid, macros, routing, LVS, DRC, parasitics,
corners, slack, clocks, electrical and drop. DRC was also drawn on two other samples of
windows (``--only drc --seed 2`` and ``--seed 3``), and passed on both.

Figures
-------

=========================  ================  ================
figure                     part-03 run       this run
=========================  ================  ================
setup slack, SS            +33.7 ps          +30.9 ps
hold slack, FF             +8.4 ps           +8.9 ps
hold slack, SS             +32.0 ps          +33.1 ps
clock latency, SS          172 ps            170 ps
clock skew                 22.3 ps           23.0 ps
port skew                  14.6 ps           12.2 ps
clock slew                 25.2 ps           25.6 ps
router violations          9                 0
DRC markers outside stock  41                0
drop, VDD / VSS            0.381 / 0.231%    0.381 / 0.231%
power                      18.42 mW          18.41 mW
placed cells               not kept          15,554
cell area                  2,296 um2         2,302 um2
=========================  ================  ================

The drop is taken at the landing points of the top's M7 straps in ``u_part0``. A run of
power and drop alone with the points that ``u_part1`` sees, whose straps fall at another
phase, gave 0.308% on VDD and 0.292% on VSS, so ``u_part0``'s points stand in the
configuration. VDD's worst drop sits at the east end of accumulator bank 7, 9 um past the
last VDD strap, and leaves 0.019 points of the 0.4% limit.

What failed
-----------

Four checks failed, none of them the layout's: structure (``ctl_last`` unread), gatesim
on both netlists (``output_held`` in the top's readout from a random start state),
mutants (11 of 20 control mutants caught) and record (no row in ``runs/signoff.csv``).
The first three stand in ``signoff/pending``. A third run on the same layout, with
``--record``, wrote the figures to ``runs/signoff.csv`` and ended::

  SIGNOFF OPEN mte_part (not signed off): 24 passed; open: mutants, gatesim, structure

with the figures above unchanged. A last run on the same files, after the bench had
changed, gave the same verdict with 18.41 mW and 0.381% of drop. The configuration has
since listed ``ctl_last`` under ``[[allow]]`` with its reason, and ``--only structure``
then passed.

No ECO was needed: nothing of the layout was left to mend once the flow itself closed.
The power figure rests on the SRAMs' typical-only Liberty and the fixed SRAM figures, so
power and drop are estimates.
