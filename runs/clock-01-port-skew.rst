Port register skew at 0.800 ns
==============================

The port registers of the top must come within 40 ps of their mean clock arrival at 0.800 ns
(5% of the period). The tree stage clocks the edge input registers ahead of the mean to save
hold buffers, and two builds of the same tree stage landed on either side of the limit.

The commands were ``make route-part route-top`` and
``signoff run signoff/mte_top.toml --only slack,clocks,sdc,electrical -j 4``, first on
commit fe4acbc (edge input registers within 25 ps of the mean on the placement), then on the
same tree with the spare cells and the coupled repair in. The third build changed only the
top's tree stage and was routed in a scratch folder, and sign-off's clocks check ran on it
with a copy of the top's configuration that points at that folder.

Cause and fix
-------------

The edge input step hangs each group of edge registers on the highest net at which its
earliest register stays within 25 ps of the mean. The late-leaf step and the strengthened
drivers come after it and move the tree under the groups it has judged. In the first build
six registers ended late::

  fail port_skew/func/SS/clk: 0.043796 ns (at most 0.04), u_edge_in.level_stage1[47]$_DFF_P_/CLK at 0.3536, mean 0.3098; 6 of 621 port registers over

In the second the placement put the groups -38.8 to +29.3 ps from the mean, and once routed
the earliest came 37.5 ps ahead of it, which passed by 2.5 ps. A trim step now follows the
strengthening. It times each group and moves one that lies more than 25 ps off the mean one
net down its chain towards its old leaf, or one net up, and keeps a move only if the group's
farthest register comes nearer the mean. Sizing the group buffer was tried first and made
early groups earlier still, because the smaller input sped up the net above. On the third
build the trim moved 14 groups down in three rounds, and the port registers came within
21.8 ps of the mean::

  cts: round 1, clkbuf_edge10014 from clknet_6_0_0_clk to clknet_7_0__f_clk, -28.0 to -14.6 ps now +3.9 to +12.0 ps
  cts: round 3, 1 edge input groups trimmed
  port_skew/func/SS/clk 0.021795 ns (at most 0.04), u_edge_in.valid_stage1[44]$_DFF_P_/CLK at 0.2862, mean 0.308

======================================  ===============  ===============  ===============
figure                                  fe4acbc          spares, coupled  with the trim
                                                         repair
======================================  ===============  ===============  ===============
port registers' skew, SS                43.8 ps (FAIL)   37.5 ps          21.8 ps
port registers' skew, TT and FF         42.2, 41.9 ps    27.8, 23.0 ps    16.8, 14.3 ps
clock slew at TT                        40.7 ps          44.3 ps          44.7 ps
top setup, hold (route stage)           +34.0, +9.9 ps   +50.3, +11.9 ps  +45.0, +11.3 ps
======================================  ===============  ===============  ===============

Not checked here: the edge input registers now sit nearer the mean, so input hold may take
more delay buffers than release 1.2's, and their power is judged by the release's own
workload runs, not by this one.
