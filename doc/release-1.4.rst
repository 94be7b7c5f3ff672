==========================
Sanfordite-MTE release 1.4
==========================

Release 1.4 is commit ed9292d, a 1.25 GHz grade (``clk`` at 0.800 ns). It adds ``STATUS[7]``,
fail seen, which tells software whether any channel has failed since acquisition was armed
without reading the event log, and raises ``ID[7:4]`` to 3 (0x4D544534 at CPC = 4). The change
is made in metal and via masks alone on the routed top of release 1.3 (commit 3ce0900), with
that release's spare cells, so every cell, the fill, the ports, the pins, the outline and the
wires and vias of V3 and every layer above it are release 1.3's. The partition is release
1.3's, unchanged. Release 1.3 stays the 1.25 GHz grade with ``ID[7:4]`` = 2 without the bit,
and release 1.2 (commit a4f8a5f) the 1.125 GHz grade with ``ID[7:4]`` = 2 without the bit;
each builds from its own commit.

What changed
============

* The interface (Fail seen, Registers) gives the bit: it is set at the first ``clk`` edge at
  which any ``trig_fail`` bit is high, cleared by the write that sets ``CTRL.run`` from 0 to 1
  and by a ``clk`` reset, and kept when ``run`` is cleared. A flag cannot meet the
  run-setting write, and a ``STATUS`` read returns the bit as it stood before the edge at
  which the read's acknowledge rises.
* The RTL holds the bit in one register with a synchronous clear from the ``clk`` domain's
  synchronized reset, because the spare flop that builds it has no reset pin (run
  rtl-02-fail-seen). The testbench keeps every earlier test and adds the cases of design
  review rows F1 to F7, each seen to fail on a planted fault. The testbench is no longer
  locked; the lock holds the limits alone.
* ``make base`` rebuilds release 1.3 from commit 3ce0900 with that commit's own make and
  compares both GDS files with run release-07's hashes. ``make eco`` then finds the change's
  terms and spares by query in the base's routed top, connects 27 spare cells in 6 groups,
  routes the changed nets on M1 to M3 with every other wire held, and joins the routes to the
  base's DEF (specification, Release 1.4 change; run eco-03-fail-seen). The new flop is on
  scan chain 4, which grows to 438 flops, and takes its clock from a leaf of the free-running
  ``clk`` tree.
* The top's sign-off configuration freezes the base: its cells and fill (``base_layers``),
  ports, pins, outline, and the layers V3 to Pad. Equivalence is proved against a synthesis of
  the changed RTL, and the RTL check against the changed RTL.
* ``make check-spares`` reads the change's list of used spares (eco/fail_seen.spares), and
  the integration notes list the spares left free. The hand-off carries each level's scan
  chains in shift order.

Commands
========

===================================  =========================================================
command                              what it does
===================================  =========================================================
``make signoff``                     release 1.3 rebuilt from its commit, the change on its
                                     top, sign-off of the partition and then the top, every own
                                     check, power, drop, hand-off and the power goals
``make release``                     ``signoff run --release`` at both levels and every own
                                     check on its planted fault, after ``make signoff``
``make base``                        release 1.3's layout from commit 3ce0900, hash-checked
``make eco``                         the change on the base's top, into ``build/eco``
``make eco-pictures``                the change's picture, the used spares and new wires
``make drc-cover DRC_LEVEL=...``     further DRC draws and the windows they covered
``bash .ci/run``                     CI, now with the base, the change, its spare, scan,
                                     frozen and equivalence checks
===================================  =========================================================

.. figure:: images/mte_top_change.png
   :width: 70%

   The changed top: the 27 used spare cells in blue and the change's new wires in red, over
   release 1.3's layout.

Sign-off
========

