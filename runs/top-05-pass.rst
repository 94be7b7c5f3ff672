Sign-off of the top passes
==========================

``signoff run signoff/mte_top.toml -j 8`` ran on commit a04bec9, on the layout of
top-04. That commit changed only RTL assertions (2d97271), which synthesis drops: the
top's netlist was unchanged and no layout stage ran again. The partition's own run on the
same RTL and GDS had ended with SIGNOFF PASS (part-06), so the levels check could judge
it. The run ended::

  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Top-04 had failed only on levels and on a pending row that nothing failed under any more.
Both causes were gone here.

==============================  ==============  ==============
figure                          top-04          this run
==============================  ==============  ==============
setup WNS, SS                   +54.1 ps        +54.1 ps
hold WNS, FF                    +10.4 ps        +10.4 ps
clock skew, top registers       77.3 ps         77.3 ps
clock slew at TT                52.2 ps         52.2 ps
drop, worse rail (limit 2%)     1.97%           1.97%
power, four partitions in       100.7 mW        100.7 mW
gate-level runs                 24 of 24        24 of 24
mutants, all / control          not run         96.7% / 90%
levels                          FAIL            PASS
==============================  ==============  ==============

The drop leaves 0.03 points of margin on VSS. Power and drop rest on the SRAMs'
typical-only views and the fixed SRAM figures of the requirements, so they are estimates.
Not judged by this run: flat timing across the hierarchy and the flat clock skew, the idle
and partial-load power ratios, and the drop of both levels added at 1.25 times full load.
The project's scripts for these are not written yet, and they stand in signoff/pending.
