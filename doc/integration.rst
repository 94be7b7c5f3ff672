================================
Sanfordite-MTE integration notes
================================

``mte_top`` is a hard block of 276.960 x 235.434 um in the ASAP7 kit. It holds four copies of
the hardened partition ``mte_part`` (123.498 x 83.700 um) in two rows around a spine band,
and runs at 1.25 GHz on ``clk`` with an APB slave on ``pclk``. This page tells you what the
block needs from the chip around it and how to build the views that you take over. The
functional behaviour of every port is in the interface description (Sanfordite-MTE
interface), and the figures here come from the runs named in the README's table.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Outline (um)
     - Pins
   * - ``mte_top``
     - 276.960 x 235.434
     - west: ``edge_data``, ``edge_record_start``; north: ``trig_fail``, APB; east: readout
       stream; south: ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``. Signal pins
       on M4 (west and east) and M5 (north and south). Supply pins on M9.
   * - ``mte_part``
     - 123.498 x 83.700
     - west: edge stream and level inputs on M4; south: clock, reset, framer control,
       configuration, readout, fail flags and scan on M5. Supply pins on M6.

.. figure:: images/mte_part_routed.png
   :width: 70%

   The routed partition: the accumulator banks in facing pairs along the north edge, the two
   mask banks west of the centre, the edge pins on the west side and the band pins on the
   south side.

The top routes signals on M2 to M7 and keeps M8 and M9 for supply. The partition routes on M2
to M6 and leaves M7 and above to the top. The abstracts block every routing layer that the
level uses apart from its pins.

Power hookup
============

The top's supply enters from bumps on a 50 um array centred on the die, 6 columns by 5 rows
from (13.480, 17.717) um, VDD where column + row is even and VSS elsewhere. Each bump lands on
the M9 straps of its own net under its 16 um pad. M9 (vertical) and M8 (horizontal) form a
mesh of strap pairs, one strap of each net, 1.5 um wide every 5 um. M7 straps join the mesh to
the rails and to the partitions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Grid
   * - ``mte_top``
     - M1 and M2 rails; M7 straps 0.544 um wide, each net every 10 um in the band and
       channels and every 5 um over the partitions, and in the west channel one more strap of
       each net, VSS 1 um and VDD 6 um from the die's edge (release 1.2); M8 and M9 mesh;
       bumps on M9
   * - ``mte_part``
     - M1 rails, M5 and M6 straps; 15 M6 supply pins of each net, 0.288 um wide, 5.4 um apart

Each level assumes these things of the level above:

* ``mte_part`` assumes that M7 straps of each net cross it every 5 um and are joined to every
  M6 supply pin that they cross. Its own drop is analysed with ideal sources at those
  crossings, which the sign-off configuration lists.
* ``mte_top`` assumes an ideal supply at each bump's feed points. Drop in the package and the
  bumps is outside its analysis.

The 3% static drop per rail at 1.25 times full-load power is split as 2.5% for the top and
0.5% for a partition. The sign-off command measures each level at its workload's own power,
so its bars are 2.0% and 0.4%.

The listed crossings are those of ``u_part1`` and ``u_part3``. Over ``u_part0`` and
``u_part2`` the straps stand 1.512 um further west, and the configuration takes the pattern
that gave the larger partition drop (run top-07-margin). ``make check-feed-points``, which
runs inside ``make signoff``, reads the routed top's DEF and the partition's abstract and
maps every overlap of an M7 strap with an M6 supply pin of the same net into the partition's
coordinates. Over ``u_part1`` and ``u_part3`` every listed point must have such a landing
within 5 nm and every landing must have its point. Over every copy each supply pin must be
crossed and each landing must have a via. The check also fails on any input that it cannot
read. To check another build, you set ``FEED_TOP_DEF``, ``FEED_PART_LEF`` and ``FEED_CONFIG``
on the command line. ``make check-feed-points-fault`` moves one VDD strap over ``u_part1``
by 0.5 um and passes only if the check fails on that copy's VDD points.

Power and drop
==============