From a clean checkout of commit ed9292d, ``make signoff`` took 103 min 45 s, beside DRC draws
and another release run, and ended with exit 0 (run release-08). It rebuilt release 1.3 from
commit 3ce0900 and found both GDS files equal to run release-07's, so the partition's GDS is
release 1.3's byte for byte; it made the change and signed off the partition and then the top.
Both ended with SIGNOFF PASS, the top with ``frozen``, ``equiv`` and ``rtl`` among its 31
passing checks, with the limits compared, ``tb/pending`` empty and the recorded figures
matched. Every check of the project's own passed, among them flat timing in func and shift,
the coupled timing of both levels, the scan shift on the new chain order, the spare cells with
the 27 used ones listed, the hand-off views read back and the release's power goals. ``make
release`` then ran ``signoff run --release`` at both levels and every own check on its planted
fault, on the same build, and ended with exit 0 after 53 min 25 s. CI passed on commit
ade35dc, which differs from ed9292d only in the order of the two levels' sign-off runs and in
the SRAM views that ``make signoff`` writes, and run release-08 records the CI runs of the
later commits. The figures below are from run release-08, whose before-and-after table against
release 1.3 gives every figure.

============================================  ====================  ======================
figure                                        release 1.3           release 1.4
============================================  ====================  ======================
``ID[7:4]``, ``STATUS[7]``                    2, 0                  3, fail seen
partition setup and hold                      +73.6 ps, +8.2 ps     +73.6 ps, +8.2 ps
top setup and hold                            +42.8 ps, +11.4 ps    +41.7 ps, +11.4 ps
flat timing, setup SS and hold FF             +49.8 ps, +8.2 ps     +49.8 ps, +8.2 ps
coupled timing, top flat, setup and hold      +21.0 ps, +5.9 ps     +2.8 ps, +5.9 ps
``trig_*`` budget (400 ps), setup and hold    +171.0 ps, +39.3 ps   +129.0 ps, +49.5 ps
flat clock arrival spread at SS (100 ps)      77.6 ps               77.6 ps
port registers' clock skew, top               21.8 ps of 40         21.8 ps of 40
die power at full load, idle, partial (mW)    105.20, 4.586, 32.61  105.21, 4.589, 32.61
cells against full load, idle, worst partial  11.5%, 35.0%          11.5%, 35.0%
drop of both levels at 1.25 x full load       1.885%, 2.271%        1.885%, 2.271%
spare cells free, partition and top           192, 252              192, 225
nets rerouted, layers drawn on                none                  57; M1, V1, M2, V2, M3
============================================  ====================  ======================

Estimated and open
==================

* Power, drop and every path through an SRAM rest on the kit's example SRAMs, with
  typical-only views, no layout and the specification's fixed power figures scaled with the
  clock, as in release 1.3, so they are estimates.
* Timing with switching neighbours is the project's own check on the router's model, in func
  alone (run xtalk-01-coupled); sign-off times the wires without it. The change leaves the
  top's coupled setup slack at +2.8 ps, on ``trig_fail[5]``'s output, against +21.0 ps in
  release 1.3: the goal (>= 0) is met with little margin.
* DRC runs the deck on sampled windows. The draws of run release-08 reached 19 of the 20
  windows that the change's wires cross and 478 of the top's 672; window (14, 20), which
  holds only a straight M3 run of the new net ``eco_fail_far_buf``, was not drawn
  (runs/release-08-drc-windows.txt). The router's check of the joined layout found no
  violation on the whole die.
* The gate checks and the timing cases run in extra testbenches, so they count in coverage
  and mutants but not at a release, as in release 1.3.
* Kept as they were, since the partition and the top's base layers are frozen: the
  partition's coupled hold slack of +2.1 ps, the top's 4,461 hold buffers (2,223 on edge
  inputs) and the partition's SLVT share of 14.4%.
* The fail-seen register's reset is synchronous, from the ``clk`` domain's synchronized
  reset, because the spare flop has no reset pin: it holds 0 from the edge from which every
  register holds its reset value (interface, Fail seen and Resets), not from the moment that
  ``rst_n`` falls.
