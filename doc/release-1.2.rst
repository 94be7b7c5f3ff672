==========================
Sanfordite-MTE release 1.2
==========================

Release 1.2 is commit a4f8a5f. It cuts the block's idle power, which sets the idle heat of
the scope's fanless housing: die power in idle falls from 7.65 mW to 3.22 mW and
standard-cell power in idle from 13.6% to 9.2% of full load, and die power at full load
from 94.44 mW to 93.84 mW. Nothing changes at the ports or in any register, so software and
the trigger block see release 1.1 (``ID[7:4]`` still reads 2). The top is built again from
its RTL through the project's flow, with release 1.1's outline, partition places and pin
sides, and release 1.1's grid with one more M7 strap of each net in the west channel. The
partition is release 1.0's, byte for byte.

What changed
============

Release 1.1's ``TRIG_EN`` change is folded into ``rtl/`` and ``tb/``, so the testbench,
coverage and mutants run on the sources that the top is built from, and ``tb/`` equals the
locked testbench. Run power-04-idle-breakdown split release 1.1's idle power by unit and
kind: the edge input path took 2.50 mW of the top's 4.245 mW, and the two log banks, clocked
in every cycle, counted 2.8 mW. The specification (Idle power) derives the changes from it:

* Each event log bank has its own clock gate in its wrapper, enabled exactly in the cycles
  that write or read it, with ``scan_en`` as test enable. Both banks stop in idle and in
  records without failures.
* The position bits of the stage 1 input registers (384 of 512) sit behind one gate per
  partition, open while that partition has an enabled channel and a record is starting or
  running. The valid and level bits stay on ``clk`` for the level trackers.
* The top's clock tree stage clocks the edge input registers, position gates, level
  trackers and distribution gates ahead of the mean, within 30 ps of it on the placement,
  so that input hold needs fewer delay buffers (run top-08-idle-gates).
