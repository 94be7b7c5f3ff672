Power of release 1.3 against release 1.2
========================================

Release 1.3 runs ``clk`` at 0.800 ns (1.25 GHz) where release 1.2 ran 0.8889 ns (1.125 GHz),
a clock ratio of 1.1111. This run splits the power of run release-07, the build of commit
3ce0900, by unit and kind and sets it against run release-05. The inputs are that build's
``make power-workloads`` results and its routed top. Nothing was built again, and
``make power-workloads`` was not rerun.

Commands
--------

The scripts are those of commit af6243b, one thread, about 40 s together::

  python3 scripts/power_breakdown.py --runs BUILD/pw/runs --netlist BUILD/mte_top/final/mte_top.v \
    --def BUILD/mte_top/final/mte_top.def --earlier-netlist BUILD/mte_top/cts.v \
    --lef ASAP7_LEFS BUILD/mte_top/partition/mte_part.lef --cells-out build/power-07/top_cells.tsv
  python3 scripts/power_rise.py --runs BUILD/pw/runs --cells build/power-07/top_cells.tsv

``BUILD`` is the release-07 build and ``ASAP7_LEFS`` the R, L and SL cell LEFs and
``fakeram_256x64.lef`` of the flow's platform, which the script takes by default. Both
scripts add their rows up to the level sums of ``levels.log``::

  power_breakdown: every edge_data bit reaches its own stage 1 register through buffers alone: yes
  power_breakdown: top cells by kind, idle die cells 4.5865 mW, levels.log 4.586 mW, off by 0.011%: pass
  power_breakdown: top cells by kind, workload die cells 39.8689 mW, levels.log 39.869 mW, off by 0.000%: pass
  power_breakdown: PASS
  power_rise: hold buffers of the top, on edge inputs and in all: 2,223, 4,461
  power_rise: PASS

``scripts/power_rise.py`` failed as it should on a copy of the runs whose full-load
``levels.log`` gave the top 0.1 mW more::

  power_rise: workload top cells 7.6994 mW, levels.log 7.799 mW, off by 1.277%: FAIL

Its leakage column takes each cell's mean over the input states in the SS Liberty, because
the timer's instance list gives only total power.

Power by kind
-------------

Release-05's figures are those of run power-06-idle-breakdown. Its other top cells are the
top's total less the rows that the run listed. The column "at the clock ratio" is
release-05's full load times 1.25/1.125, and the last column is what release-07 draws beyond
that.

============================================  ======================  ======================  ===========  ===========
kind (mW)                                     release-05              release-07              at the       beyond the
                                              idle / full / cells     idle / full / cells     clock ratio  clock
============================================  ======================  ======================  ===========  ===========
clock tree, ``clk`` root to the gates         0.850 / 0.850 / 113     1.000 / 1.000 / 133     0.944        +0.056
position gates with their subtrees            0.005 / 0.363 / 38      0.005 / 0.420 / 38      0.403        +0.017
distribution gates with their subtrees        0.005 / 0.422 / 41      0.005 / 0.443 / 35      0.469        -0.026
log bank clock gates                          0.001 / 0.006 / 4       0.001 / 0.007 / 4       0.007        0.000
stage 1 position registers [5:0]              0.082 / 0.671 / 384     0.091 / 0.746 / 384     0.746        0.000
stage 1 valid and level registers [7:6]       0.172 / 0.172 / 128     0.190 / 0.190 / 128     0.191        -0.001
distribution registers                        0.016 / 0.884 / 544     0.020 / 1.019 / 544     0.982        +0.036
``edge_data`` input buffers                   0.295 / 0.295 / 512     0.255 / 0.255 / 451     0.328        -0.073
``edge_data`` hold buffers                    0.386 / 0.387 / 1,268   0.763 / 0.763 / 2,223   0.430        +0.333
``edge_data`` slew and load buffers           none                    0.024 / 0.024 / 14      0            +0.024
partition ``edge_*`` pins, drivers, buffers   0.004 / 1.249 / 1,539   0.027 / 1.111 / 1,121   1.388        -0.277
internal nets, hold buffers                   0.036 / 0.127 / 1,262   0.054 / 0.342 / 2,149   0.141        +0.201
internal nets, slew and load buffers          0.013 / 0.062 / 1,780   0.031 / 0.079 / 1,341   0.069        +0.010
spare cells                                   none                    0.000 / 0.000 / 252     0            0.000
other top cells                               0.752 / 1.075           0.956 / 1.301           1.194        +0.107
top cells                                     2.617 / 6.563           3.422 / 7.699           7.292        +0.407
partitions ``u_part0`` to ``u_part3``         0.600 / 28.474          1.164 / 32.170          31.638       +0.532
die cells                                     3.216 / 35.037          4.586 / 39.869          38.930       +0.939
die SRAMs (estimate)                          0.0 / 58.8              0.0 / 65.333            65.333       0.000
die total (estimate)                          3.22 / 93.84            4.59 / 105.20           104.26       +0.94
============================================  ======================  ======================  ===========  ===========

Leakage and threshold voltage of release-07's cells, by the Liberty's mean of states:

