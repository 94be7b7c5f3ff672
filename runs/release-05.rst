Release 1.2 from a clean checkout, with the top of run top-09-full-load
=======================================================================

Commit a4f8a5f was cloned into a fresh folder beside the project's documents, with ``build``
a link to an empty folder, and built with a minimal environment (``env -i`` with ``PATH``,
an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``)::

  make signoff        # exit 0 after 3,272 s (54 min 32 s)
  make release        # exit 0 after 2,744 s (45 min 44 s)
  make drc-cover DRC_LEVEL=mte_part COVER_MINUTES=45 COVER_EXTRA=build/signoff/mte_part/drc
  make drc-cover DRC_LEVEL=mte_top COVER_MINUTES=70 COVER_EXTRA=build/signoff/mte_top/drc

Sign-off command 1.6d. ``make release`` and the DRC draws ran side by side after
``make signoff``; CI ran on another clone during part of ``make signoff``.

Sign-off
--------

::

  check_part_gds: PASS build/mte_part/final/mte_part.gds is release 1.0's (b5d5febe0201f20e1ab4377017a3f6d1d62dbe7fa2182b658062f5dd39c62d05)
  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SCAN SHIFT PASS  (partition, 8 chains of 354; top, 8 of 437, 429 and 85 on pclk)
  check_vt_mix: pass SLVT share 7.2%, at most 25%   (partition)
  check_vt_mix: pass SLVT share 1.1%, at most 25%   (top)
  XCHECK PASS
  check_floorplan: mte_top placed PASSED
  check_feed_points: PASS
  flat_timing: PASS SS func, SS shift, FF func, FF shift
  power_ratio: idle 9.2% of full load, limit 15%: pass
  power_ratio: partial 33.4% of full load in partial_u_part1_seed13, limit 40%: pass
  power_summary: workload VDD sum 8.943 mV, x1.25 11.179 mV (1.774%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 9.952 mV, x1.25 12.440 mV (1.975%), limit 18.900 mV: PASS
  ir_total: VDD sum 8.960 mV (1.422%), x1.25 11.200 mV (1.778%), limit 18.900 mV: PASS
  ir_total: VSS sum 9.925 mV (1.575%), x1.25 12.406 mV (1.969%), limit 18.900 mV: PASS
  spef_total: PASS (both levels, +0.00%)
  handoff: views of mte_part mte_top in build/handoff, read back at slow typical fast
  release_goals: die idle power 3.216 mW, goal at most 5 mW: pass
  release_goals: standard-cell idle ratio 9.200 %, goal at most 12.5 %: pass
  release_goals: standard-cell partial-load ratio, worst run 33.400 %, goal at most 36.8 %: pass
  release_goals: die full-load power 93.837 mW, goal at most 94.44 mW: pass
  release_goals: PASS

The lock was compared at both levels (``lock 3 of 3``), with ``tb/`` equal to the locked
testbench and ``tb/pending`` empty. The top's recorded figures (``runs/signoff.csv``, written
in run top-09-full-load) were compared and matched. The top's layout is byte for byte that
of run top-09-full-load's layout g2: the GDS of both builds compare equal.

Before and after
----------------

Release 1.1's figures are from run release-02 (its clock skew and placed-cell count from
run release-03, which rebuilt release-02's layouts with the same figures), release-04's from
that run.

