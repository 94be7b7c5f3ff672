Where the top's idle power goes, release 1.2 as released
========================================================

``scripts/power_breakdown.py`` ran on the build of run release-05 (a clean checkout of commit
a4f8a5f), one thread, about 10 s::

  python3 scripts/power_breakdown.py --runs build/pw/runs --netlist build/mte_top/final/mte_top.v \
    --def build/mte_top/final/mte_top.def

Its inputs are the instance power of full load, idle and the worst partial-load run from
``make power-workloads`` inside ``make signoff``, and the routed top. Both tables add up to the
level sums, and every edge bit reaches its own stage 1 register through buffers alone::

  power_breakdown: every edge_data bit reaches its own stage 1 register through buffers alone: yes
  power_breakdown: top cells by kind, idle top cells 2.6167 mW, levels.log 2.617 mW, off by 0.011%: pass
  power_breakdown: top cells by kind, idle die cells 3.2162 mW, levels.log 3.216 mW, off by 0.007%: pass
  power_breakdown: top cells by kind, workload top cells 6.5625 mW, levels.log 6.563 mW, off by 0.007%: pass
  power_breakdown: top cells by kind, workload die cells 35.0366 mW, levels.log 35.037 mW, off by 0.001%: pass
  power_breakdown: PASS

Release 1.1's figures come from run power-04-idle-breakdown and release-04's, the first top
of release 1.2, from run power-05-idle-breakdown. The top of release-05 was built without
the router's crosstalk cures and with one more M7 strap of each net in the west channel
(run top-09-full-load).

Power by kind
-------------

====================================================  ========================  ========================  ========================
kind (top cells, mW)                                  release 1.1               release-04                release-05
                                                      idle / full / cells       idle / full / cells       idle / full / cells
====================================================  ========================  ========================  ========================
clock tree, ``clk`` root to the gates                 0.865 / 0.865 / 97        0.880 / 0.880 / 116       0.850 / 0.850 / 113
position gates with their subtrees                    n/a                       0.005 / 0.358 / 37        0.005 / 0.363 / 38
distribution gates with their subtrees                0.004 / 0.396 / 40        0.005 / 0.457 / 44        0.005 / 0.422 / 41
log bank clock buffers, then gates                    0.027 / 0.027 / 2         0.001 / 0.006 / 4         0.001 / 0.006 / 4
stage 1 position registers [5:0]                      0.658 / 0.658 / 384       0.081 / 0.658 / 384       0.082 / 0.671 / 384
stage 1 valid and level registers [7:6]               0.169 / 0.170 / 128       0.171 / 0.171 / 128       0.172 / 0.172 / 128
distribution registers                                0.097 / 0.881 / 544       0.017 / 0.898 / 544       0.016 / 0.884 / 544
``edge_data`` input buffers                           0.220 / 0.220 / 511       0.185 / 0.185 / 444       0.295 / 0.295 / 512
``edge_data`` hold buffers                            0.365 / 0.366 / 1,283     0.513 / 0.514 / 1,707     0.386 / 0.387 / 1,268
``edge_data`` slew and load buffers                   0.734 / 0.733 / 1,122     0.477 / 0.477 / 756       none
partition ``edge_*`` pins, drivers and buffers        0.039 / 1.416 / 2,441     0.039 / 1.379 / 2,388     0.004 / 1.249 / 1,539
internal nets, hold buffers                           0.068 / 0.115 / 1,217     0.027 / 0.110 / 1,150     0.036 / 0.127 / 1,262
internal nets, slew and load buffers                  0.101 / 0.163 / 4,384     0.064 / 0.155 / 4,237     0.013 / 0.062 / 1,780
top cells                                             4.245 / 7.165             3.273 / 7.383             2.617 / 6.563
partitions ``u_part0`` to ``u_part3``                 0.600 / 28.472            0.600 / 28.472            0.600 / 28.474
die cells                                             4.845 / 35.637            3.873 / 35.855            3.216 / 35.037
====================================================  ========================  ========================  ========================

Power by unit
-------------

=====================================  =================  =================  =================
unit (top cells, mW)                   release 1.1        release-04         release-05
                                       idle / full        idle / full        idle / full
=====================================  =================  =================  =================
``u_edge_in`` stage 1, with buffers    2.159 / 2.175      1.439 / 2.395      0.949 / 1.919
clock tree, ``clk`` root               0.891 / 0.891      0.880 / 0.880      0.850 / 0.850
``u_framer``                           0.395 / 0.464      0.389 / 0.466      0.385 / 0.463
``u_edge_in`` distribution             0.257 / 2.820      0.089 / 2.856      0.060 / 2.687
``u_readout``                          0.122 / 0.122      0.098 / 0.098      0.084 / 0.084
``u_event_log``                        0.105 / 0.293      0.100 / 0.317      0.094 / 0.285
``u_regs``                             0.095 / 0.095      0.071 / 0.074      0.036 / 0.039
``u_edge_in`` level trackers           0.050 / 0.054      0.055 / 0.064      0.052 / 0.060
band return registers                  0.045 / 0.046      0.049 / 0.050      0.023 / 0.024
``u_trigger``                          0.042 / 0.117      0.041 / 0.117      0.040 / 0.104
=====================================  =================  =================  =================

What it shows
-------------

The RTL and its gates are those of release-04; the top's layout differs. Without the
router's crosstalk cures the route stage inserts no slew and load buffers of its own, and
the edge inputs' slew and load buffers (756 in release-04) are gone, as are most of those on
internal nets and at the partitions' edge pins. That takes 0.82 mW from the top's cells at
full load and 0.66 mW in idle. Die power at full load is 93.84 mW, under release 1.1's
94.44 mW, die power in idle 3.22 mW, and the idle ratio 9.2%.

Input hold on the edge bits takes 1,268 delay buffers (0.386 mW in every workload), against
1,707 in release-04 and 1,283 in release 1.1. The tree stage is release-04's; the fall was
not traced path by path, and the layouts differ in placement as well as in buffers. Each
edge bit now has one input buffer (512), where release-04 had 444 on bits without a slew
buffer. The position gates' subtrees still draw 0.363 mW while open.
