Sign-off of the top after the grid and clock fixes
==================================================

``signoff run signoff/mte_top.toml -j 6 --record`` ran on the route with the fixes of
top-01: the M8 and M9 mesh with 450 feed points per net, V6 cuts 78 nm apart, the log
SRAMs on clock buffers of their own, bounded leaf edges and a hold margin of 15 ps.

The layout's own checks passed: placement, grid, macros, routing, DRC, parasitics,
corners, slack, clocks, electrical, crossings and drop. DRC found no marker outside the
rules that stock blocks break too, where top-01 had 19,741 V6 spacing markers. The
worst clock edge at TT was 58.4 ps against the limit of 60::

  slew/func/TT: 58.443 ps (at most 60), u_edge_in.edge_stage1[320]$_DFF_P_/CLK; 0 of 4000 pins over
  drop/VDD: 1.1751 % (at most 2), 7.4 mV at clkbuf_7_0__f_clk (16.308, 94.77)
  drop/VSS: 1.0773 % (at most 2), 6.79 mV at clkbuf_6_0_0_clk (13.5, 95.04)

The drop figures do not stand, however. The partition was routed and streamed again at
19:50, in the middle of the run, so no run of the partition's own had judged its GDS.
Levels failed for that reason, and power then left out the four partitions' 18.4 mW
each (17.4 mW in all, against 89.1 mW in top-01). The drop run of top-01's method on a
placement with the same grid, at 86.5 mW, had read 1.53% on VDD and 1.70% on VSS.

The same change broke LVS::

  wells: 976 n-wells reach no tap (fill every row): 249.933,195.474 um, ...

Every marker lies inside ``u_part1``, whose layout came from two versions of the
partition: the one streamed into the top's GDS and the one that sign-off read from the
partition's folder. The partition's own run on its new GDS found no well without a tap.

Gate-level simulation failed on both netlists, from every start state, because the
bench changed at 19:49, during the run::

  [0] %Error: mte_mask_fetch.sv:177: Assertion failed in mte_tb.dut.u_u_part3.u_mask_fetch:
      mask configuration access during a record

The mutants check passed, and the top's pending row for mutants was removed, as top-01
asked.

=============================  ==============  ==============
figure                         top-01          this run
=============================  ==============  ==============
setup WNS, SS                  +43.3 ps        +71.1 ps
hold WNS, FF                   +7.0 ps         +4.8 ps
clock slew at TT               92.8 ps         58.4 ps
drop, VDD / VSS                27.2 / 5.04%    not valid
V6 spacing markers             19,741          0
router violations              0               0
checks passed                  22              26
=============================  ==============  ==============

The next run starts from views and a GDS merge of the partition as it stood at 19:50,
and checks that the partition's GDS does not change while it runs.