================================================  ===================  ===================  ===================
figure                                            release 1.1          release-04           release-05
================================================  ===================  ===================  ===================
top setup slack at SS                             +48.2 ps             +62.6 ps             +56.0 ps
top hold slack at FF                              +11.9 ps             +11.7 ps             +12.4 ps
partition setup and hold                          +27.4 ps, +10.0 ps   +27.4 ps, +10.0 ps   +27.4 ps, +10.0 ps
flat timing, setup SS and hold FF                 +29.7 ps, +10.0 ps   +29.7 ps, +10.0 ps   +29.7 ps, +10.0 ps
flat clock arrival spread at SS (100 ps)          70.4 ps              90.5 ps              69.9 ps
top clock skew (sign-off)                         66.3 ps              84.0 ps              63.5 ps
port registers' clock skew, top (44.4 ps)         19.1 ps              41.8 ps              35.2 ps
clock slew at TT, top (60 ps)                     50.1 ps              45.3 ps              41.1 ps
top static drop at full load (2.0%)               1.399%               1.397%               1.395%
partition static drop (0.4%)                      0.318%               0.318%               0.318%
drop of both levels at 1.25 x full load           1.779%, 1.975%       1.778%, 1.973%       1.778%, 1.969%
same, from the workloads' own power               1.81%, 1.98%         2.01%, 2.47%         1.77%, 1.97%
full load, partition copy cells + SRAMs           7.243 + 14.0 mW      7.243 + 14.0 mW      7.243 + 14.0 mW
full load, top cells + log SRAMs                  7.165 + 2.8 mW       7.383 + 2.8 mW       6.563 + 2.8 mW
full load, die                                    94.44 mW             94.66 mW             93.84 mW
idle, top cells + log SRAMs                       4.245 + 2.8 mW       3.273 + 0.0 mW       2.617 + 0.0 mW
idle, die                                         7.65 mW              3.87 mW              3.22 mW
partial load (worst run), top cells               5.420 mW             4.738 mW             4.025 mW
partial load (worst run), die                     29.91 mW             29.22 mW             28.51 mW
cells against full load, idle, partial            13.6%, 36.8%         10.8%, 34.6%         9.2%, 33.4%
top sign-off power at SS (estimate)               93.11 mW             92.65 mW             91.92 mW
top synthesized cells, registers                  11,900, 4,017        11,912, 4,017        11,912, 4,017
top placed cells in sign-off's count              25,972               25,354               19,853
hold buffers, on edge inputs and in all           1,283, 2,503         1,707, 2,880         1,268, 2,553
top wire capacitance at SS                        not recorded         50.47 pF             48.94 pF
die area                                          65,206 um2           65,206 um2           65,206 um2
================================================  ===================  ===================  ===================

The power of each unit and kind in the three workloads is in run power-06-idle-breakdown.

Release bars and faults
-----------------------

``make release`` ran ``signoff run --release`` at both levels and every own check on its
planted fault, on the same build::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  check-part-gds-fault: the wrong hash was caught
  release-goals-fault: the planted fault was caught
  check-feed-points-fault: the planted fault was caught
  flat-timing-fault: flat_timing_fast_clk was caught (and the late register clock, the tight edge budget)
  power-ratio-fault: the planted fault was caught (and the partial-load fault)
  ir-total-fault: the planted fault was caught
  power-workloads-fault: the planted fault was caught
  handoff-fault: a SPEF without one net was caught (and the SDC port, the abstract pin, the SPEF total)
  scan-func-fault: the planted scan_en pulse was caught

The release bars ran the twelve locked testbench runs alone, without the extra testbench.
The top's mutant scores passed there, but mutant 93, which holds ``record_demand`` and so
the new gates open, survived, where ``make signoff`` has it caught by the gate checks::

  note: survivor 93 (control): rtl/mte_framer.sv:214: 'active_next || ((run || run_set) && edge_record_start)' stuck at 1 in 'assign record_demand[p] = partition_enabled[p] &&', in the logic of u_framer.record_demand

DRC
---

``make drc-cover`` drew further windows with their own seeds, three at a time, two threads
each, while ``make release`` ran: the partition for 40 min (12 draws, 9 to 11 min each; the
next could not end in the 45 minutes allowed) and the top for 44 min (3 draws, 43 min each;
the next could not end in the 70 minutes allowed). Every draw passed with 0 markers outside
the stock classes. Counted with the sign-off runs' own draws::

  drc_windows: 81 of 117 windows (13 x 9 on the 123.498 x 83.7 um die) in 13 runs, 36 uncovered
  drc_windows: 269 of 672 windows (28 x 24 on the 276.96 x 235.434 um die) in 4 runs, 403 uncovered

The partition's GDS is release 1.0's; run release-04's draws of it had reached 84 windows.
The windows not reached are listed in release-05-drc-windows.txt, written from the same
output. About 44 minutes of wall time went to the draws, within the two hours set for them.

What failed or went unchecked
-----------------------------

* The gate checks of run tests-01-gates ran in coverage and mutants only, not at the release
  bars and not on the netlists, so mutant 93, which holds the new gates open, survives the
  release bars.
* The DRC check runs the deck on sampled windows; the windows that no draw reached are listed
  in release-05-drc-windows.txt.
* Every power, drop and SRAM path figure rests on the kit's example SRAMs and the
  specification's fixed SRAM power, and is an estimate.
