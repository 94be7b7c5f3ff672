Release 1.4 from a clean checkout
=================================

Commit ed9292d was cloned into a fresh folder, with ``build`` a
link to an empty folder, and built with a minimal environment (``env -i`` with ``PATH``, an
empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``)::

  make signoff        # exit 0 after 6,225 s (103 min 45 s)
  make -j2 release    # exit 0 after 3,205 s (53 min 25 s)
  make drc-cover DRC_LEVEL=mte_top COVER_JOBS=3 COVER_MINUTES=120   # in the project's tree (DRC below)

Sign-off command 1.6d. ``make signoff`` first rebuilt release 1.3 from commit 3ce0900 with
that commit's own make and found both GDS files equal to run release-07's, then made the
change of run eco-03-fail-seen on its top. The changed top's GDS (sha256 87f85c52...) equals
the one on which the DRC draws ran in the project's own tree. CI (``.ci/run`` on a clean
clone of commit ade35dc, whose code differs from ed9292d only in the order of the two
levels' sign-off runs and the SRAM views that ``make signoff`` writes) passed 28 of 28 steps
in 48 min, beside the draws and the sign-off runs. CI on a clean clone of commit 27fa89d,
which adds the power page, the DRC windows and these records to ed9292d, passed 28 of 28
steps in 15 min 20 s on an otherwise idle machine.

Sign-off
--------

Both levels ended with SIGNOFF PASS, the partition first and the top after it, with the
limits compared, ``tb/pending`` empty and the record check passed, so the figures of
``runs/signoff.csv`` came out again within 2%::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 31 passed; not applicable: antenna, rebuilt, faults

