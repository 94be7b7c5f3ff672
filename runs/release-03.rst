Release 1.1 again, from a fresh checkout with sign-off command 1.6d
===================================================================

Release 1.1 (commit 62882bb, run release-02) was built again on 2026-12-26 from a fresh
checkout of commit 50e3930, whose commits after 62882bb change only the DRC coverage and
release targets, records and documents. ``build`` was a link to an empty folder under
``/var/cache``, and the machine's sign-off command was version 1.6d. ``make signoff`` ran
once under ``/usr/bin/time -v``, then ``make release`` (the release bars and the planted
faults) on the same build. CI ran beside them on a clean clone of 50e3930 and passed 21 of
21 steps.

make signoff
------------

It ended with exit status 0 after 1 h 08 min 36 s of wall-clock time, with at most 8.6 GB
resident. CI and the port trace of run eco-02-port-margins shared the machine with it for
part of that time, so the time is not comparable with the 48 min 57 s of run release-02.
The rebuilt release 1.0 GDS files again matched ``eco/base.sha256``, and the ECO'd top's GDS
has SHA-256 ``2e3ac83aca03b7b221636dd2bd297ced4732b0e92f83018a708a9914f223d1cf``::

  base: the layout of 588c7d7a942daa5268cb367b944980dc5f9506bd equals run release-01
  eco: 88 cells added, 161 nets touched
  SIGNOFF PASS mte_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
  SCAN SHIFT PASS                                                      (both levels)
  flat_timing: SS func setup WNS 29.7 ps, 0 violating endpoints
  flat_timing: SS func clk arrival spread 70.4 ps over 15256 register clock pins, 11328 in the partitions
  flat_timing: FF func hold WNS 10.0 ps, 0 violating endpoints
  flat_timing: PASS SS func, SS shift, FF func, FF shift
  power_ratio: idle 13.6% of full load, limit 15%: pass
  power_ratio: partial 36.8% of full load in partial_u_part1_seed13, limit 40%: pass
  ir_total: VDD sum 8.965 mV (1.423%), x1.25 11.206 mV (1.779%), limit 18.900 mV: PASS
  ir_total: VSS sum 9.953 mV (1.580%), x1.25 12.441 mV (1.975%), limit 18.900 mV: PASS
  spef_total: PASS                                                     (both levels, +0.00%)
  handoff_check: mte_top abstract 768 of 768 terminals compared, 876 pin shapes

The figures that ``runs/signoff.csv`` records, 17 of the partition and 19 of the top, came
out the same to their recorded digits, and so did every line of the own checks that run
release-02 lists: top setup +48.2 ps, hold +11.9 ps, port register skew 19.1 ps, clock slew
50.1 ps, drop 1.399%, power 93.11 mW, 88 cells added, 0 moved, 517 nets rerouted. The other
figures of the two reports were not compared.

make release
------------

It ended with exit status 0 after 41 min 45 s::

  SIGNOFF PASS mte_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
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

The DRC draws of run release-02 were not repeated: both GDS files are the ones they read.
