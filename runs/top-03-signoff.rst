Sign-off of the top on a steady partition
=========================================

The top was rebuilt from the partition as it was routed and streamed at 19:50: new
views, synthesis, floorplan, placement, tree and route. The log SRAMs' own clock
buffers now hang on the leaf net of the nearest ungated register. Hung one level higher
(top-02), one SRAM was clocked at 210 ps and the other at 351 ps. The partition's GDS
kept its hash from before the run to after it.

``signoff run signoff/mte_top.toml -j 6 --record`` passed 27 checks and ended::

  SIGNOFF FAIL mte_top (not signed off): 27 passed; failed: levels; open: gatesim

LVS passed again, so the wells of top-02 came from the two versions of the partition.
DRC, drop, clocks, slack and electrical passed::

  setup_slack_ns=0.054136 hold_slack_ns=0.010421 clock_skew_ns=0.077285
  port_skew_ns=0.027455 clock_slew_ps=52.216 router_violations=0 drc_violations=0

Levels failed with ``no run of its own has judged this GDS``. The partition's own
sign-off ran from 20:08 to 20:16 on the same GDS and ended OPEN, but this run started at
20:12, while that report was being written. Power therefore again left out the four
partitions (17.1 mW in all), and the drop of 1.14% was judged without them.

Gate-level simulation is open. Every run of both netlists fails from some random start
state, before the resets take hold, on checks of the bench and of the partition's RTL::

  %Error: mte_part_ctl.sv:138: Assertion failed in mte_tb.dut.u_u_part1.u_ctl:
          count clear during a clear or a readout

=============================  ==============  ==============
figure                         top-02          this run
=============================  ==============  ==============
setup WNS, SS                  +71.1 ps        +54.1 ps
hold WNS, FF                   +4.8 ps         +10.4 ps
hold WNS, SS                   not kept        +25.6 ps
clock skew (top registers)     not kept        77.3 ps
clock latency                  not kept        291 ps
clock slew at TT               58.4 ps         52.2 ps
port skew                      25.0 ps         27.5 ps
drop                           not valid       not valid (17.1 mW)
router violations              0               0
DRC markers outside stock      0               0
placed cells                   not kept        26,307
=============================  ==============  ==============

The same layout was signed off once more after the partition's report was complete
(top-04).