The top's checks include ``frozen`` (18 of 18 items), ``equiv`` against a synthesis of the
changed RTL and ``rtl`` against the changed RTL, and ``levels``, which read the partition's
run of the same tree. Every own check passed. Lines from their logs::

  base: the layout of 3ce0900300eff721cafaafabf5ecb35df145aba9 equals run release-07
  eco: extracted, slow setup worst 45.0 ps, total 0.0 ps; hold worst 29.2 ps, total 0.0 ps
  eco: extracted, fast setup worst 165.4 ps, total 0.0 ps; hold worst 11.3 ps, total 0.0 ps
  eco: new register u_regs.fail_seen$_SDFFE_PP0P_, slow max slack 273.0 ps
  eco: new register u_regs.fail_seen$_SDFFE_PP0P_, fast min slack 34.9 ps
  eco: new wire 177.4 um on the new nets
  eco_layers: layers drawn on: V1 M1 V2 M2 M3
  scan shift: pass chain 4, 438 flops, marker after 438 cycles, not inverting, 1510 bits
  flat_timing: SS func setup WNS 49.8 ps, 0 violating endpoints
  flat_timing: SS func clk arrival spread 77.6 ps over 15257 register clock pins, 11328 in the partitions
  flat_timing: SS func 84 spare flops with their clock tied low, left out
  coupled_timing: PASS mte_part setup SS worst 38.9 ps (uncoupled 62.0 ps)
  coupled_timing: PASS mte_part hold FF worst 2.1 ps (uncoupled 8.2 ps)
  coupled_timing: PASS mte_top setup SS worst 2.8 ps (uncoupled 49.8 ps)
  coupled_timing: PASS mte_top hold FF worst 5.9 ps (uncoupled 8.2 ps)
  power_ratio: idle 11.5% of full load, limit 15%: pass
  power_ratio: partial 35.0% of full load in partial_u_part1_seed13, limit 40%: pass
  ir_total: VDD sum 9.502 mV (1.508%), x1.25 11.878 mV (1.885%), limit 18.900 mV: PASS
  ir_total: VSS sum 11.445 mV (1.817%), x1.25 14.306 mV (2.271%), limit 18.900 mV: PASS
  power_summary: workload VDD sum 10.013 mV, x1.25 12.516 mV (1.987%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 12.537 mV, x1.25 15.671 mV (2.487%), limit 18.900 mV: PASS
  check_spares: mte_top: 252 spare cells in 21 groups, 1.22% of 20627 cells
  check_spares: mte_top: 27 used by a change, 225 free
  release_goals: die idle power 4.589 mW, goal at most 5 mW: pass
  release_goals: die full-load power 105.209 mW (39.877 mW of cells, 65.333 mW of SRAMs), against 93.84 mW in the earlier release

Flat timing counts 84 spare flops with their clock tied low, one fewer than release 1.3's 85,
since the change's flop now takes ``clk``, and 15,257 register clock pins, one more. The
``eco`` lines are the router's own timing on its extraction; sign-off's figures are in the
table below. The top's mutant scores by the main testbench alone, which is what binds at a
release, are 96.7% of all and 85.0% of the control mutants, as in release 1.3 (run release-07), and
100% and 100% with the gate checks and timing cases; the partition's are as in release 1.3.

Before and after
----------------

Release 1.3's figures are from run release-07. Power figures are estimates, with the SRAM
figures scaled by 1.25/1.125 with the clock.

================================================  ===================  ===================
figure                                            release 1.3          release 1.4
================================================  ===================  ===================
``ID[7:4]``, ``STATUS[7]``                        2, 0                 3, fail seen
partition setup SS, hold FF                       +73.6 ps, +8.2 ps    +73.6 ps, +8.2 ps
top setup SS, hold FF                             +42.8 ps, +11.4 ps   +41.7 ps, +11.4 ps
flat timing, setup SS and hold FF                 +49.8 ps, +8.2 ps    +49.8 ps, +8.2 ps
flat timing, shift, setup SS and hold FF          +4,723.1, +8.2 ps    +4,722.0, +8.2 ps
coupled slack, partition, setup and hold          +38.9 ps, +2.1 ps    +38.9 ps, +2.1 ps
coupled slack, top flat, setup and hold           +21.0 ps, +5.9 ps    +2.8 ps, +5.9 ps
edge input budget (355 ps), setup and hold        +58.6 ps, +30.1 ps   +58.6 ps, +30.2 ps
``trig_*`` budget (400 ps), setup and hold        +171.0 ps, +39.3 ps  +129.0 ps, +49.5 ps
readout budget (445 ps), setup and hold           +112.0 ps, +45.8 ps  +112.0 ps, +42.3 ps
``rdo_ready``, setup and hold                     +49.8 ps, +28.5 ps   +49.8 ps, +28.6 ps
APB (4.5 ns), setup and hold                      +4,723.1, +23.6 ps   +4,722.0, +23.6 ps
scan in and out (4 ns), hold                      +68.0, +99.2 ps      +68.0, +93.5 ps
flat clock arrival spread at SS (100 ps)          77.6 ps              77.6 ps
partition clock skew (80 ps)                      16.3 ps              16.3 ps
port registers' clock skew, top and partition     21.8, 10.1 ps        21.8, 10.1 ps
clock slew at TT, partition and top (60 ps)       29.1 ps, 44.7 ps     29.1 ps, 44.7 ps
die power, full load                              105.20 mW            105.21 mW
die power, idle                                   4.586 mW             4.589 mW
die power, worst partial load                     32.61 mW             32.61 mW
cells against full load, idle and partial         11.5%, 35.0%         11.5%, 35.0%
partition static drop (0.4%)                      0.361%               0.361%
top static drop at full load (2.0%)               1.456%               1.456%
drop of both levels at 1.25 x full load           1.885%, 2.271%       1.885%, 2.271%
same, from the workloads' own power               1.987%, 2.487%       1.987%, 2.487%
sign-off power at SS, partition and top           22.05, 96.39 mW      22.05, 96.39 mW
cells, partition and top own (sign-off's count)   11,992, 11,895       11,992, 11,885
synthesized cells, top                            11,913               11,897
registers, partition and top                      2,832, 4,017         2,832, 4,018
scan chains, top on ``clk``                       8 x 437, 429         7 x 437, 438, 429
free spare cells, partition and top               192, 252             192, 225
nets rerouted (sign-off's count)                  none                 57
new and tapped nets, nets routed afresh           none                 27 and 21, 9
neighbours rerouted                               none                 0
layers drawn on                                   all                  M1, V1, M2, V2, M3
coverage, top lines and branches                  99.6%, 95.9%         99.6%, 95.9%
mutants caught, top all and control               100%, 100%           100%, 100%
same, by the main testbench alone                 96.7%, 85.0%         96.7%, 85.0%
================================================  ===================  ===================

Sign-off counts the spare flop that takes the name ``u_regs.fail_seen$_SDFFE_PP0P_`` as one
cell removed and one added (``cells_removed`` and ``cells_added`` are 1). The frozen check's
``base_layers`` item, which holds every cell, place and fill cell to the base, passed, and no
cell's master, place or orientation changed (``flow/top/eco_connect.tcl`` checks them all).

The ``trig_*`` setup slack fell from +171.0 to +129.0 ps, and the coupled top slack from +21.0
to +2.8 ps on ``trig_fail[5]``'s output (+8.2 ps on ``trig_fail[10]``'s): the trigger
registers' QN now also drives the OR's inputs, and for the four registers by the middle
channel a wire of about 50 um. The readout hold slack moved by 3.5 ps and the scan outputs'
by 5.7 ps, on nets beside the change's new wires.

The power and drop figures move by no more than 0.01 mW and 0.01 mV: the new register and its
gates add 0.008 mW to the top's cells in full load (7.707 against 7.699 mW) and 0.003 mW in
idle and partial load, and the die's full load is 105.209 mW against 105.20 mW. The drops
round to release 1.3's. The partition's power, drop and maps are release 1.3's, since its
layout is, and the top's maps in doc/images were drawn again by this run.

Release bars and faults
-----------------------

``make -j2 release`` ran ``signoff run --release`` at both levels, the partition and then the
top, and every own check on its planted fault, on the same build, and ended with exit 0::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 31 passed; not applicable: antenna, rebuilt, faults
  release-goals-fault: the planted fault was caught
  check-feed-points-fault: the planted fault was caught
  flat-timing-fault: flat_timing_fast_clk was caught (and the late register clock, the tight edge budget)
  coupled-timing-fault: the planted fault was caught: coupled -18.0 ps against 38.9 ps without it (uncoupled 54.5 against 62.0 ps)
  power-ratio-fault: the planted fault was caught (and the partial-load fault)
  ir-total-fault: the planted fault was caught
  power-workloads-fault: the planted fault was caught
  scan-func-fault: the planted scan_en pulse was caught
  check-spares-fault: spares_removed was caught (and spares_moved, spares_floating_input, spares_used_untouched, spares_used_unlisted)
  handoff-fault: a SPEF without one net was caught (and the SDC port, the abstract pin, the SPEF total)
  base-fault: the wrong hash was caught (and the missing commit)

The release bars ran the main testbench alone, without the extra testbenches. The mutant
scores passed at both levels. Four top mutants survived there, each caught in ``make
signoff`` by the gate checks or the timing cases: mutant 28 (all), which holds channel 10's
enable on in the framer's partition enable, and mutants 93, 94 and 104 (control), the first
two as in release 1.3::

  note: survivor 28 (all): rtl/mte_framer.sv:70: u_regs.channel_enable[10] stuck at 1 in 'channel_enable[4*p +: 4] != '0', in the logic of u_framer.partition_enabled [...]
  note: survivor 104 (control): rtl/mte_framer.sv:70: u_framer.partition_enabled[2] stuck at 1

The partition's three control survivors (95, 99 and 104) are those of run
mutants-01-survivors. A second ``signoff run --release`` of the top, on the clean build of
commit ade35dc with the same GDS, also ended with SIGNOFF PASS (31 passed).

DRC
---

The top's sign-off DRC ran the deck on 135 of its 672 windows. ``make drc-cover`` drew more
seeds on the changed top, whose GDS equals this run's, in the project's own tree, in two
rounds. Seeds 15 to 20 ran three at a time with two threads each, for 2 h 13 min (19:00 to
21:13, about 66 min a draw), beside the two clean builds, which held the other cores; no seed
after 20 could end within the two hours. Seeds 21 to 27 ran seven at a time with two threads
each on the otherwise idle machine after the release run (23:04 to 00:03), beyond the two
hours, to reach the change's last windows. A third round (seeds 28 to 34) was stopped by a
machine restart before any draw ended and is not counted. Every draw that ended passed
with 0 markers outside the stock classes. Counted with the two clean builds' sign-off
draws::

  drc_windows: 478 of 672 windows (28 x 24 on the 276.96 x 235.434 um die) in 15 runs, 194 uncovered
  eco_windows: the change's wires cross 20 of 672 windows
  eco_windows: 19 of them drawn, 1 not drawn

Release 1.3's draws reached 281 windows. The one window that the change crosses without a
draw, (14, 20), holds only a straight M3 run of ``eco_fail_far_buf`` at x = 142.8 um, part
of the run from y = 144.7 to 214.4 um whose other windows were drawn. The second round drew
(14, 18), which the first had left. release-08-drc-windows.txt lists the draws, the 20
windows with their nets and the 194 windows of the die that no draw reached;
``scripts/drc_windows.py`` and ``scripts/eco_windows.py`` wrote it. The router's own check of
the joined layout, which covers the whole die, found no violation (run eco-03-fail-seen).

What failed or went unchecked
-----------------------------

* The first clean run of commit ade35dc signed the two levels off side by side. The top's
  ``levels`` check found no run of the partition's own that had judged its GDS, and the top's
  power read 8.2 mW without the partitions, because the partition's run had not ended; and the
  power ratio could not read the SRAM views that release 1.3's flow had written in this tree.
  Commits 2aceb63 and ed9292d sign the levels off one after the other and write those views,
  and this run is of ed9292d. That first run's other own checks passed, and its top's
  ``signoff run --release`` is the second one above.
* The coupled timing is the router's model, in func alone.
* DRC is on sampled windows (above): one of the 20 windows that the change crosses and 194
  of the top's 672 were not drawn.
* The four top mutants that survive the main testbench alone are caught only by the extra
  testbenches, which the release bars do not run (as in release 1.3).
