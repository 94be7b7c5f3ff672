Release 1.1: make signoff from a clean checkout, the release bars and the DRC draws
===================================================================================

Commit 62882bb was cloned into an empty folder, its ``build`` linked to an empty folder under
``/var/cache``, and ``make signoff`` run once under ``/usr/bin/time -v``. ``make release-bars``
and ``make release-faults`` followed on the same build. The DRC draws of the top ran beside
them, from a clone of commit 071024f whose ``build/eco`` and ``build/base`` were links to this
build. CI ran on a clean clone of commit 071024f and passed 21 of 21 steps.

make signoff
------------

It ended with exit status 0 after 48 min 57 s of wall-clock time, with at most 8.7 GB
resident. The rebuilt release 1.0 layouts matched the hashes of run release-01, and the ECO'd
top's GDS is byte for byte that of the clean clone of commit 7a65a53 (run eco-01-trig-en)::

  base: mte_part/final/mte_part.gds: OK
  base: mte_top/final/mte_top.gds: OK
  eco: 88 cells added, 161 nets touched
  eco: 0 base cells moved
  SIGNOFF PASS mte_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SCAN SHIFT PASS                                                      (both levels)
  scan shift: pass chain 5, 452 flops, marker after 452 cycles, not inverting, 1510 bits
  XCHECK PASS
  check_floorplan: mte_part floorplan PASSED, mte_part placed PASSED, mte_top placed PASSED
  check_vt_mix: pass SLVT share 7.2%, at most 25%                      (mte_part)
  check_vt_mix: pass SLVT share 8.4%, at most 25%                      (mte_top)
  check_feed_points: PASS
  flat_timing: SS func setup WNS 29.7 ps, 0 violating endpoints
  flat_timing: SS func clk arrival spread 70.4 ps over 15256 register clock pins, 11328 in the partitions
  flat_timing: FF func hold WNS 10.0 ps, 0 violating endpoints
  flat_timing: PASS SS func, SS shift, FF func, FF shift
  power_ratio: idle 13.6% of full load, limit 15%: pass
  power_ratio: partial 36.8% of full load in partial_u_part1_seed13, limit 40%: pass
  power_summary: workload VDD sum 9.132 mV, x1.25 11.415 mV (1.812%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 9.970 mV, x1.25 12.462 mV (1.978%), limit 18.900 mV: PASS
  ir_total: VDD sum 8.965 mV (1.423%), x1.25 11.206 mV (1.779%), limit 18.900 mV: PASS
  ir_total: VSS sum 9.953 mV (1.580%), x1.25 12.441 mV (1.975%), limit 18.900 mV: PASS
  spef_total: PASS                                                     (both levels, +0.00%)
  handoff_check: mte_part abstract 426 of 426 terminals compared, 454 pin shapes
  handoff_check: mte_top abstract 768 of 768 terminals compared, 876 pin shapes

The partition's run comes from the base's tree with release 1.0's configuration, which has no
locked limits to compare there; the locked limits are compared in the top's run. The
figures of both runs lie within the recorded ones (``record``), and those of the top are
the ones that a ``--record`` run on the clean clone of commit 7a65a53 wrote.

Before and after
----------------

===========================================  ===================  ===================
figure                                       release 1.0          release 1.1
===========================================  ===================  ===================
top setup slack at SS                        +59.4 ps             +48.2 ps
top hold slack at FF                         +11.8 ps             +11.9 ps
flat timing, setup SS and hold FF            +29.7 ps, +10.0 ps   +29.7 ps, +10.0 ps
flat clock arrival spread at SS              70.4 ps              70.4 ps
top port registers' clock skew               19.1 ps              19.1 ps
top port budgets, worst setup in func        edge +80.6, trig     edge +79.3, trig
                                             +127.5, readout      +86.3, readout
                                             +83.3 ps             +68.6 ps
top clock skew, clock slew at TT             66.3 ps, 50.1 ps     66.3 ps, 50.1 ps
top static drop at full load                 1.399%               1.399%
drop of both levels at 1.25 x full load      1.779%, 1.975%       1.779%, 1.975%
top power at SS (estimate)                   93.11 mW             93.11 mW
die power by workload, full, idle, partial   94.43, 7.64, 29.83   94.44, 7.65, 29.91
idle and partial-load ratios                 13.6%, 36.6%         13.6%, 36.8%
top synthesized cells, registers             11,807, 4,000        11,900, 4,017
cells in all levels                          58,551               58,644
cells added, moved, nets rerouted                                 88, 0, 517
top chains                                   8 x 435, 428, 85     7 x 435, 452, 428, 85
===========================================  ===================  ===================

Release 1.0's partial load was ``u_part3`` with seed 1, and release 1.1's is the worst of each
partition alone with seeds 3 and 13 (``u_part1``, seed 13), so the two figures measure
different runs. The die power of partial load follows the same run.

Release bars and planted faults
-------------------------------

``make release-bars`` ran ``signoff run --release`` on the partition in the base's tree and on
the ECO'd top::

  SIGNOFF PASS mte_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make release-faults`` then planted each own check's fault on the same build, and each was
caught::

  base-fault: the wrong hash was caught
  base-fault: the missing commit was caught
  check-feed-points-fault: the planted fault was caught
  flat-timing-fault: flat_timing_fast_clk, flat_timing_late_register_clock and
    flat_timing_tight_edge_budget were caught
  power-ratio-fault: the planted fault and the planted partial-load fault were caught
  ir-total-fault: the planted fault was caught
  power-workloads-fault: the planted fault was caught
  handoff-fault: a SPEF without one net, an SDC port renamed, an abstract pin renamed and
    a SPEF net without its total were caught
  scan-func-fault: the planted scan_en pulse was caught

CI plants the faults of the floorplan, Vt, scan shift and reset checks.

DRC draws
---------

The DRC check runs the kit's deck on windows of about 10 um that it draws at random, weighted
by the signal wires that each window holds: 36 of the partition's 117 and 135 of the top's
672 in each draw. ``make drc-cover`` ran further seeds, three draws at a time with two
threads each, each into its own folder, and ``scripts/drc_windows.py`` placed every window
on the die's grid (13 x 9 and 28 x 24). Every draw passed with 0 markers outside the stock
classes.

The partition's GDS is byte for byte that of release 1.0, so its draws of run release-01
(default, seeds 11 to 14) count. Seeds 15 to 20 ran in two rounds of three from 11:45,
about 6.6 minutes a draw, and raised the union
from 69 to 79 of 117 windows. The top's first nine draws ran on a trial layout of the ECO
whose scan links were later reordered (run eco-01-trig-en), so they were run again on the
release layout: seeds 15 to 23 from 13:40 to 15:08, 1 h 28 min of wall-clock time and about
9 thread-hours, after the 1 h 47 min of the trial. With the default draw of ``make
signoff`` they reach 422 of the top's 672 windows.

==========  ====================  ====================
level       windows checked       windows not reached
==========  ====================  ====================
mte_part    79 of 117             38
mte_top     422 of 672            250
==========  ====================  ====================

No level reached every window in the time allowed, because the draw favours windows with
many wires: a window with almost no signal wire has about a hundredth of the weight of the
densest one. A simulation of the weighted draw from the DEFs' wire counts gave a two-in-three
chance of full coverage only after about 200 partition draws or 100 top draws. The partition's 38 lie over empty fill and tap rows, over the SRAM black boxes
and along the register files' row. Of the top's 250, 154 lie wholly over a partition, whose
own shapes are checked at its level, 40 straddle a partition's edge and 56 lie in the top's
own area.
``runs/release-02-drc-windows.txt`` lists every window that no draw reached.
