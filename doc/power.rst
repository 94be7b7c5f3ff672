==========================
Power and drop by workload
==========================

Sanfordite-MTE draws most of its power in the four partitions while records run. Each active
copy takes about 23.6 mW at 1.25 GHz, two thirds of it in its ten SRAMs. In idle and partial
load the root gates stop the partitions without an enabled channel, and the top's own logic
takes most of what is left, because its valid and level input registers and level trackers run
at full rate in every workload, and the hold buffers on its edge inputs switch with the probes'
edges. This page gives the power and the static drop of the three workloads of the
specification (Workloads): full load, idle and partial load. Every figure is at SS (0.63 V,
100 C) and comes from run release-08, which ``make power-workloads`` made from the routed
layouts of release 1.4 (release 1.3's partition and top, built again at 0.800 ns from commit
3ce0900, with the fail-seen change in the top's metal) and their sign-off parasitics. Figures
that rest on the SRAMs' fixed power or on their typical-only views are marked as estimates.

How the figures are made
========================

You make every figure with one command::

    make power-workloads

It runs these steps, three threads at a time, into ``build/pw``:

#. The ratio check (``make power-ratio``) runs the bench tests ``workload`` and ``idle``
   (seed 1), and ``partial`` with each partition alone and seeds 3 and 13, on the routed
   netlists, dumps each test's power window, and judges the idle ratio and the worst of the
   eight partial-load ratios of standard-cell power. Its judgement is reused unchanged, and
   the worst partial-load run stands for partial load in the steps below.
#. The router's timer reads each window's dump with both levels' SS parasitics and writes the
   power of every instance, and the clock and enable activity of every SRAM.
#. Each SRAM gets its fixed power or none (see SRAM power), and each level gets a power file:
   the busiest partition copy for the partition, and the top's own cells, log banks and the
   four partition copies, each copy as one block at its own total, for the top.
#. OpenROAD's power-grid analysis solves VDD and VSS of each level's routed layout, fed at the
   points that the sign-off configuration lists under ``[power] sources``: the M7 landing
   points on the partition's M6 straps (0.544 um square, the M7 strap width) and the bump feed
   points on the top's M9 straps (1.5 um square, the M9 strap width).
#. The summary draws a map of each level, workload and rail, adds the worst drop of both
   levels per rail, and judges the sum.

Layer resistances come from the kit's RC script, which gives each layer per micron at its
minimum width. The technology LEF has none, and the script stops at M7 and V8, so M8 and M9
take M7's sheet resistance (0.401 ohm) and V9 takes V8's (6.3 ohm). With the sign-off run's
own instance power (run power-02-workloads), this analysis gave the sign-off drops of full
load to within 0.02 mV on both levels and rails.

The judgement fails when the sum of both levels' worst drops on either rail is over 3% of the
supply (18.9 mV), with full load at 1.25 times its power and idle and partial load at their
own. It also fails when the ratio check does not pass or when its standard-cell power differs
from the timer's by more than 0.5%, and when any file is missing or cannot be read.
``make power-workloads-fault`` plants a 25 mV drop on one top VSS pin in full load and must
see the judgement fail on that rail.

SRAM power
==========

The specification (Power grid) fixes SRAM power when active at 1.0 mW per mask bank
(``fakeram7_128x64``, single port), 1.5 mW per accumulator bank (``fakeregfile_128x64``,
1R1W) and 1.4 mW per log bank (``fakeram_256x64``). These are read as figures at 1.125 GHz,
the clock for which they were given. At 1.25 GHz the workload power and drop scale them by
1.25/1.125 (1.1111) as dynamic power that follows the clock, to 1.111 mW, 1.667 mW and
1.556 mW, or 15.6 mW per partition copy. The scaled figures are an estimate. Sign-off's own
power figure adds them as given (see Sign-off's power figure). Power analysis reads copies of
the partition SRAMs' Liberty without their power groups, so the SRAMs have no power of their
own apart from the switching of the nets that they drive.

An SRAM whose clock pin toggles in the power window counts at its figure, whether or not it
is accessed. An SRAM whose clock is stopped counts 0 mW. The mask and accumulator banks are
clocked from the partition's root gate, which idle and partial load hold closed in a
partition without an enabled channel, so their clock does not toggle. The log banks are
clocked through their own gates, which pass an edge only in a cycle that writes or reads the
bank, so they stop in idle and count 0 mW there. With no clock edge and no power group of
their own, nothing in the views draws power, and the figures are given for an active bank.
Real banks leak when stopped. The kit's own views give 0.129 mW of leakage per bank, which
the second total of the power table adds for every stopped bank (1.29 mW for each stopped
partition and 0.258 mW for the two log banks). This leakage is not scaled with the clock.

.. list-table:: SRAM states in the power window, run release-08
   :header-rows: 1

   * - Workload
     - Partition banks (10 per copy)
     - Log banks (2)
   * - full load
     - all 40 clocked and accessed
     - both clocked and accessed
   * - idle
     - all 40 stopped
     - both stopped
   * - partial load
     - the 10 of ``u_part1`` clocked and accessed, the other 30 stopped
     - both clocked and accessed

Power
=====

The partition columns give the busiest copy: ``u_part3`` in full load, ``u_part0`` in idle,
and in partial load ``u_part1``, the one copy whose channels the bench enables in the worst
of the eight partial-load runs. The die adds the top and all four copies.

.. list-table:: Power at SS (mW), run release-08
   :header-rows: 1

   * - Workload
     - Partition cells
     - Partition SRAMs (estimate)
     - Top cells
     - Top SRAMs (estimate)
     - Die cells
     - Die SRAMs (estimate)
     - Die total (estimate)
     - Cells against full load
   * - full load
     - 8.180
     - 15.6
     - 7.707
     - 3.1
     - 39.877
     - 65.3
     - 105.21
     - reference
   * - idle
     - 0.292
     - 0.0
     - 3.424
     - 0.0
     - 4.589
     - 0.0
     - 4.59
     - 11.5%
   * - partial load
     - 8.167
     - 15.6
     - 4.881
     - 3.1
     - 13.946
     - 18.7
     - 32.61
     - 35.0%

.. list-table:: Partition copies at SS, cells + SRAMs (mW), run release-08
   :header-rows: 1

   * - Workload
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - full load
     - 8.029 + 15.6
     - 8.012 + 15.6
     - 7.948 + 15.6
     - 8.180 + 15.6
   * - idle
     - 0.292 + 0.0
     - 0.291 + 0.0
     - 0.291 + 0.0
     - 0.290 + 0.0
   * - partial load
     - 0.300 + 0.0
     - 8.167 + 15.6
     - 0.300 + 0.0
     - 0.298 + 0.0

Partial load is measured with each partition's channels enabled alone, from two seeds each.
The bench draws its partition from the seed and then takes ``+partial_partition=N``, so each
seed's later draws stay as they were. The ratio check also checks that each run's clocked
partition is the one it asked for.

.. list-table:: Partial load by partition, standard-cell power at SS, run release-08
   :header-rows: 1

   * - Partition
     - Seed 3
     - Seed 13
   * - ``u_part0``
     - 13.560 mW, 34.0%
     - 13.582 mW, 34.1%
   * - ``u_part1``
     - 13.909 mW, 34.9%
     - 13.947 mW, 35.0%
   * - ``u_part2``
     - 13.588 mW, 34.1%
     - 13.606 mW, 34.1%
   * - ``u_part3``
     - 13.888 mW, 34.8%
     - 13.906 mW, 34.9%

Standard-cell power in idle is 11.5% of full load (limit 15%, release goal 12.5%), and in
partial load at most 35.0% (limit 40%, release goal 36.8%), with ``u_part1`` and seed 13, as
the ratio check measures them. Release 1.2 gave 9.2% and 33.4% (run release-05). The log
SRAMs stop in idle, so die power in idle is 4.59 mW (release goal 5.0 mW), or 10.01 mW with
the kit's leakage of the 42 stopped banks. The seed moves a run by at most 0.04 mW.
``u_part1`` and ``u_part3`` take about 0.3 mW more than the other two, all of it in the top's
own cells. The stopped partitions take 0.29 to 0.30 mW each, nearly all of it the leakage of
their cells. The SRAM columns and totals are estimates, because they rest on the fixed
figures.

Against release 1.2
-------------------

Release 1.4's fail-seen register and its gates add 0.008 mW to the top's cells in full load
(7.707 against 7.699 mW in run release-07) and 0.003 mW in idle and partial load. The
comparison below is of release 1.3 (run release-07) with release 1.2, and holds for release
1.4 to within those figures.

Die power at full load is 105.20 mW against release 1.2's 93.84 mW (run release-05), 1.121
times as much for a clock 1.111 times as fast. The SRAMs give 6.53 mW of the rise, their
58.8 mW scaled by 1.1111. Release 1.2's cells at the faster clock would draw at most
38.93 mW, and release 1.3's draw 39.87 mW. Of the 0.94 mW more, 0.53 mW is leakage in the
partitions, whose SLVT share doubled to 14.4% when they were built again at 0.800 ns. In
the top, 1,908 more hold buffers (4,461 against 2,553) draw 0.53 mW beyond the clock ratio,
and fewer buffers at the partitions' edge pins and on the edge inputs take 0.35 mW off. The
spare cells draw about 1 uW. In idle the stopped partitions' leakage adds 0.56 mW and the hold
buffers on the edge inputs add 0.38 mW, because the probes' edges reach them in every
workload. Without these two, idle would be 9.1% of full load instead of 11.5%. Run
power-07-clock-rise gives the breakdown by unit and kind.

Static drop
===========

.. list-table:: Worst static drop (mV, estimates), run release-08
   :header-rows: 1

   * - Workload
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
     - Sum VDD
     - Sum VSS
     - Judged VDD
     - Judged VSS
   * - full load
     - 2.25
     - 2.28
     - 7.76
     - 10.26
     - 10.01
     - 12.54
     - 12.52 (1.99%) at x1.25
     - 15.67 (2.49%) at x1.25
   * - idle
     - 0.45
     - 0.32
     - 2.57
     - 4.62
     - 3.02
     - 4.93
     - 3.02 (0.48%)
     - 4.93 (0.78%)
   * - partial load
     - 2.25
     - 2.27
     - 7.71
     - 8.69
     - 9.96
     - 10.96
     - 9.96 (1.58%)
     - 10.96 (1.74%)

The drops are estimates, because they rest on the fixed SRAM figures. Full load is judged at
1.25 times its power against 3% per rail (18.9 mV). Idle and partial load are judged at
their own power against the same limit. The sign-off bars of each level (0.4% in a
partition and 2.0% at the top, at the workload's own power) hold only for full load and are
not judged here.

Full load is the worst case on both rails, at 1.99% (VDD) and 2.49% (VSS) of the supply,
against 1.77% and 1.97% in release 1.2 (run release-05). The sign-off runs' own drops give
1.89% and 2.27% (``make ir-total``). The two differ in what they count. The workloads'
analysis counts each log bank at 1.556 mW and each partition copy at about 23.6 mW, with the
SRAM figures scaled by 1.1111, where the sign-off runs count 1.4 mW and 22.05 mW. It also
counts 7.71 mW in the top's own cells against 5.40 mW in the top's sign-off run, because the
timer here sees the partitions' netlists behind their pins and counts the switching of the
boundary nets into the top. The top's worst VDD drop, 7.8 mV, lies at the supply pins of
``u_part1``. Its worst VSS drop, 10.3 mV, lies at a clock buffer at the west end of the band
(11.1, 95.0 um), beside the west channel, where the sign-off run finds its worst at
``u_part0``. The west channel, which holds the edge inputs' registers and buffers, has one
more M7 strap of each net since release 1.2: with one strap of each net there, rails ran up
to 7 um beyond a strap of their net, and the workloads' analysis found up to 17.7 mV in the
channel's corner rows (run top-09-full-load). In partial load the one active copy draws
about as much as in full load, so the partition's drop is the same, and the top's worst drop
moves to that copy's supply pins. In idle the top's worst VDD drop is 2.6 mV in the channel
between ``u_part0`` and ``u_part1``, and its worst VSS drop 4.6 mV at the west end of the band,
beside the edge input registers, the level trackers and their buffers, which run at full
rate in every workload.

Each map shows the worst drop per 1 um bin of one level, from dark blue (0) through green and
yellow to red at the level's sign-off bar at the workload's own power (2.52 mV in a partition,
12.6 mV at the top). Magenta marks a bin over that bar, and grey a bin without pins. A
partition copy or an SRAM shows as one point at its centre, the drop at its supply pin.

.. list-table::
   :header-rows: 1

   * - Workload
     - Partition VDD
     - Partition VSS
     - Top VDD
     - Top VSS
   * - full load
     - .. image:: images/ir_mte_part_workload_VDD.png
     - .. image:: images/ir_mte_part_workload_VSS.png
     - .. image:: images/ir_mte_top_workload_VDD.png
     - .. image:: images/ir_mte_top_workload_VSS.png
   * - idle
     - .. image:: images/ir_mte_part_idle_VDD.png
     - .. image:: images/ir_mte_part_idle_VSS.png
     - .. image:: images/ir_mte_top_idle_VDD.png
     - .. image:: images/ir_mte_top_idle_VSS.png
   * - partial load
     - .. image:: images/ir_mte_part_partial_VDD.png
     - .. image:: images/ir_mte_part_partial_VSS.png
     - .. image:: images/ir_mte_top_partial_VDD.png
     - .. image:: images/ir_mte_top_partial_VSS.png

The sign-off runs draw their own maps of full load at each level's sign-off power
(``make ir-total``), in the same colours, with each partition copy and SRAM lumped at its
supply pin:

.. list-table::
   :header-rows: 1

   * - Level
     - VDD
     - VSS
   * - ``mte_part``
     - .. image:: images/ir_mte_part_VDD.png
     - .. image:: images/ir_mte_part_VSS.png
   * - ``mte_top``
     - .. image:: images/ir_mte_top_VDD.png
     - .. image:: images/ir_mte_top_VSS.png

Sign-off's power figure
=======================

The sign-off command measures only its own workload, full load (test ``workload``, seed 1),
and adds each macro's ``[power] macro_mw`` to every instance of it, whether or not the
instance is clocked or accessed. Its figures therefore assume every SRAM active through the
whole window.

.. list-table:: Sign-off's full-load power (mW, estimates), run release-08
   :header-rows: 1

   * - Level
     - Total
     - SRAMs and blocks
     - Made of
   * - ``mte_part``
     - 22.05
     - 14.03
     - 2 x 1.0 and 8 x 1.5 from ``macro_mw``, and 0.03 of switching on the banks' outputs
   * - ``mte_top``
     - 96.39
     - 90.99
     - 4 x 22.05 (each partition copy at the partition run's own power) and 2 x 1.4 from
       ``macro_mw``

The SRAM figures enter as the specification gives them, not scaled with the clock, so these
totals count 1.56 mW of SRAMs less per partition copy and 0.31 mW less for the log banks than
the workload figures. The top's sign-off run reads the log banks through a copy of their
Liberty without its power groups, so each counts at its fixed 1.4 mW alone. Each partition copy
counts at the partition run's power of ``u_part0`` in full load, whatever the top's workload.

This is also why the per-workload drop is not taken from the sign-off command with another
workload. Its top run would still count every partition copy at its full-load power, and its
partition run measures ``u_part0``, which is one of the stopped copies in partial load with
seed 1 (the bench enables ``u_part3``).
