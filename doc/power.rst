==========================
Power and drop by workload
==========================

Sanfordite-MTE draws most of its power in the four partitions while records run. Each active
copy takes about 21 mW, two thirds of it in its ten SRAMs. In idle and partial load the root
gates stop the partitions without an enabled channel, and the top's own logic takes most of
what is left, because its valid and level input registers and level trackers run at full
rate in every workload. This page gives the power and the static drop of the three workloads of the
specification (Workloads): full load, idle and partial load. Every figure is at SS (0.63 V,
100 C) and comes from run release-05, which ``make power-workloads`` made from the routed
layouts of release 1.2 (the partition of release 1.0 and the top built from the gated RTL)
and their sign-off parasitics, inside ``make signoff`` from a clean checkout. Figures that rest on the
SRAMs' fixed power or on their typical-only views are marked as estimates.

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
1R1W) and 1.4 mW per log bank (``fakeram_256x64``). Power analysis reads copies of the
partition SRAMs' Liberty without their power groups, so the SRAMs have no power of their own
apart from the switching of the nets that they drive.

An SRAM whose clock pin toggles in the power window counts at its figure, whether or not it
is accessed. An SRAM whose clock is stopped counts 0 mW. The mask and accumulator banks are
clocked from the partition's root gate, which idle and partial load hold closed in a
partition without an enabled channel, so their clock does not toggle. The log banks are
clocked through their own gates, which pass an edge only in a cycle that writes or reads the
bank, so they stop in idle and count 0 mW there. With no clock edge and no power group of
their own, nothing in the views draws power, and the figures are given for an active bank.
Real banks leak when stopped. The kit's own views give 0.129 mW of leakage per bank, which
the second total of the power table adds for every stopped bank (1.29 mW for each stopped
partition and 0.258 mW for the two log banks).

.. list-table:: SRAM states in the power window, run release-05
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

The partition columns give the busiest copy: ``u_part3`` in full load and idle, and in
partial load ``u_part1``, the one copy whose channels the bench enables in the worst of the
eight partial-load runs. The die adds the top and all four copies.

.. list-table:: Power at SS (mW), run release-05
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
     - 7.243
     - 14.0
     - 6.563
     - 2.8
     - 35.037
     - 58.8
     - 93.84
     - reference
   * - idle
     - 0.150
     - 0.0
     - 2.617
     - 0.0
     - 3.216
     - 0.0
     - 3.22
     - 9.2%
   * - partial load
     - 7.216
     - 14.0
     - 4.025
     - 2.8
     - 11.710
     - 16.8
     - 28.51
     - 33.4%

.. list-table:: Partition copies at SS, cells + SRAMs (mW), run release-05
   :header-rows: 1

   * - Workload
     - u_part0
     - u_part1
     - u_part2
     - u_part3
   * - full load
     - 7.108 + 14.0
     - 7.088 + 14.0
     - 7.034 + 14.0
     - 7.243 + 14.0
   * - idle
     - 0.150 + 0.0
     - 0.150 + 0.0
     - 0.150 + 0.0
     - 0.150 + 0.0
   * - partial load
     - 0.156 + 0.0
     - 7.216 + 14.0
     - 0.156 + 0.0
     - 0.157 + 0.0

Partial load is measured with each partition's channels enabled alone, from two seeds each.
The bench draws its partition from the seed and then takes ``+partial_partition=N``, so each
seed's later draws stay as they were. The ratio check also checks that each run's clocked
partition is the one it asked for.

.. list-table:: Partial load by partition, standard-cell power at SS, run release-05
   :header-rows: 1

   * - Partition
     - Seed 3
     - Seed 13
   * - ``u_part0``
     - 11.258 mW, 32.1%
     - 11.266 mW, 32.2%
   * - ``u_part1``
     - 11.704 mW, 33.4%
     - 11.710 mW, 33.4%
   * - ``u_part2``
     - 11.305 mW, 32.3%
     - 11.301 mW, 32.3%
   * - ``u_part3``
     - 11.649 mW, 33.2%
     - 11.652 mW, 33.3%

