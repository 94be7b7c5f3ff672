Where the top's idle power goes, release 1.2
============================================

``scripts/power_breakdown.py`` ran on the build of run release-04 (a clean checkout of commit
cc1bdf5, with the script of commit 7b6f963), one thread, about 10 s::

  python3 scripts/power_breakdown.py --runs build/pw/runs --netlist build/mte_top/final/mte_top.v \
    --def build/mte_top/final/mte_top.def

Its inputs are the instance power of full load, idle and the worst partial-load run from
``make power-workloads`` inside ``make signoff``, and the routed top. Both tables add up to the
level sums, and every edge bit reaches its own stage 1 register (a valid, level or position
register) through buffers alone::

  power_breakdown: every edge_data bit reaches its own stage 1 register through buffers alone: yes
  power_breakdown: top cells by kind, idle top cells 3.2731 mW, levels.log 3.273 mW, off by 0.002%: pass
  power_breakdown: top cells by kind, workload die cells 35.8551 mW, levels.log 35.855 mW, off by 0.000%: pass
  power_breakdown: PASS

Release 1.1's figures come from run power-04-idle-breakdown.

Power by kind
-------------

==================================================  ======================  ======================
kind (top cells, mW)                                release 1.1             release 1.2
                                                    idle / full / cells     idle / full / cells
==================================================  ======================  ======================
clock tree, ``clk`` root to the gates               0.865 / 0.865 / 97      0.880 / 0.880 / 116
position gates with their subtrees                  n/a                     0.005 / 0.358 / 37
distribution gates with their subtrees              0.004 / 0.396 / 40      0.005 / 0.457 / 44
log bank clock buffers, then gates                  0.027 / 0.027 / 2       0.001 / 0.006 / 4
stage 1 position registers [5:0]                    0.658 / 0.658 / 384     0.081 / 0.658 / 384
stage 1 valid and level registers [7:6]             0.169 / 0.170 / 128     0.171 / 0.171 / 128
distribution registers                              0.097 / 0.881 / 544     0.017 / 0.898 / 544
``edge_data`` input buffers                         0.220 / 0.220 / 511     0.185 / 0.185 / 444
``edge_data`` hold buffers                          0.365 / 0.366 / 1,283   0.513 / 0.514 / 1,707
``edge_data`` slew and load buffers                 0.734 / 0.733 / 1,122   0.477 / 0.477 / 756
partition ``edge_*`` pins, drivers and buffers      0.039 / 1.416 / 2,441   0.039 / 1.379 / 2,388
internal nets, hold buffers                         0.068 / 0.115 / 1,217   0.027 / 0.110 / 1,150
internal nets, slew and load buffers                0.101 / 0.163 / 4,384   0.064 / 0.155 / 4,237
top cells                                           4.245 / 7.165           3.273 / 7.383
partitions ``u_part0`` to ``u_part3``               0.600 / 28.472          0.600 / 28.472
die cells                                           4.845 / 35.637          3.873 / 35.855
==================================================  ======================  ======================

The clock gate rows of release 1.1 come from the same script on that release's build. The
other rows of the script (framer, event log, readout, register file and
trigger registers, logic, other ports) move by less than 0.02 mW each.

Power by unit
-------------

=====================================  =====================  =====================
unit (top cells, mW)                   release 1.1            release 1.2
                                       idle / full            idle / full
=====================================  =====================  =====================
``u_edge_in`` stage 1, with buffers    2.159 / 2.175          1.439 / 2.395
clock tree, ``clk`` root               0.891 / 0.891          0.880 / 0.880
``u_framer``                           0.395 / 0.464          0.389 / 0.466
``u_edge_in`` distribution             0.257 / 2.820          0.089 / 2.856
``u_readout``                          0.122 / 0.122          0.098 / 0.098
``u_event_log``                        0.105 / 0.293          0.100 / 0.317
``u_regs``                             0.095 / 0.095          0.071 / 0.074
``u_edge_in`` level trackers           0.050 / 0.054          0.055 / 0.064
band return registers                  0.045 / 0.046          0.049 / 0.050
``u_trigger``                          0.042 / 0.117          0.041 / 0.117
=====================================  =====================  =====================

What it shows
-------------

Against the derivation in the specification (Idle power), the position gates saved 0.58 mW
on the registers themselves and 0.17 mW on the distribution side in idle, and the log banks
stop. Die idle power is 3.87 mW against the estimate of 3.86 mW and the goal of 5.0 mW, and
the idle ratio 10.8% against 10.8% estimated and the goal of 12.5%.

Input hold did not get cheaper. The position registers now sit behind a gate and a subtree,
which clocked them later than before, and the tree stage's step that clocks the edge input
registers ahead of the mean brought the hold buffers on the edge pins from 2,335 in the
first build down to 1,707, still above release 1.1's 1,283 (run top-08-idle-gates). They take
0.513 mW in every workload, 0.148 mW more than in release 1.1. Fewer slew and load buffers on
the edge inputs (0.257 mW less) make up for it in idle.

At full load the top's cells draw 0.218 mW more than in release 1.1: the position gates'
subtrees (0.358 mW), the extra edge hold buffers (0.148 mW) and the distribution gates'
larger subtrees (0.061 mW), less the edge inputs' slew and input buffers (0.292 mW) and
smaller terms. Die power at full load is therefore 94.66 mW against
release 1.1's 94.44 mW, the one release goal that is not met (``tb/pending``).