================================  =======  ===========  ============
cells                             count    SLVT cells   leakage (mW)
================================  =======  ===========  ============
top                               26,629   1,355        0.263
partitions, hold buffers          10,268   64           0.030
partitions, spare cells           768      0            0.001
partitions, other cells           62,276   9,396        1.098
die                               99,941   10,815       1.392
================================  =======  ===========  ============

The partition's SLVT share is 14.4% (``make check-vt-mix``), against 7.2% in release 1.0's
partition, and the top's 6.6% against 1.1% (run release-05).

Full load
---------

Die power at full load rose by 11.36 mW, from 93.84 to 105.20 mW (1.121 times). The SRAMs
account for 6.53 mW of it, their 58.8 mW times 1.1111 exactly, because the project scales
the specification's SRAM figures with the clock. The cells rose by 4.83 mW, from 35.037 to
39.869 mW (1.138 times). The clock ratio on release-05's cells gives at most 3.89 mW of that,
less whatever part of release-05 was leakage, which does not follow the clock. The other
0.94 mW is 0.53 mW in the partitions and 0.41 mW in the top.

The partitions' 0.53 mW is leakage. Their cells leak 1.13 mW by the Liberty, 0.88 mW of it in
the 9,460 SLVT cells. Release-05's four copies drew 0.600 mW in idle, which bounds their
leakage, so leakage grew by at least 0.53 mW. Taking that 0.600 mW as release-05's leakage,
its other 27.874 mW times the clock ratio gives 30.971 mW, against 31.041 mW now (32.170 mW
less 1.129 mW of leakage).

In the top, hold buffers draw 0.53 mW beyond the clock ratio: 0.33 mW on the edge inputs and
0.20 mW on internal nets, for 1,842 more buffers. The top holds 4,461 hold buffers against
2,553 in release-05. The tree stage placed 1,306 of them (931 on ``edge_data``) and the route
stage 3,155 (1,292 on ``edge_data``). The route stage repairs with switching neighbours
counted, and its hold repair started from 1,091 endpoints::

  [INFO RSZ-0046] Found 1091 endpoints with hold violations.
  [INFO RSZ-9967] 244 of them meet hold and miss the margin alone.
  [INFO RSZ-0032] Inserted 3136 hold buffers.

Its slew and load repair inserted no buffers, and setup repair inserted 18 and removed 60.
The slew and load buffers on internal nets fell from 1,780 to 1,341, and the drivers and
buffers at the partitions' ``edge_*`` pins from 1,539 to 1,121, which takes 0.28 mW below the
clock ratio. The edge inputs have 451 input buffers where release-05 had one per bit (512),
0.07 mW below. The 252 spare cells of the top and 768 of the partitions draw 1.2 uW
altogether, nothing of the rise. The clock tree has 20 more cells and draws 0.06 mW beyond
the ratio, and the other top cells 0.11 mW, which includes the leakage of the top's 1,355
SLVT cells.

Idle and the idle ratio
-----------------------

Die power in idle rose by 1.370 mW, from 3.216 to 4.586 mW, and the idle ratio from 9.2% to
11.5%. Had every figure followed the clock, idle and full load would have grown alike and the
ratio stayed at 9.2%. Two rows carry most of the rise:

* The stopped partitions draw 0.29 mW each, against 0.150 mW, which is 0.564 mW more. Their
  cells leak 1.13 mW of the 1.164 mW, by the Liberty.
* The ``edge_data`` hold buffers draw 0.763 mW, 0.377 mW more. They draw the same in every
  workload because the probes' edges reach them whether or not the partitions are clocked.
  Each edge bit has 4.34 hold buffers on average, against 2.48 in release-05. An idle
  position bit draws 1.2 to 1.9 uW in its hold buffers, a level bit 1.5 uW and a valid bit
  0.01 uW.

Without these two, idle would be 3.645 mW, 9.1% of this full load. The clock tree adds
0.150 mW (0.094 mW at the clock ratio), and the other top cells 0.204 mW.

The top's tree stage trims every edge input register group to within 25 ps of the mean, and
the port registers' skew is 21.8 ps at sign-off against 35.2 ps in release-05. Before the
trim, the tree stage clocked these registers ahead of the mean to save hold buffers (run
clock-01-port-skew). The edge inputs' minimum input delay is 0 ps, so a register clocked
later needs as much more delay on its input. The figures fit this, but the rise was not
traced path by path, and the counted neighbours of the route stage add hold buffers of their
own.

Not checked
-----------

* Release-05's own leakage and its hold buffers by stage. Its build was not at hand, and its
  figures come from runs release-05 and power-06-idle-breakdown.
* The timer's own leakage of each instance. The Liberty's mean of states stands for it, and
  the partition's sign-off run gives 0.247 mW of leakage per copy against 0.282 mW here.
* Whether the 244 endpoints that missed only the margin in the route stage's hold repair
  need their buffers, and how many hold buffers a route stage without the counted neighbours
  would place at 0.800 ns.
* The partition's hold buffers against release 1.0's, whose count was not recorded.
