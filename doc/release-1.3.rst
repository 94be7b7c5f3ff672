==========================
Sanfordite-MTE release 1.3
==========================

Release 1.3 is commit 3ce0900, the 1.25 GHz grade of the block: ``clk`` runs at 0.800 ns at
SS, 0.63 V and 100 C, with 5% OCV and the same uncertainty as before (27 ps setup, 8 ps hold).
The outline, the partition places, the pin sides, the grid and the west channel's straps are
release 1.2's, and so are the ports, the registers and every cycle count, so software and
the trigger block see release 1.2 (``ID[7:4]`` still reads 2). Release 1.2 (commit a4f8a5f)
stays the 1.125 GHz grade and builds from its own commit.

What changed
============

The RTL and the locked testbench are release 1.2's. Both levels are built again through the
project's flow at 0.800 ns, the partition included, and the specification (Release 1.3
change) gives the reasons:

* The top's port budgets stay in absolute time (edge stream and record start 355 ps in,
  ``trig_*`` 400 ps out, readout 445 ps, APB 4.5 ns on ``pclk``). The partition's edge and
  band input budgets fall to 460 and 470 ps from what the trial's routed top delivered (run
  trial-03-period), and the layout's scan budgets follow them.
* The top's tree balances the partitions on their slow timing model at both corners, which
  took the flat clock spread at 0.800 ns from 121 ps to 69 ps. The drivers of the clock
  nets that the edge input and late-leaf steps load take the strongest buffer, and a last
  step trims each edge input group to within 25 ps of the mean on the placement (run
  clock-01-port-skew).
* Both levels carry spare gate groups (NAND2, NOR2, inverter, buffer, AO21, AOI22, XOR2 and a
  flop, tied low and locked), 192 cells in a partition and 252 in the top, placed on a grid
  and by the control units (specification, Spare cells; integration notes, Spare cells).
* The route stages of both levels repair with the router's model of switching neighbours,
  on the global and on the detailed routes. Without it the layouts missed setup by up to
  56.9 ps and hold by up to 3.8 ps with coupling counted (run xtalk-01-coupled).
  ``make coupled-timing`` times both final layouts that way and is part of ``make signoff``.
* The project's workload power and drop scale the SRAM figures, read as figures at
  1.125 GHz, by 1.25/1.125 with the clock, as an estimate.
* Five timing cases (a bank revisited at the shortest interval with forwarding, saturation
  while forwarded, a root gate's enable rising in a record's first cycle, ``rdo_ready``
  toggling every cycle, and ``trig_fail`` while ``TRIG_EN`` changes) run in a timing
  testbench beside the gate checks, each seen to fail on its planted fault (design review
  rows V1 to V5, run tests-02-timing-cases). No RTL change was needed, so no stage moved
  and the RTL stays frozen.

Commands
========

===================================  =========================================================
command                              what it does
===================================  =========================================================
``make signoff``                     both levels from this checkout, sign-off of both levels,
                                     every own check (the coupled timing and the spare cells
                                     among them), power, drop, hand-off and the release's
                                     power goals
``make release``                     ``signoff run --release`` at both levels and every own
                                     check on its planted fault, after ``make signoff``
``make drc-cover DRC_LEVEL=...``     further DRC draws until every window is reached or the
                                     time is up, and the windows they covered
``make coupled-timing``              timing with switching neighbours on sign-off's
                                     extraction, after ``make signoff``
``make check-spares``                every spare in its group's box with its inputs tied
``make path-groups``                 the worst flat path into each unit at SS
``make timing-cases``                the five timing cases on the RTL
``bash .ci/run``                     CI, as for release 1.2, with the spare and timing-case
                                     checks and their planted faults
===================================  =========================================================

Sign-off
========

From a clean checkout of commit 3ce0900, ``make signoff`` took 111 min 30 s, beside CI and
DRC draws, and ended with exit 0 (run release-07). Both levels ended with SIGNOFF PASS, with
the locked testbench and limits compared, ``tb/pending`` empty and the recorded figures
matched. Every check of the project's own passed, among them the coupled timing of both
levels, the spare cells, flat timing, the workloads' drop at 1.25 times full load and the
release's power goals. ``make release`` then ran ``signoff run --release`` at both levels
and every own check's planted fault on the same build, and passed. CI passed on commit a0c8fdb, whose code and flow equal
3ce0900's. The figures below are from run release-07.

The before-and-after table against release 1.2 is in run release-07.

================================================  ===================  ===================
figure                                            release 1.2          release 1.3
================================================  ===================  ===================
``clk`` period                                    0.8889 ns            0.800 ns
partition setup and hold                          +27.4 ps, +10.0 ps   +73.6 ps, +8.2 ps
top setup and hold                                +56.0 ps, +12.4 ps   +42.8 ps, +11.4 ps
flat timing, setup SS and hold FF                 +29.7 ps, +10.0 ps   +49.8 ps, +8.2 ps
coupled timing, partition, setup and hold         not measured         +38.9 ps, +2.1 ps
coupled timing, top flat, setup and hold          not measured         +21.0 ps, +5.9 ps
flat clock arrival spread at SS (100 ps)          69.9 ps              77.6 ps
port registers' clock skew, top                   35.2 ps of 44.4      21.8 ps of 40
clock slew at TT, top (60 ps)                     41.1 ps              44.7 ps
die power at full load, idle, partial             93.84, 3.22, 28.51   105.20, 4.586, 32.61
cells against full load, idle, worst partial      9.2%, 33.4%          11.5%, 35.0%
drop of both levels at 1.25 x full load           1.778%, 1.969%       1.885%, 2.271%
same, from the workloads' own power               1.77%, 1.97%         1.987%, 2.487%
spare cells, partition and top                    none                 192, 252
cells, partition and top own                      11,689, 11,900       11,992, 11,895
================================================  ===================  ===================

Die power at full load rises by 12.1% against the clock's 11.1% (run power-07-clock-rise).
The SRAMs' 58.8 mW become 65.33 mW, exactly the clock's ratio, since their figures are
scaled with it. The cells' 35.04 mW become 39.87 mW, of which the clock accounts for
3.89 mW. The rest is 0.53 mW more leakage in the partitions, whose SLVT share rose from 7.2%
to 14.4% to meet the shorter cycle, and 0.53 mW more hold buffers in the top, less 0.35 mW
of fewer buffers and drivers at the edge pins. Idle power rises from 3.22 to 4.59 mW, mostly
with the stopped partitions' leakage (0.56 mW) and the edge inputs' hold buffers (0.38 mW),
2,223 of them against 1,268, because the edge input registers now sit nearer the mean clock
arrival.

Estimated and open
==================

* Every SRAM figure is an estimate: the macros are the kit's examples with typical-only
  timing, and their power is the specification's figures at 1.125 GHz scaled with the
  clock.
* The coupled timing is the router's model, not sign-off's, and only ``func`` was timed
  that way.
* The DRC check runs the deck on sampled windows. With the draws of ``make drc-cover`` the
  release's layouts had 73 of the partition's 117 windows and 281 of the top's 672 run
  through the deck without a marker outside the stock classes, and the others were not
  (run release-07).
