Release 1.2 built again on a new machine, and further DRC draws of its layouts
===============================================================================

Commit 90f4374, which differs from release 1.2 (commit a4f8a5f) in records, documents and the
DRC draw target alone, was cloned into a fresh folder on a newly started machine, with
``build`` a link to an empty folder, and built with a minimal environment (``env -i`` with
``PATH``, an empty ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE``)::

  make signoff        # exit 0 after 3,433 s (57 min 13 s)
  make drc-cover DRC_LEVEL=mte_part COVER_JOBS=2 COVER_MINUTES=75 COVER_EXTRA=build/signoff/mte_part/drc
  make drc-cover DRC_LEVEL=mte_top COVER_JOBS=2 COVER_MINUTES=150 COVER_SEEDS="15 ... 40" COVER_EXTRA=build/signoff/mte_top/drc
  make drc-cover DRC_LEVEL=mte_top COVER_JOBS=3 COVER_MINUTES=130 COVER_SEEDS="41 ... 80" COVER_EXTRA=build/signoff/mte_top/drc
  make drc-cover DRC_LEVEL=mte_top COVER_JOBS=2 COVER_MINUTES=88 COVER_SEEDS="81 ... 100" COVER_EXTRA=build/signoff/mte_top/drc
  make drc-cover DRC_LEVEL=mte_top COVER_JOBS=7 COVER_MINUTES=50 COVER_SEEDS="101 ... 107" COVER_EXTRA=build/signoff/mte_top/drc

Sign-off command 1.6d. The draws ran after ``make signoff``'s sign-off runs, side by side
with each other and with the end of ``make signoff``; CI ran on another clone during the
first ten minutes of ``make signoff``. ``make release`` was not run again: its bars and
faults are those of run release-05.

Sign-off
--------

Every figure below equals run release-05's::

  check_part_gds: PASS build/mte_part/final/mte_part.gds is release 1.0's (b5d5febe0201f20e1ab4377017a3f6d1d62dbe7fa2182b658062f5dd39c62d05)
  SIGNOFF PASS mte_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  power_summary: workload VDD sum 8.943 mV, x1.25 11.179 mV (1.774%), limit 18.900 mV: PASS
  power_summary: workload VSS sum 9.952 mV, x1.25 12.440 mV (1.975%), limit 18.900 mV: PASS
  ir_total: VDD sum 8.960 mV (1.422%), x1.25 11.200 mV (1.778%), limit 18.900 mV: PASS
  ir_total: VSS sum 9.925 mV (1.575%), x1.25 12.406 mV (1.969%), limit 18.900 mV: PASS
  release_goals: die idle power 3.216 mW, goal at most 5 mW: pass
  release_goals: standard-cell idle ratio 9.200 %, goal at most 12.5 %: pass
  release_goals: standard-cell partial-load ratio, worst run 33.400 %, goal at most 36.8 %: pass
  release_goals: die full-load power 93.837 mW, goal at most 94.44 mW: pass
  release_goals: PASS

From the top's sign-off report: setup slack +55.983 ps (func, SS), hold slack +12.421 ps
(func, FF), clock skew 63.5 ps, port registers' skew 35.2 ps, clock slew 41.1 ps at TT,
19,853 placed cells, 2,930.9 um2 of cells, 293,760 um of wire and 91.92 mW at SS, as
recorded in ``runs/signoff.csv``. The top's GDS has SHA-256
9afd2abc6e82cfdeb83487abea993622ca558ac3463e67b301106e2f8a4788e1. Run release-05 kept no
hash of it; the draws below, with the seeds that run used, reached the same windows as its
draws (269 after seeds 15 to 17).

DRC draws
---------

Each draw is ``signoff run signoff/NAME.toml --only drc --seed N -j 2``, which runs the
deck on 36 of the partition's 117 windows or 135 of the top's 672. Every draw passed, with 0
markers outside the stock classes.

* Partition: 18 draws (seeds 15 to 32), two at a time, 6.2 to 10.2 minutes each, 70 minutes
  in all. The draws after the twelfth brought 0 to 3 new windows each.
* Top: 26 draws (seeds 15 to 20, 41 to 49, 81 to 84 and 101 to 107), up to seven at a time,
  31 to 42 minutes each, from 06:22 to 09:25. In the count's order, the last seven draws
  brought 4 to 15 new windows each.

Counted with the sign-off runs' own draws (``scripts/drc_windows.py``)::

  drc_windows: 86 of 117 windows (13 x 9 on the 123.498 x 83.7 um die) in 19 runs, 31 uncovered
  drc_windows: 590 of 672 windows (28 x 24 on the 276.96 x 235.434 um die) in 27 runs, 82 uncovered

Every window not reached here was also not reached in run release-05, so the two runs
together reach no more than this one. The windows not reached are listed in
release-06-drc-windows.txt, written from the same output. Against run release-05, the
partition's windows not reached fell from 36 to 31 and the top's from 403 to 82.

What failed or went unchecked
-----------------------------

* The draws pick their windows by seed, and the partition's stopped gaining after about a
  dozen: 31 of its windows, and 82 of the top's, have not been run through the deck.
  20 of the partition's 31 lie in its eastern third.
* ``make release`` was not repeated on this build.
