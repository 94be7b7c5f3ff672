Release 1.3 from a clean checkout
=================================

Commit 3ce0900 was cloned into a fresh folder beside the project's documents, with ``build``
a link to an empty folder, and built with a minimal environment (``env -i`` with ``PATH``,
an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``)::

  make signoff        # exit 0 after 6,690 s (111 min 30 s)
  make release        # exit 0 after 4,104 s (68 min 24 s)
  make drc-cover DRC_LEVEL=mte_part COVER_JOBS=2 COVER_MINUTES=55 COVER_SEEDS="15 ... 30" COVER_EXTRA=build/signoff/mte_part/drc
  make drc-cover DRC_LEVEL=mte_top COVER_JOBS=3 COVER_MINUTES=55 COVER_SEEDS="15 16 17" COVER_EXTRA=build/signoff/mte_top/drc

Sign-off command 1.6d. CI (``.ci/run`` on a clean clone of commit a0c8fdb, whose code and
flow equal 3ce0900's) ran beside the last 40 minutes of ``make signoff``, and the DRC draws
and ``make release`` beside each other after it, so the times are longer than release-05's
54 min 32 s. CI passed with 23 steps and no failure.

Sign-off
--------

Both levels ended with SIGNOFF PASS, the record check included, so the figures of
``runs/signoff.csv`` (written by ``signoff run --record`` on the build of the same tree) came
out again within 2%::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed. Lines from their logs::

  flat_timing: SS func setup WNS 49.8 ps, 0 violating endpoints
  flat_timing: SS func clk arrival spread 77.6 ps over 15256 register clock pins, 11328 in the partitions
  flat_timing: SS func 85 spare flops with their clock tied low, left out
  coupled_timing: PASS mte_part setup SS worst 38.9 ps (uncoupled 62.0 ps)
  coupled_timing: PASS mte_part hold FF worst 2.1 ps (uncoupled 8.2 ps)
  coupled_timing: PASS mte_top setup SS worst 21.0 ps (uncoupled 49.8 ps)
  coupled_timing: PASS mte_top hold FF worst 5.9 ps (uncoupled 8.2 ps)
  ir_total: VDD sum 9.502 mV (1.508%), x1.25 11.878 mV (1.885%), limit 18.900 mV: PASS
  ir_total: VSS sum 11.445 mV (1.817%), x1.25 14.306 mV (2.271%), limit 18.900 mV: PASS
  check_spares: mte_part: 192 spare cells in 16 groups, 1.17% of 16386 cells
  check_spares: mte_top: 252 spare cells in 21 groups, 1.22% of 20627 cells
  release_goals: die full-load power 105.202 mW (39.869 mW of cells, 65.333 mW of SRAMs), against 93.84 mW in the earlier release
  release_goals: PASS

Before and after
----------------

Release 1.2's figures are from run release-05. Power figures are estimates, and release
1.3's scale the SRAM figures by 1.25/1.125 with the clock.

================================================  ===================  ===================
figure                                            release 1.2          release 1.3
================================================  ===================  ===================
``clk`` period, func and shift at SS and FF       0.8889 ns            0.800 ns
partition setup SS, hold FF                       +27.4 ps, +10.0 ps   +73.6 ps, +8.2 ps
top setup SS, hold FF                             +56.0 ps, +12.4 ps   +42.8 ps, +11.4 ps
flat timing, setup SS and hold FF                 +29.7 ps, +10.0 ps   +49.8 ps, +8.2 ps
edge input budget (355 ps), setup and hold        +104.4 ps, +24.9 ps  +58.6 ps, +30.1 ps
``trig_*`` budget (400 ps), setup and hold        +81.8 ps, +70.9 ps   +171.0 ps, +39.3 ps
readout budget (445 ps), setup and hold           +72.6 ps, +86.9 ps   +112.0 ps, +45.8 ps
``rdo_ready``, setup and hold                     +53.3 ps, +54.1 ps   +49.8 ps, +28.5 ps
APB (4.5 ns), setup and hold                      +4,731.9, +14.7 ps   +4,723.1, +23.6 ps
flat clock arrival spread at SS (100 ps)          69.9 ps              77.6 ps
partition clock skew (80 ps)                      23.6 ps              16.3 ps
port registers' clock skew, top                   35.2 ps of 44.4      21.8 ps of 40
port registers' clock skew, partition             13.9 ps              10.1 ps
clock slew at TT, partition and top (60 ps)       24.5 ps, 41.1 ps     29.1 ps, 44.7 ps
die power, full load                              93.84 mW             105.20 mW
die power, idle                                   3.22 mW              4.586 mW
die power, worst partial load                     28.51 mW             32.61 mW
cells against full load, idle and partial         9.2%, 33.4%          11.5%, 35.0%
partition static drop (0.4%)                      0.318%               0.361%
top static drop at full load (2.0%)               1.395%               1.456%
drop of both levels at 1.25 x full load           1.778%, 1.969%       1.885%, 2.271%
same, from the workloads' own power               1.77%, 1.97%         1.987%, 2.487%
sign-off power at SS, partition and top           21.14, 91.92 mW      22.05, 96.39 mW
cells, partition and top own (sign-off's count)   11,689, 11,900       11,992, 11,895
registers, partition and top                      2,832, 4,017         2,832, 4,017
spare cells, partition and top                    none                 192, 252
coupled slack, partition, setup and hold          not measured         +38.9 ps, +2.1 ps
coupled slack, top flat, setup and hold           not measured         +21.0 ps, +5.9 ps
hold buffers in the top, on edge inputs and all   1,268, 2,553         2,223, 4,461
SLVT share, partition and top                     7.2%, 1.1%           14.4%, 6.6%
coverage, top lines and branches                  99.6%, 95.9%         99.6%, 95.9%
mutants caught, top all and control               96.7%, 90%           100%, 100%
die area (goals 10,340 and 65,210 um2)            10,337, 65,206 um2   10,337, 65,206 um2
================================================  ===================  ===================

The rise of die power and of the idle ratio is taken apart in run power-07-clock-rise. The
partitions' SLVT share doubled to close the shorter cycle, and their leakage with it, and the
top's edge inputs took 955 more hold buffers because the trimmed edge input groups sit nearer
the mean clock arrival.

Release bars and faults
-----------------------

``make release`` ran ``signoff run --release`` at both levels and every own check on its
planted fault, on the same build, and ended with exit 0::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  release-goals-fault: the planted fault was caught
  check-feed-points-fault: the planted fault was caught
  flat-timing-fault: flat_timing_fast_clk was caught (and the late register clock, the tight edge budget)
  coupled-timing-fault: the planted fault was caught: coupled -18.0 ps against 38.9 ps without it (uncoupled 54.5 against 62.0 ps)
  power-ratio-fault: the planted fault was caught (and the partial-load fault)
  ir-total-fault: the planted fault was caught
  power-workloads-fault: the planted fault was caught
  handoff-fault: a SPEF without one net was caught (and the SDC port, the abstract pin, the SPEF total)
  scan-func-fault: the planted scan_en pulse was caught
  check-spares-fault: spares_removed was caught (and spares_moved, spares_floating_input)

The release bars ran the twelve locked testbench runs alone, without the extra testbenches.
The mutant scores passed there at both levels, and four top mutants that ``make signoff``
has caught by the gate checks and the timing cases survived, among them mutant 93, which
holds the log and position gates open, and mutant 94, which drops reset from partition 1's
root gate enable::

  note: survivor 93 (control): rtl/mte_framer.sv:214: 'active_next || ((run || run_set) && edge_record_start)' stuck at 1 in 'assign record_demand[p] = partition_enabled[p] &&', in the logic of u_framer.record_demand
  note: survivor 94 (control): rtl/mte_part_ctl.sv:49: u_part0.u_checker.rst stuck at 0 in 'ctl_gate_en | rst', in the logic of u_part1.u_ctl.gate_enable

The partition's three control survivors (95, 99 and 104) are those of run
mutants-01-survivors.

DRC
---

``make drc-cover`` drew further windows with their own seeds, two partition draws and three
top draws at a time with two threads each, beside ``make release``: the partition for 48 min
(6 draws of 15 to 17 min; the next could not end in the 55 minutes allowed) and the top for
70 min (3 draws of about 69 min, all started at once). Every draw passed with 0 markers
outside the stock classes. Counted with the sign-off runs' own draws::

  drc_windows: 73 of 117 windows (13 x 9 on the 123.498 x 83.7 um die) in 7 runs, 44 uncovered
  drc_windows: 281 of 672 windows (28 x 24 on the 276.96 x 235.434 um die) in 4 runs, 391 uncovered

Both levels are new layouts, so release-05's and release-06's draws do not count. The windows
not reached are listed in release-07-drc-windows.txt, written from the same output. About
70 minutes of wall time went to the draws, within the two hours set for them.

What failed or went unchecked
-----------------------------

* The gate checks and the timing cases run in extra testbenches, in coverage and mutants
  only, not at the release bars and not on the netlists.
* The coupled timing is the router's model on sign-off's extraction, in ``func`` only.
* The DRC check runs the deck on sampled windows; the windows that no draw reached are listed
  in release-07-drc-windows.txt.
* Every power, drop and SRAM path figure rests on the kit's example SRAMs and the
  specification's fixed SRAM power, scaled with the clock, and is an estimate.