The power of each workload, split into standard cells and SRAMs, and the drop of each level,
workload and rail, with their maps, are in the power page (Power and drop by
workload). At full load the sign-off runs give 93.11 mW for the whole die and 21.14 mW for
a partition, 14.03 mW of it in its SRAMs, and a worst drop of 1.399% (VSS) at the top and
0.318% (VDD) in a partition at that power. Added at 1.25 times full load, the two levels drop
1.779% on VDD and 1.975% on VSS against 3%. Every power and drop figure rests on the SRAMs'
fixed power figures and their typical-only views, so all of them are estimates.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Requirement
     - Notes
   * - ``clk``
     - 800 ps, 1.25 GHz (release 1.2 is the 888.9 ps, 1.125 GHz grade)
     - driven by a ``BUFx4_ASAP7_75t_R`` or stronger; 27 ps setup and 8 ps hold uncertainty
       are assumed outside the block
   * - ``pclk``
     - 10 ns, 100 MHz
     - asynchronous to ``clk``; every crossing is synchronized inside
   * - ``rst_n``
     - low for at least 64 ``clk`` cycles
     - asserted asynchronously, released through a two-flop synchronizer
   * - ``presetn``
     - low for at least 4 ``pclk`` cycles
     - asserted asynchronously, released through a two-flop synchronizer

The wire from each reset pin to its synchronizer is bounded to one ``clk`` period. ``clk`` is
inserted from the south pin, and the top's registers and the partitions' clock pins are
balanced together. The mean clock arrival at the top's port registers is 308 ps at SS,
233 ps at TT and 190 ps at FF, and the port budgets count from it (run release-07).

Modes and scan
==============

The block has two signed-off modes. In ``func``, ``scan_en`` is held low. In ``shift``,
``scan_en`` is high, ``rst_n`` and ``presetn`` are held high, every clock runs at 10 ns, and
every clock gate's test enable is forced on by ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Chains
     - Ports
     - Length
   * - top, on ``clk``
     - bits 0 to 8
     - 437 flops each on bits 0 to 3 and 5 to 7, 438 on bit 4 and 429 on bit 8
   * - top, on ``pclk``
     - bit 9
     - 85 flops
   * - partition p, chain k
     - bit 10 + 8p + k
     - 354 flops each

Every chain uses SDFH scan flops, whose output is QN only, so each flop inverts and a chain
of an odd length inverts its data. Chain 4 also holds the fail-seen register of release 1.4,
``u_regs.fail_seen$_SDFFE_PP0P_``, a spare DFFHQN behind a multiplexer of spare NAND gates,
ahead of ``u_regs.state[2]``. It inverts as a scan flop does, so chain 4 does not invert. The
hand-off holds each level's chains in shift order (``LEVEL_scan_chains.txt``). The two
asynchronously asserted flops of each reset synchronizer and the SRAMs are not on chains. In
``func`` the scan ports carry no data and are timed for hold alone, and you must not read
``scan_out`` there.

Port budgets
============

A budget is the share of the cycle that the chip takes outside the block, counted from the
mean clock arrival at the block's port registers. Inputs are assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and outputs to drive 10 fF. The slack of each group is the worst on the
top of release 1.2 in run release-05. The edge inputs' setup slack is 104.4 ps and their
hold slack 24.9 ps, against 79.3 ps and 19.2 ps in release 1.1. The first top of release 1.2
(run release-04) gave 35.5 ps and 46.7 ps, with its port registers within 41.8 ps of their
mean clock arrival; in release-05 they come within 35.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 11 11 11 11

   * - Ports
     - Budget
     - Clock
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ``edge_data``, ``edge_record_start``
     - 355 ps in
     - ``clk``
     - +104.4
     - +24.9
     - +9,215.5
     - +24.9
   * - ``trig_fail``
     - 400 ps out
     - ``clk``
     - +81.8
     - +70.9
     - +9,192.9
     - +70.9
   * - ``rdo_ready``
     - 445 ps in
     - ``clk``
     - +53.3
     - +54.1
     - +9,164.4
     - +54.1
   * - ``rdo_data``, ``rdo_valid``, ``rdo_last``
     - 445 ps out
     - ``clk``
     - +72.6
     - +86.9
     - +9,183.7
     - +86.9
   * - APB inputs and outputs
     - 4.5 ns in and out
     - ``pclk``
     - +4,731.9
     - +14.7
     - +4,731.9
     - +14.7
   * - ``scan_in``
     - 4 ns in (``shift``)
     - ``clk``, bit 9 ``pclk``
     - not timed
     - +30.7
     - +5,400.1
     - +30.7
   * - ``scan_out``
     - 4 ns out (``shift``)
     - ``clk``, bit 9 ``pclk``
     - not timed
     - +101.8
     - +5,397.3
     - +101.8

Slacks are in ps, from flat timing across both levels (setup at SS, hold at FF). Each
budget is measured from the clock pin of the register nearest the mean arrival, so a slack
also holds the clock reconvergence pessimism that the path shares with that register's clock
path. ``make port-paths`` names that register and the worst readout and trigger paths with
the credit that each takes. On release 1.1's ECO'd top the credit was 11.3 ps on those paths
and up to 44.9 ps on release 1.0's (run eco-02-port-margins); it was not measured again for
release 1.2. In ``func`` the scan ports keep a nominal 10% of the cycle for hold
alone. The reset inputs have no budget, only the bound to their synchronizers.

