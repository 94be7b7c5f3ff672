Release 1.0: make signoff from a clean checkout, the release bars and the DRC draws
===================================================================================

Commit 588c7d7 was cloned into an empty folder, its ``build`` linked to an empty folder under
``/var/cache``, and ``make signoff`` run once under ``/usr/bin/time -v``. ``make release``
then ran on the same build (``make release-bars`` and ``make -j 2 drc-draws``, side by side),
and after it each check's planted faults. CI ran on a clean clone of the same commit at the
same time and passed 19 of 19 steps.

make signoff
------------

It ended with exit status 0 after 46 min 17 s of wall-clock time, with at most 7.0 GB
resident; CI and the first DRC draws ran beside it for part of that time. Both GDS files are
byte for byte those of run signoff-05-clean (commit 25ffce7), and every figure of both
sign-off runs equals that run's, apart from the bench's own simulation time. The commits
between the two changed the bench (run scan-func-01), a planted-fault target, the release
target and documents::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SCAN SHIFT PASS                                                      (both levels)
  XCHECK PASS
  check_floorplan: mte_part floorplan PASSED, mte_part placed PASSED, mte_top placed PASSED
  check_vt_mix: pass SLVT share 7.2%, at most 25%                      (mte_part)
  check_vt_mix: pass SLVT share 8.4%, at most 25%                      (mte_top)
  flat_timing: SS func setup WNS 29.7 ps, 0 violating endpoints
  flat_timing: SS func clk arrival spread 70.4 ps over 15239 register clock pins, 11328 in the partitions
  flat_timing: FF func hold WNS 10.0 ps, 0 violating endpoints
  flat_timing: PASS SS func, SS shift, FF func, FF shift
  power_ratio: idle 13.6% of full load, limit 15%: pass
  power_ratio: partial 36.6% of full load, limit 40%: pass
  power_summary: workload VDD sum 9.132 mV, x1.25 11.415 mV (1.812%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 9.970 mV, x1.25 12.462 mV (1.978%), limit 18.900 mV: PASS
  ir_total: VDD sum 8.965 mV (1.423%), x1.25 11.206 mV (1.779%), limit 18.900 mV: PASS
  ir_total: VSS sum 9.953 mV (1.580%), x1.25 12.441 mV (1.975%), limit 18.900 mV: PASS
  handoff_check: mte_part abstract 426 of 426 terminals compared, 454 pin shapes
  handoff_check: mte_top abstract 768 of 768 terminals compared, 876 pin shapes
  handoff: views of mte_part mte_top in build/handoff, read back at slow typical fast

The maps and pictures that it wrote into doc/images equal the committed ones.

Release bars
------------

``make release-bars`` ran ``signoff run signoff/mte_part.toml --release -j 8 --out
build/release/mte_part`` and the same for ``mte_top``, whose levels check read the partition's
run of ``make signoff``. Both reports carry ``release: true`` and list no check as not run::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal those of ``make signoff``'s runs, apart from the bench's own simulation
time.

DRC on further draws
--------------------

The DRC check runs the kit's deck on a sample of windows of about 10 um: 36 of the
partition's 117 and 135 of the top's 672 in each draw. ``--only drc --seed N`` draws others.
``make drc-draws`` ran seeds 11 to 14 at each level with three threads, each into
``build/drc/LEVEL_seedN``, and ``scripts/drc_windows.py`` counted the distinct windows of the
default draw and the four seeds from the window layouts that each run leaves.

=========================  ==========  ===========================  ==============  ===========
level, draw                verdict     markers outside stock rules  stock markers   new windows
=========================  ==========  ===========================  ==============  ===========
mte_part, sign-off draw    PASS        0                            30,781          36
mte_part, seed 11          PASS        0                            30,000          17
mte_part, seed 12          PASS        0                            31,733          7
mte_part, seed 13          PASS        0                            29,963          5
mte_part, seed 14          PASS        0                            30,393          4
mte_top, sign-off draw     PASS        0                            214,364         135
mte_top, seed 11           PASS        0                            213,191         61
mte_top, seed 12           PASS        0                            217,737         48
mte_top, seed 13           PASS        0                            209,944         36
mte_top, seed 14           PASS        0                            220,607         38
=========================  ==========  ===========================  ==============  ===========

::

  drc_windows: 69 distinct windows in 5 runs      (mte_part, of 117)
  drc_windows: 318 distinct windows in 5 runs     (mte_top, of 672)

The draws and counts equal those of the same seeds on the build of signoff-05-clean.

Stock markers lie in the 12 (partition) and 16 or 17 (top) rules that the command reports
stock blocks to break as well, and it does not judge them. The five draws covered 69 of the
partition's 117 windows (59%) and 318 of the top's 672 (47%); the deck did not run on the
rest. ``drc_windows.py`` fails on a folder without window layouts::

  drc_windows: FAIL no window files in /tmp/nonexist

Planted faults of the project's own checks
------------------------------------------

On the same build, ``make ir-total-fault power-workloads-fault handoff-fault
power-ratio-fault``, then ``make scan-func-fault flat-timing-fault``. Each check failed on its
fault::

  ir_total: FAIL VSS 32.672 mV over 18.900 mV
  power_summary: FAIL workload VSS 32.685 mV over 18.900 mV
  FAIL: mte_part slow no parasitics on the net of u_mask_fetch.cfg_rdata\[0\]$_DFFE_PP_/QN
  FAIL: mte_part slow mte_part_func.sdc: (the timer's message that port cfg_clr is not found)
  FAIL: mte_part abstract pin cfg_adr[0] is not a terminal of the database
  power_ratio: FAIL idle 100.0% over 15%
  scan-func-fault: the routed netlists pass test restart with random scan inputs in func
  scan-func-fault: the planted scan_en pulse was caught
  flat_timing: FAIL SS func setup slack -359.2 ps, 11930 endpoints
  flat_timing: FAIL SS func u_part2 clk arrival spread 168.4 ps over 80 ps
  flat_timing: FAIL SS func u_part3 edge_* input max 478.7 ps against a budget of 100 ps

CI plants the faults of the floorplan, Vt, scan shift and reset checks.
