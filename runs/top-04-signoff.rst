Sign-off of the top with the partition's power
==============================================

``signoff run signoff/mte_top.toml -j 6 --record`` ran once more on the layout of
top-03, after the partition's own sign-off on the same GDS had finished. Power now
counted each partition with the 20.9 mW of its own run, 100.7 mW in all, and the drop
was judged at that power for the first time::

  drop/VDD: 1.7629 % (at most 2), 11.1 mV at u_part1 (205.221, 182.601)
  drop/VSS: 1.9719 % (at most 2), 12.4 mV at u_part0 (71.733, 182.217)

Both rails pass, VSS with 0.03 points to spare. The worst drop lies at the partitions,
which the drop run feeds as one current each.

Twenty-seven checks passed, the layout's all among them: placement, grid, macros,
routing, LVS, DRC, parasitics, corners, slack, clocks, electrical, crossings, power
and drop. The run ended::

  SIGNOFF FAIL mte_top (not signed off): 27 passed; failed: gatesim, levels

Gate-level simulation passed all 24 runs of both netlists, after the RTL's assertions
were armed a cycle after reset (committed at 20:38, during this run). It failed only
because the pending row for it had nothing left to hold, and that row has been removed.

Levels failed because the same commit changed the RTL after the partition's own
sign-off::

  mte_part: build/signoff/mte_part/report.json says OPEN, but changed since:
  rtl/mte_mask_fetch.sv, rtl/mte_checker.sv, rtl/mte_fail_acc.sv, rtl/mte_part_ctl.sv, ...

It clears once the partition is signed off again on the committed RTL. A rebuild of the
whole top from that RTL gave the same GDS, byte for byte.

=============================  ==============  ==============
figure                         top-03          this run
=============================  ==============  ==============
setup WNS, SS                  +54.1 ps        +54.1 ps
hold WNS, FF                   +10.4 ps        +10.4 ps
clock skew (top registers)     77.3 ps         77.3 ps
clock slew at TT               52.2 ps         52.2 ps
power                          17.1 mW         100.7 mW
drop, VDD / VSS                not valid       1.76 / 1.97%
router violations              0               0
DRC markers outside stock      0               0
checks passed                  27              27
=============================  ==============  ==============

Left unchecked here: flat timing and flat skew across the hierarchy, and the drop of
both levels added together. The DRC deck ran on 135 of the die's 672 windows.