SRAM views
==========

The block holds 42 SRAMs: in each partition two mask banks (``fakeram7_128x64``) and eight
accumulator banks (``fakeregfile_128x64``), and at the top two log banks
(``fakeram_256x64``). They are the kit's example macros, with a typical view only and no
layout. Their timing is derated by 10% each way instead of 5%, their power is fixed at 1.0,
1.5 and 1.4 mW per active bank, and the GDS holds them as empty cells. You must replace them
with the chip's memories and their views, and every timing, power and drop figure that
touches them is an estimate until then.

Building the views
==================

Every view is taken from the databases that signed off, and none is rebuilt from the RTL.
Run ``make signoff`` first, then build them all with::

    make handoff

The target runs the router and the timer one session at a time with two threads each, and
took 2 min 19 s from an empty ``build/handoff`` on the layouts of run release-01. Each stage
keeps a stamp with the hash of its inputs, so a second call does nothing until a signed-off
database, a script, a constraint file, a library or sign-off's parasitics change. The
signed-off databases are only hashed, never named as prerequisites, so the hand-off never
starts a layout stage.

The views of a level land in ``build/handoff/LEVEL``, where ``LEVEL`` is ``mte_part`` or
``mte_top``. The corners ``slow``, ``typical`` and ``fast`` stand for the kit's SS, TT and FF
libraries.

=============================  ===================================================================
File                           Contents
=============================  ===================================================================
``LEVEL.gds``                  Layout as sign-off read it. The top's holds the partition's layout,
                               and the SRAMs are empty cells because the kit has no layout for them.
``LEVEL.lef``                  Abstract, with every layer in use blocked apart from the pins.
``LEVEL_CORNER.lib``           Timing model of the routed level at one corner.
``LEVEL.v``                    Final netlist, without fill cells.
``LEVEL_CORNER.spef``          Parasitics of the final database, extracted as sign-off extracts them.
``LEVEL_func.sdc``,            Constraints of each signed-off mode.
``LEVEL_shift.sdc``
``LEVEL.odb``                  Final routed database.
=============================  ===================================================================

The partition's abstract and timing models are copies of the views that the top signed off
with, and the copy stops with a ``FAIL`` line if they differ. The top's abstract and models
are written the same way. Each model comes from a session that has read only its own
corner's libraries, and its constraints leave out the driving cell, which would otherwise be
counted into every arc. The models are timed with the constraints of the layout, which name
no mode, and the exceptions that the model writer leaves out are judged in the next section.

Each level's parasitics are extracted the way the sign-off command extracts them. The open
timer runs OpenRCX with the kit's pattern rules, their only process model (index 0) and the
kit's via resistances, set on the cut layers in ohms: 17.2 on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8 and V9 and none on V0. The router's own extraction gave about 9%
more capacitance, and the open timer cannot read the router's database, so the router first
writes the final database as DEF into ``build/handoff/LEVEL/work``. The rules hold a single
model, so the three SPEF files of a level are identical.

``scripts/spef_total.py`` then sums the net totals and resistors of every SPEF and compares
them with ``build/signoff/LEVEL/parasitics/SS.spef`` of the same build. The target fails if
the total capacitance of any file differs by more than 0.1%, or if either file is missing or
cannot be parsed, so run ``make signoff`` first. On the layouts of run release-05 the
hand-off and sign-off files agree in their totals, as the table gives. The router's column is
of release 1.0's top, whose nets differ from release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 14 12 22 22 30

   * - Level
     - Nets
     - Capacitance, hand-off and sign-off
     - Resistance, hand-off and sign-off
     - Router's extraction, as handed off in release 1.0
   * - ``mte_part``
     - 16,771
     - 16.9309 pF (+0.00%)
     - 5,024.0 kohm (+0.00%)
     - 18.5370 pF (+9.49%), 4,932.2 kohm (-1.83%)
   * - ``mte_top``
     - 21,232
     - 48.9439 pF (+0.00%)
     - 9,219.4 kohm (+0.00%)
     - 57.8615 pF (+8.13%), 10,871.2 kohm (-1.34%)

OpenRCX writes no net for an input port that reaches no pin (``ctl_last`` of the partition,
``apb_addr[0]`` and ``apb_addr[1]`` of the top), where the router's extraction wrote one.
The read-back lists such ports with the other drivers on nets without a load.

Exceptions in the timing models
-------------------------------