* The partition's timing models, at SS, TT and FF, are timed on sign-off's extraction
  (OpenRCX with the platform's pattern rules), and the top was built and signed off with
  them. Against release 1.1's models, output delays are up to 7.5 ps shorter at SS and hold
  requirements move by -2.2 to +1.3 ps at FF (integration notes).
* The top's route stage turns off the router's crosstalk cures, which neither the
  specification nor sign-off asks for; they had inserted 6,206 slew and load buffers in the
  first build of release 1.2 (run release-04), and their removal took die power at full load
  under release 1.1's. The route stage also sizes up a leaf clock buffer whose edge on the
  global routes is over 48 ps at SS.
* The grid has one more M7 strap of each net in the west channel, VSS 1 um and VDD 6 um from
  the die's edge. The channel's rails end at the partitions' halo, and with one strap of each
  net there they ran up to 7 um beyond it; the workloads' drop analysis found up to 17.7 mV
  in the channel's corner rows (run top-09-full-load).

The change had its own design review against the requirements, the specification and the
change (rows G1 to G6 of the design review). Tests from the specification, written apart
from the RTL, watch every log SRAM clock edge and every new gate in idle, and run the event
log cases that the gates touch (run tests-01-gates). The RTL change is recorded in run
rtl-01-idle-gates, and the RTL is frozen again.

Commands
========

===================================  =========================================================
command                              what it does
===================================  =========================================================
``make signoff``                     both levels from this checkout, the partition's GDS
                                     against release 1.0's hash, sign-off of both levels,
                                     every own check, power, drop, hand-off and the release's
                                     power goals
``make release``                     ``signoff run --release`` at both levels and every own
                                     check on its planted fault, after ``make signoff``
``make drc-cover DRC_LEVEL=...``     further DRC draws until every window is reached or the
                                     time is up, and the windows they covered
``make power-placed ...``            the placed top's full-load and idle power
``make handoff``                     the hand-off views in ``build/handoff``, read back
``make eco ECO_LIST=...``            a functional ECO on this checkout's routed top
``bash .ci/run``                     CI: bench, coverage and mutants at both levels, the
                                     partition through placement with its equivalence proof,
                                     both levels placed, early sign-off, and the floorplan,
                                     Vt, scan and reset checks with their faults
===================================  =========================================================

Release 1.0 builds from commit 588c7d7 and release 1.1 from commit 62882bb: check out the
commit and run ``make signoff`` there.

Sign-off
========

From a clean checkout of commit a4f8a5f, ``make signoff`` took 54 min 32 s and ended with
exit 0 (run release-05). Both levels ended with SIGNOFF PASS, with the locked testbench and
limits compared at both levels and ``tb/pending`` empty. Every check of the project's own
passed, among them the partition's GDS against run release-01's hash, the workloads' drop
at 1.25 times full load, and all four of the release's power goals. ``make release`` then ran
``signoff run --release`` at both levels and every own check's planted fault on the same
build (run release-05). The later commits change records, documents and the DRC draw
target alone. A clean checkout of commit 90f4374, built again on a newly started machine,
gave the same sign-off figures (run release-06-drc-cover).

================================================  ===================  ===================
figure                                            release 1.1          release 1.2
================================================  ===================  ===================
top verdict, passed checks                        SIGNOFF PASS, 31     SIGNOFF PASS, 30
top setup slack at SS                             +48.2 ps             +56.0 ps
top hold slack at FF                              +11.9 ps             +12.4 ps
partition setup and hold                          +27.4 ps, +10.0 ps   +27.4 ps, +10.0 ps
flat timing, setup SS and hold FF                 +29.7 ps, +10.0 ps   +29.7 ps, +10.0 ps
flat clock arrival spread at SS (100 ps)          70.4 ps              69.9 ps
port registers' clock skew, top (44.4 ps)         19.1 ps              35.2 ps
clock slew at TT, top (60 ps)                     50.1 ps              41.1 ps
edge input port budget, setup and hold            +79.3 ps, +19.2 ps   +104.4 ps, +24.9 ps
top static drop at full load (2.0%)               1.399%               1.395%
drop of both levels at 1.25 x full load           1.779%, 1.975%       1.778%, 1.969%
same, from the workloads' own power               1.81%, 1.98%         1.77%, 1.97%
die power in idle (goal 5.0 mW)                   7.65 mW              3.22 mW
cells against full load, idle (goal 12.5%)        13.6%                9.2%
cells against full load, worst partial load       36.8%                33.4%
die power at full load (goal 94.44 mW)            94.44 mW             93.84 mW
top cells at full load, idle, partial             7.165, 4.245, 5.420  6.563, 2.617, 4.025
top power at SS, sign-off (estimate)              93.11 mW             91.92 mW
top synthesized cells, registers, clock gates     11,900, 4,017, 26    11,912, 4,017, 32
hold buffers, on edge inputs and in all           1,283, 2,503         1,268, 2,553
top coverage, lines and branches                  99.6%, 95.9%         99.6%, 95.9%
top mutants caught, all and control               96.7%, 90%           96.7%, 90%
die area (goal 65,210 um2)                        65,206 um2           65,206 um2
================================================  ===================  ===================

Release 1.1's figures are from run release-02. Run release-04, the first top of release 1.2,
had met every goal but full load (94.66 mW), and its figures stand beside these in run
release-05. Runs power-06-idle-breakdown and top-09-full-load give the power by unit and
kind and the layout trials.

Estimates and open items
========================

* The position gates' own clock subtrees draw 0.363 mW while they are open, which is why
  die power at full load is not lower still (run power-06-idle-breakdown).
* Input hold on the edge bits is still met with delay buffers: 1,268 of them (0.386 mW in
  every workload), against release 1.1's 1,283. Clock latency on the input registers took
  the first build's 2,335 down to 1,707, and the layout without the router's crosstalk cures
  to 1,268. The position registers sit behind a gate and a subtree, and clocking them
  earlier widens the port registers' skew, whose bar is 44.4 ps.
* The top's setup slack, +56.0 ps on the readout's ready input, is above release 1.1's
  +48.2 ps but below the first build's +62.6 ps: the grid change gave a new placement.
* The gate checks run in the extra testbench, in coverage and mutants but not at a release,
  because the design check allows no ``bind`` in the locked testbench. They are not run on
  the netlists.
* The SRAMs are the kit's example macros, with typical-only timing views and no layout.
  Every power and drop figure, and every path through an SRAM, is an estimate until the
  chip's memories replace them.
* The DRC check runs the deck on sampled windows. Further draws of the release's layouts
  reached 86 of the partition's 117 windows and 590 of the top's 672, every draw without a
  marker outside the stock classes, and 31 and 82 windows have not been run through the deck
  (run release-06-drc-cover, which lists them).
* Three mutants of the top and three of the partition survive, each with its written reason
  (run mutants-01-survivors). The new record-demand mutant, which holds the new gates open,
  is caught by the gate checks in ``make signoff`` and survives the release bars, which run
  the locked testbench alone.
