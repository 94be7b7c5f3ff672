Release 1.0: release bars, further DRC draws and planted faults
===============================================================

These runs used the build of run signoff-05-clean (a clean checkout of commit 25ffce7), each
with its own output folder, after ``make signoff`` had ended.

Release bars
------------

``signoff run signoff/mte_part.toml --release -j 4 --out build/release/mte_part``, then
``signoff run signoff/mte_top.toml --release -j 8 --out build/release/mte_top``. The top's
run judged its level below against the partition's sign-off run in ``build/signoff``, which
has the same figures. Both reports carry ``release: true`` and list no check as not run::

  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals the sign-off runs of signoff-05-clean.

DRC on further draws
--------------------

The DRC check runs the kit's deck on a sample of windows: 36 of the partition's 117 and 135
of the top's 672 in each draw. ``--only drc --seed N`` draws others. Seeds 11 to 14 ran at
each level (``--out build/drc/part_seedN`` and ``build/drc/top_seedN``, 3 and 4 threads).
The draws may overlap, and the number of distinct windows over all of them was not counted.

=========================  ==========  ===========================  ==============
level, draw                verdict     markers outside stock rules  stock markers
=========================  ==========  ===========================  ==============
mte_part, sign-off draw    PASS        0                            30,781
mte_part, seed 11          PASS        0                            30,000
mte_part, seed 12          PASS        0                            31,733
mte_part, seed 13          PASS        0                            29,963
mte_part, seed 14          PASS        0                            30,393
mte_top, sign-off draw     PASS        0                            214,364
mte_top, seed 11           PASS        0                            213,191
mte_top, seed 12           PASS        0                            217,737
mte_top, seed 13           PASS        0                            209,944
mte_top, seed 14           PASS        0                            220,607
=========================  ==========  ===========================  ==============

Stock markers lie in the 12 (partition) and 16 or 17 (top) rules that the command reports
stock blocks to break as well, and it does not judge them.

Planted faults of the project's own checks
------------------------------------------

On the same build: ``make ir-total-fault power-workloads-fault handoff-fault`` and
``make flat-timing-fault``, and ``make power-ratio-fault`` once its target read the ratio run
that ``make signoff`` makes (commit 3d7ff66; before that it looked for the logs of a
stand-alone ratio run and stopped without them). Each check failed on its fault::

  ir_total: FAIL VSS 32.672 mV over 18.900 mV
  power_summary: FAIL workload VSS 32.685 mV over 18.900 mV
  FAIL: mte_part slow no parasitics on the net of u_mask_fetch.cfg_rdata\[0\]$_DFFE_PP_/QN
  FAIL: mte_part slow mte_part_func.sdc: (the timer's message that port cfg_clr is not found)
  FAIL: mte_part abstract pin cfg_adr[0] is not a terminal of the database
  flat_timing: FAIL SS func setup slack -359.2 ps, 11930 endpoints
  flat_timing: FAIL SS func u_part2 clk arrival spread 168.4 ps over 80 ps
  flat_timing: FAIL SS func u_part3 edge_* input max 478.7 ps against a budget of 100 ps
  power_ratio: FAIL idle 100.0% over 15%