Every model is timed without a mode, as the layout is, so ``scan_en`` is free and the
exceptions that apply only in ``func`` are not read at all. The model writer keeps the
exceptions that use ``-from`` alone (the reset pins' hold exception leaves ``rst_n`` and
``presetn`` without hold arcs) and leaves out every exception with ``-through`` or ``-to``.
Neither constraint file uses ``-through``. The table lists each exception with ``-to`` and
its effect when you time the block through its model. A boundary path runs from a port to a
register or from a register to a port. The crossings between ``clk`` and ``pclk`` inside the
top are signed off there and have no arc in the model.

.. list-table::
   :header-rows: 1
   :widths: 26 24 12 38

   * - Exception
     - What it covers at the boundary
     - Effect
     - Why
   * - ``mte_top``: ``set_false_path -setup -to [get_ports scan_out*]``, in ``func``
     - setup at the 42 scan outputs in ``func``
     - pessimistic
     - The model keeps the clock-to-output arcs of ``scan_out``, which ``shift`` and hold
       need. Where your ``func`` constraints give ``scan_out`` an output delay, you time a
       setup check that sign-off skips.
   * - ``mte_top``: ``set_max_delay -ignore_clock_latency -from [get_clocks pclk]
       -to [get_clocks clk]``
     - nothing, in any mode
     - none
     - No ``pclk`` input reaches a ``clk`` register, and no ``pclk`` register drives a ``clk``
       output. Models written with and without the exception are the same file.
   * - ``mte_top``: ``set_max_delay -ignore_clock_latency -from [get_clocks clk]
       -to [get_clocks pclk]``
     - without a mode, ``scan_en`` to the scan enables of the ``pclk`` chain; nothing in
       ``func`` or ``shift``, where ``scan_en`` is held
     - pessimistic
     - The model keeps the setup arcs of ``scan_en`` to ``pclk`` (up to 295 ps at SS). A timer
       without the bound checks them against the nearest ``pclk`` edge, 210 ps after a ``clk``
       edge, instead of one ``clk`` period. The flat top fails that check by 376 ps at SS
       and meets the bound by 242 ps, and a chip with the model gives the same failure.
   * - ``mte_top``: ``set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]``
     - nothing, in any mode
     - none
     - as for the bound from ``pclk`` to ``clk``
   * - ``mte_top``: ``set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]``
     - without a mode, hold of ``scan_en`` at the ``pclk`` chain
     - pessimistic
     - The model keeps a hold arc of ``scan_en`` to ``pclk`` (30 ps at SS, 12 ps at FF), a
       check that the block skips.
   * - ``mte_part``: ``set_false_path -setup -to $scan_outputs``, in ``func``
     - setup at the eight scan outputs in ``func``
     - pessimistic
     - The model keeps their clock-to-output arcs (724 ps at SS). The top's ``func`` sign-off
       timed setup from them through this model and met it.

None of them is optimistic, so the models are written as before. One use would make the
bound from ``clk`` to ``pclk`` optimistic. If you bound the crossings between the two clocks
at the chip with a delay that ignores clock latency, leave ``scan_en`` out of that bound.
The model's arcs already take off the insertion delay of ``pclk`` inside the top (88 ps at
SS), so on the model such a bound passes ``scan_en`` with 330 ps where the block has 242 ps.

The SDC files are written from the committed constraints, read with ``SIGNOFF_MODE`` set on
the routed database at all three corners. Each port budget counts from the register nearest
the mean clock arrival, which only a session with the routed tree can find, and the written
files name that register's clock pin as the reference pin. You can therefore read them in any
timer, and their times are in picoseconds like the kit's libraries.

After the views are built, each level is read back, and the target fails with lines that
begin with ``FAIL`` when a pin of the abstract is missing from the database or differs from
its terminal in direction, use, layer or shape, when a loaded net has no parasitics at any
corner, or when a name in either SDC matches nothing. The results are in
``build/handoff/LEVEL/logs/check_*.log``, and the comparison with sign-off's parasitics is
in ``spef_total.log`` beside them. The read-back in run signoff-05-clean compared 426
pins of the partition and 768 of the top. ``make handoff-fault`` reads the partition's views
back with one net taken out of the slow SPEF, a port renamed in the ``func`` SDC and a pin
renamed in the abstract, and compares a slow SPEF whose first net has lost its total
capacitance. It passes only if each check fails on its own fault.

Spare cells
===========