Standard-cell power in idle is 9.2% of full load (limit 15%, release goal 12.5%), and in
partial load at most 33.4% (limit 40%), with ``u_part1`` and seed 13, as the ratio check
measures them. Release 1.1 gave 13.6% and 36.8% (run release-02). The log SRAMs stop in
idle, so die power in idle is 3.22 mW, or 8.63 mW with the kit's leakage of the 42 stopped
banks. The seed moves a run by less than 0.01 mW. ``u_part1`` and ``u_part3`` take about 0.4 mW more
than the other two, all of it in the top's own cells. The stopped partitions take 0.15 mW
each, their clock tree's leakage and the inputs that still switch. The SRAM columns and
totals are estimates, because they rest on the fixed figures.

Static drop
===========

.. list-table:: Worst static drop (mV, estimates), run release-05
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
     - 2.00
     - 1.15
     - 6.94
     - 8.80
     - 8.94
     - 9.95
     - 11.18 (1.77%) at x1.25
     - 12.44 (1.97%) at x1.25
   * - idle
     - 0.28
     - 0.40
     - 5.02
     - 2.96
     - 5.30
     - 3.36
     - 5.30 (0.84%)
     - 3.36 (0.53%)
   * - partial load
     - 2.00
     - 1.15
     - 6.90
     - 7.77
     - 8.89
     - 8.91
     - 8.89 (1.41%)
     - 8.91 (1.41%)

The drops are estimates, because they rest on the fixed SRAM figures. Full load is judged at
1.25 times its power against 3% per rail (18.9 mV). Idle and partial load are judged at
their own power against the same limit. The sign-off bars of each level (0.4% in a
partition and 2.0% at the top, at the workload's own power) hold only for full load and are
not judged here.

Full load is the worst case on both rails, at 1.77% (VDD) and 1.97% (VSS) of the supply,
against 1.81% and 1.98% in release 1.1. The sign-off runs' own drops give 1.78% and 1.97%
(``make ir-total``). Both runs count the log banks at 1.4 mW each and every partition copy at
about 21.2 mW. They differ in the top's own cells: 6.56 mW here and 4.54 mW in the top's
sign-off run, because the timer here sees the partitions' netlists behind their pins and
counts the switching of the boundary nets into the top. The top's worst drop lies at the
supply pins of the partition copies, 6.9 mV on VDD at ``u_part1`` and 8.8 mV on VSS at
``u_part0``, as in release 1.1. The west channel, which holds the edge inputs' registers and
buffers, has one more M7 strap of each net in release 1.2: with one strap of each net there,
rails ran up to 7 um beyond a strap of their net, and the workloads' analysis found up to
17.7 mV in the channel's corner rows (run top-09-full-load). In partial load the one active
copy draws about as much as in full load, so the partition's drop is the same, and the top's
worst drop moves to that copy's supply pins. In idle the top's worst VDD drop is 5.0 mV in the
band between the two log banks and its worst VSS drop 3.0 mV in the west channel, beside
the edge input registers, the level trackers and their buffers, which run at full rate in
every workload.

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

.. list-table:: Sign-off's full-load power (mW, estimates), run release-05
   :header-rows: 1

   * - Level
     - Total
     - SRAMs and blocks
     - Made of
   * - ``mte_part``
     - 21.14
     - 14.03
     - 2 x 1.0 and 8 x 1.5 from ``macro_mw``, and 0.03 of switching on the banks' outputs
   * - ``mte_top``
     - 91.92
     - 87.38
     - 4 x 21.14 (each partition copy at the partition run's own power) and 2 x 1.4 from
       ``macro_mw``

The top's sign-off run reads the log banks through a copy of their Liberty without its power
groups, so each counts at its fixed 1.4 mW alone. Each partition copy counts at the
partition run's power of ``u_part0`` in full load, whatever the top's workload.

This is also why the per-workload drop is not taken from the sign-off command with another
workload. Its top run would still count every partition copy at its full-load power, and its
partition run measures ``u_part0``, which is one of the stopped copies in partial load with
seed 1 (the bench enables ``u_part3``).