Each level holds groups of spare cells for fixes in metal and vias alone. Their kinds, count
and reasons are in the specification (Spare cells). A group ``spare_gNN`` contains the cells
``spare_gNN_KIND_N`` (``spare_g00_nand2_1``, ``spare_g07_dff_1``), the tie cell
``spare_gNN_tie`` and the tie's net ``spare_gNN_low``, which holds every input of the group.
The names are the same in the DEF and the netlists, so you can find every spare with
``grep spare_ LEVEL.def``. The place stage of each level lists each group's anchor and each
cell's place in ``build/LEVEL/spares.txt``, and every cell stands within 5 um of its anchor
in both directions.

To use a spare, you cut the inputs that the fix needs from ``spare_gNN_low`` and wire them
and the output in metal. The unused inputs stay on the tie. A spare flop must then take its
clock from a nearby leaf of the clock tree, and it reaches a scan chain only through a
multiplexer of spare gates.

Release 1.4 wires 27 of the top's 252 spares in 6 groups, listed in eco/fail_seen.spares,
and the table below gives the cells that stay free in each group. ``spare_g11_dff_1`` holds
the fail-seen bit and is named ``u_regs.fail_seen$_SDFFE_PP0P_`` in release 1.4's DEF and
netlists. The partition's 192 spares are all free.

The anchors below are in each level's own coordinates from its die origin. The partition's
groups stand in every copy, mirrored with the copy in ``u_part2`` and ``u_part3``. In the
partition the grid groups cover every 30 um tile outside the SRAMs, and the others stand by
the partition control unit and the mask fetch. In the top four groups stand in the west channel,
inside the edge-stream fence, and the rest in the spine band and the middle channel by the
framer, the register file, the trigger, the event log, the readout and the APB slave.

.. include:: spares.rst

``make check-spares`` reads both final DEFs and fails if a listed spare is missing, has moved
off its group's box, or has an input that no tie cell drives. A spare that a change lists as
used (``SPARES_USED_mte_top``, eco/fail_seen.spares in release 1.4) must have an input off the
tie instead. You can point it at another layout with ``SPARES_DEF_mte_part``,
``SPARES_DEF_mte_top`` and the lists ``SPARES_LIST_mte_part`` and ``SPARES_LIST_mte_top``.

Open items
==========

Nothing is open against the sign-off targets: both levels end with SIGNOFF PASS and every
check of the project's own passes on the same layouts. These items remain for the chip:

* The 42 SRAMs are the kit's example macros (see SRAM views). Every timing path through
  them, every power figure and every drop figure is an estimate until the chip's memories
  and their views replace them, and the timing must then be run again at both levels.
* The top's port registers come within 21.8 ps of their mean clock arrival against the
  40 ps limit at 0.800 ns (run release-07). The edge input registers are clocked ahead of
  the mean to save their hold buffers, and a later ECO near the west channel or the
  framer's gate-enable registers should keep an eye on it.
* Timing with switching neighbours counted passes at both levels only because the route
  stages repair with it (run xtalk-01-coupled). A metal-only change that lengthens a net
  beside a busy neighbour must be timed that way again with ``make coupled-timing``. After
  release 1.4's change the top's worst such path is ``trig_fail[5]``'s output at +2.8 ps,
  then ``trig_fail[10]``'s at +8.2 ps, because their registers' QN also feeds the fail-seen
  OR (run release-08). A further change that loads those registers must keep that margin.
* The free spare flops have their clock tied low and no scan. A fix that uses one must wire
  its clock from a nearby leaf of the tree and stitch it through spare gates, as release 1.4
  does, or leave one flop outside the chains. Twenty of the top's 21 spare flops and all of
  the partition's are free.
* Both levels' timing models are timed on sign-off's extraction, which the hand-off SPEF
  carries, and the tops of releases 1.2 and 1.3 were built and signed off with the
  partition's models timed that way. On the router's extraction, about 9% above it, the top's models had come
  out with input hold requirements up to 11.5 ps short at FF. Against the partition models
  that releases 1.0 and 1.1 signed off with (``scripts/lib_compare.py`` at 20 ps and 5 fF),
  output delays are 0.7 to 7.5 ps shorter at SS and up to 3.1 ps at FF, setup requirements
  move by -9.6 to +5.0 ps at SS, and hold requirements by -2.2 to +1.3 ps at FF.
* Six mutants of the RTL survive the testbench, each because no stimulus at the top's pins
  can make it change an output. The testbench checks, at the point where each would act,
  the condition that keeps it hidden (run mutants-01-survivors).
* In ``func`` the scan ports are excluded from setup timing. The sign-off equivalence
  proofs, made with ``scan_en`` held low, show that ``scan_in`` changes nothing there, and
  the testbench drives every scan input at random in ``func`` in all runs but the power
  workloads, on the RTL and on both routed netlists. Hold the scan inputs steady in
  ``func`` all the same: the power figures assume it.
